# ============================================================================
# checks.mk : project checks outside the sign-off command
# ============================================================================

CHECKS_BUILD  ?= $(BUILD)/checks
PYTHON        ?= python3
OPENROAD      ?= openroad -no_init -exit
RESET_NETLIST ?= $(BUILD)/final.v

PROJECT_CHECKS := utilization-floorplan utilization-final slvt-share clock-tree \
                  latency switch hold-offset hold-offers hold-ring switch-netlist reset-x scan

.PHONY: project-checks $(addprefix check-,$(PROJECT_CHECKS))

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# Each check runs with its log in logs/ and leaves one line in
# reports/checks/: the verdict from its exit status, then its own last
# PASS or FAIL line, or where it gave none its last error or log line.
define run_check
	@mkdir -p $(BUILD)/logs $(BUILD)/reports/checks $(CHECKS_BUILD)
	@log=$(BUILD)/logs/check-$(1).log; \
	 { $(2); } > $$log 2>&1; status=$$?; \
	 line=$$(grep -E '^(PASS|FAIL)' $$log | tail -1 | sed -E 's/^(PASS|FAIL) +//'); \
	 [ -n "$$line" ] || line=$$(grep -E 'ERROR|Error|error' $$log | tail -1); \
	 [ -n "$$line" ] || line=$$(tail -1 $$log); \
	 if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	 printf '%-4s  %-22s %s\n' $$verdict $(1) "$$line" | tee $(BUILD)/reports/checks/$(1).txt; \
	 [ $$status -eq 0 ] || { echo "log: $$log"; exit 1; }
endef

# The checks read what the stages built and build nothing themselves, so a
# missing database or netlist is a failed check. Every check runs even
# after a miss, and make fails at the end.
project-checks:
	@mkdir -p $(BUILD)/reports/checks
	@rm -f $(BUILD)/reports/checks/*.txt
	@failed=0; \
	 for check in $(PROJECT_CHECKS); do \
	   $(MAKE) --no-print-directory check-$$check || failed=1; \
	   [ -s $(BUILD)/reports/checks/$$check.txt ] || \
	     printf 'FAIL  %-22s did not run\n' $$check > $(BUILD)/reports/checks/$$check.txt; \
	 done; \
	 for check in $(PROJECT_CHECKS); do \
	   cat $(BUILD)/reports/checks/$$check.txt; \
	 done > $(BUILD)/reports/project_checks.txt; \
	 echo "project checks, $(BUILD)/reports/project_checks.txt:"; \
	 cat $(BUILD)/reports/project_checks.txt; \
	 exit $$failed

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

check-utilization-floorplan:
	$(call run_check,utilization-floorplan,CHECK_ODB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/utilization.tcl)

check-utilization-final:
	$(call run_check,utilization-final,CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/utilization.tcl)

check-slvt-share:
	$(call run_check,slvt-share,CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/slvt_share.tcl)

# core_clk insertion and skew with the switch, both functional modes, on
# the stage that STAGE names
check-clock-tree:
	$(call run_check,clock-tree,STAGE=final $(OPENROAD) scripts/clock_tree.tcl)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# instrumented RTL run in func25 and func10
check-latency:
	$(call run_check,latency,$(PYTHON) scripts/transit_latency.py --out $(CHECKS_BUILD)/latency)

# mode switching run of the testbench, figures kept in switch/figures.txt
check-switch:
	$(call run_check,switch,$(PYTHON) scripts/switch_sim.py --out $(CHECKS_BUILD)/switch)

# testbench runs with the receive clocks 200 ppm fast on back-to-back
# transit behind an add frame, nothing lost when spaced as the relay sends
# it and, without idle words, nothing lost while the hold buffer has room,
# logs kept in hold_offset/
check-hold-offset:
	$(call run_check,hold-offset,$(PYTHON) scripts/hold_offset.py --out $(CHECKS_BUILD)/hold_offset)

# 180 draws of a 2048-byte add frame offered behind a short transit frame,
# logs kept in hold_offers/
check-hold-offers:
	$(call run_check,hold-offers,$(PYTHON) scripts/hold_offers.py --out $(CHECKS_BUILD)/hold_offers)

# five or seven relays in series on the eastbound lane, port clocks 100 ppm off,
# add frames offered into line-rate transit, logs kept in hold_ring/
check-hold-ring:
	$(call run_check,hold-ring,$(PYTHON) scripts/hold_ring.py --out $(CHECKS_BUILD)/hold_ring)

# routed switch, test mux and core clock tree at SS and FF, with delays
# written from final.odb and its SPEFs
check-switch-netlist:
	$(call run_check,switch-netlist,$(PYTHON) scripts/switch_netlist.py --build $(BUILD) --out $(CHECKS_BUILD)/switch_netlist)

# on the hand-off netlist; RESET_NETLIST=$(BUILD)/synth.v runs it before layout
check-reset-x:
	$(call run_check,reset-x,$(PYTHON) scripts/reset_xsim.py --netlist $(RESET_NETLIST) --out $(CHECKS_BUILD)/reset)

check-scan:
	$(call run_check,scan,$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/final.v --out $(CHECKS_BUILD)/scan)
