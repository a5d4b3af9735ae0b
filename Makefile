# ============================================================================
# Makefile : Calendula-RLY flow stages and CI placement
# ============================================================================

BLOCK    ?= calendula_rly
BUILD    ?= build/$(BLOCK)
THREADS  ?= 8
CI_BUILD ?= build/$(BLOCK)/ci
STUBS    ?=

export BLOCK BUILD THREADS STUBS

OPENROAD := openroad -no_init -exit
YOSYS    := yosys
SIGNOFF  := signoff
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml

SETUP   := flow/$(BLOCK)/setup.tcl
LIBRARY := flow/lib/platform.tcl flow/lib/common.tcl
SDC     := $(wildcard constraints/*.sdc)
RTL     := $(wildcard rtl/*.sv) $(if $(STUBS),$(wildcard $(STUBS)/*.sv))

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Each key
# file holds a hash of the inputs, the tool versions and the thread count,
# and is rewritten only when that hash differs. The build folder is left out
# of the names, so a stage copied from another folder stands.
synth_inputs     := flow/lib/synth.tcl flow/lib/platform.tcl $(RTL)
floorplan_inputs := $(LIBRARY) flow/lib/pins.tcl flow/lib/scan.tcl $(SDC) flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/power.tcl $(BUILD)/synth.v
place_inputs     := $(LIBRARY) flow/lib/scan.tcl flow/lib/place.tcl $(BUILD)/floorplan.key
cts_inputs       := $(LIBRARY) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/shift.tcl flow/$(BLOCK)/shift_hold.tcl $(BUILD)/place.key
route_inputs     := $(LIBRARY) flow/lib/route.tcl flow/lib/clock_detours.tcl flow/lib/hold_margin.tcl flow/lib/via_guard.tcl flow/lib/route_again.tcl flow/lib/route_hold.tcl flow/lib/route_detail.tcl $(BUILD)/cts.key
final_inputs     := $(LIBRARY) flow/$(BLOCK)/eco.tcl flow/lib/final.tcl flow/lib/final_parasitics.tcl flow/lib/net_names.tcl flow/lib/swaps.tcl $(BUILD)/route.key
gds_inputs       := flow/lib/gds.py $(BUILD)/final.key

# The sections of the setup file that each stage reads first. A later stage
# sees the earlier ones' through the key of the stage before it.
synth_setup      := Synthesis
floorplan_setup  := Synthesis Modes Floorplan Power Placement
place_setup      := Placement
cts_setup        := Clock
route_setup      := Routing
final_setup      := ECO
gds_setup        :=

TOOLS := $(shell $(YOSYS) -V; openroad -version; klayout -v 2>/dev/null)

define stage_key
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@{ echo "$(TOOLS) threads=$(THREADS)"; sha256sum $($(1)_inputs) | sed 's| $(BUILD)/| |'; \
	   awk -v sections="$($(1)_setup)" 'BEGIN { split(sections, names, " "); for (i in names) wanted[names[i]] = 1 } \
	     /^# -+$$/ { ruled = 1; next } ruled && /^# / { section = $$2 } { ruled = 0 } section in wanted' $(SETUP); \
	 } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final gds report ci ci-signoff ci-place ci-checks check-floorplan FORCE

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
final:     $(BUILD)/final.odb
gds:       $(BUILD)/final.gds

$(BUILD)/synth.key: FORCE
	$(call stage_key,synth)
$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call stage_key,floorplan)
$(BUILD)/place.key: $(BUILD)/floorplan.odb FORCE
	$(call stage_key,place)
$(BUILD)/cts.key: $(BUILD)/place.odb FORCE
	$(call stage_key,cts)
$(BUILD)/route.key: $(BUILD)/cts.odb FORCE
	$(call stage_key,route)
$(BUILD)/final.key: $(BUILD)/route.odb FORCE
	$(call stage_key,final)
$(BUILD)/gds.key: $(BUILD)/final.odb FORCE
	$(call stage_key,gds)

$(BUILD)/synth.v: $(BUILD)/synth.key
	$(YOSYS) -c flow/lib/synth.tcl > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	cat $(BUILD)/synth_units.rpt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(OPENROAD) flow/$(BLOCK)/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }
	cat $(BUILD)/reports/floorplan.outline.rpt

$(BUILD)/place.odb: $(BUILD)/place.key
	$(OPENROAD) flow/lib/place.tcl > $(BUILD)/logs/place.log 2>&1 || { tail -20 $(BUILD)/logs/place.log; exit 1; }

# The trees are built and repaired in the first functional mode. The scan
# clock is then balanced in shift, and hold repaired in shift in a session
# of its own, whose port budgets count from the balanced registers.
$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(OPENROAD) flow/$(BLOCK)/clock.tcl > $(BUILD)/logs/cts.log 2>&1 || { tail -20 $(BUILD)/logs/cts.log; exit 1; }
	$(OPENROAD) flow/$(BLOCK)/shift.tcl > $(BUILD)/logs/cts_shift.log 2>&1 || { tail -20 $(BUILD)/logs/cts_shift.log; exit 1; }
	$(OPENROAD) flow/$(BLOCK)/shift_hold.tcl > $(BUILD)/logs/cts_shift_hold.log 2>&1 || { tail -20 $(BUILD)/logs/cts_shift_hold.log; exit 1; }
	cat $(BUILD)/reports/cts.shift_balance.rpt $(BUILD)/reports/cts.shift_hold.rpt

# Global route with design and setup repair in the first mode, hold repair
# on that global route in each mode (a session a mode, since a session holds
# one mode's constraints), then detailed route.
ROUTE_HOLD_MODES := func25 shift func10

$(BUILD)/route.odb: $(BUILD)/route.key
	$(OPENROAD) flow/lib/route.tcl > $(BUILD)/logs/route.log 2>&1 || { tail -20 $(BUILD)/logs/route.log; exit 1; }
	for mode in $(ROUTE_HOLD_MODES); do \
	  MODE=$$mode $(OPENROAD) flow/lib/route_hold.tcl > $(BUILD)/logs/route_hold.$$mode.log 2>&1 || { tail -20 $(BUILD)/logs/route_hold.$$mode.log; exit 1; }; \
	  cat $(BUILD)/reports/route.hold_$$mode.rpt; \
	done
	$(OPENROAD) flow/lib/route_detail.tcl > $(BUILD)/logs/route_detail.log 2>&1 || { tail -20 $(BUILD)/logs/route_detail.log; exit 1; }

# The ECO's parasitics come from a session of their own, since extraction
# drops the router's patches from the database in memory. A pin or net of
# that SPEF that the timer does not find stops the stage.
$(BUILD)/final.odb: $(BUILD)/final.key
	$(OPENROAD) flow/lib/final_parasitics.tcl > $(BUILD)/logs/final_parasitics.log 2>&1 || { tail -20 $(BUILD)/logs/final_parasitics.log; exit 1; }
	$(OPENROAD) flow/lib/final.tcl > $(BUILD)/logs/final.log 2>&1 || { tail -20 $(BUILD)/logs/final.log; exit 1; }
	@! grep -E "\[WARNING STA-(16[0-9][0-9])\]" $(BUILD)/logs/final.log || { echo "final: the SPEF reader did not find every pin or net"; exit 1; }

$(BUILD)/final.gds: $(BUILD)/gds.key
	klayout -zz -r flow/lib/gds.py -rd build=$(BUILD) > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing reports of a stage in every mode and corner
# ----------------------------------------------------------------------------

MODES := func25 func10 shift
STAGE ?= place
export STAGE

report-%:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	for corner in $(CORNERS); do \
	  log=$(BUILD)/logs/report.$(STAGE).$*.$$corner.log; \
	  MODE=$* CORNER=$$corner $(OPENROAD) flow/lib/report.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  cat $(BUILD)/reports/$(STAGE).timing.$*.$$corner.rpt; \
	done

report: $(addprefix report-,$(MODES))
	@for mode in $(MODES); do for corner in $(CORNERS); do cat $(BUILD)/reports/$(STAGE).timing.$$mode.$$corner.rpt; done; done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract in one session, the constraints in one session a mode, and a
# timing model in one session a mode and corner.
CORNERS := SS FF
HANDOFF := $(BUILD)/handoff

# The views are made from the final stage as it stands. Its files are only
# checked for here, since a prerequisite on them runs the stage keys, and in a
# folder that holds the final stage alone those rebuild the flow from synthesis.
HANDOFF_INPUTS := $(addprefix $(BUILD)/,final.odb final.v final.gds $(foreach corner,$(CORNERS),final.$(corner).spef))

.PHONY: handoff handoff-inputs check-handoff

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty; make gds builds it"; exit 1; }; \
	done

handoff: handoff-inputs
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(BUILD)/logs
	MODE= CORNER= $(OPENROAD) flow/lib/handoff.tcl > $(BUILD)/logs/handoff.abstract.log 2>&1 || { tail -20 $(BUILD)/logs/handoff.abstract.log; exit 1; }
	for mode in $(MODES); do \
	  MODE=$$mode CORNER= $(OPENROAD) flow/lib/handoff.tcl > $(BUILD)/logs/handoff.$$mode.log 2>&1 || { tail -20 $(BUILD)/logs/handoff.$$mode.log; exit 1; }; \
	  for corner in $(CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(OPENROAD) flow/lib/handoff.tcl > $(BUILD)/logs/handoff.$$mode.$$corner.log 2>&1 || { tail -20 $(BUILD)/logs/handoff.$$mode.$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(BUILD)/final.gds $(HANDOFF)/$(BLOCK).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(BLOCK).v
	for corner in $(CORNERS); do cp $(BUILD)/final.$$corner.spef $(HANDOFF)/$(BLOCK).$$corner.spef || exit 1; done
	$(MAKE) --no-print-directory check-handoff

# Every mode of the block's setup must have its views, whatever MODES says.
check-handoff:
	tclsh scripts/check_handoff.tcl $(BUILD) $(BLOCK) "$(CORNERS)"

# Forwarded core clock table of the integration notes, from the final
# database and its SPEF in func25, one session a corner. The reports and
# logs can be sent elsewhere when the build folder is read-only.
FORWARDED_MODE    := func25
FORWARDED_REPORTS ?= $(BUILD)/reports
FORWARDED_LOGS    ?= $(BUILD)/logs
RUN               ?= $(notdir $(BUILD))

forwarded_report = $(FORWARDED_REPORTS)/final.forwarded_clock.$(FORWARDED_MODE).$(1).rpt

.PHONY: integration-forwarded

integration-forwarded-%:
	@mkdir -p $(FORWARDED_REPORTS) $(FORWARDED_LOGS)
	MODE=$(FORWARDED_MODE) CORNER=$* REPORT=$(call forwarded_report,$*) $(OPENROAD) scripts/forwarded_clock.tcl > $(FORWARDED_LOGS)/forwarded_clock.$(FORWARDED_MODE).$*.log 2>&1 || { tail -20 $(FORWARDED_LOGS)/forwarded_clock.$(FORWARDED_MODE).$*.log; exit 1; }

integration-forwarded: $(addprefix integration-forwarded-,$(CORNERS))
	tclsh scripts/forwarded_table.tcl doc/integration_forwarded.inc $(RUN) $(foreach corner,$(CORNERS),$(call forwarded_report,$(corner)))
	cp doc/integration_forwarded.inc $(FORWARDED_REPORTS)/final.forwarded_clock.$(FORWARDED_MODE).inc

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Synthesis through placement at four threads in a folder of its own, then the
# flow's own checks, sign-off's early run and the floorplan check.
ci-place:
	$(MAKE) place BUILD=$(CI_BUILD) THREADS=4
	$(MAKE) ci-checks BUILD=$(CI_BUILD) THREADS=4
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_BUILD)/place.odb
	$(MAKE) check-floorplan BUILD=$(CI_BUILD) THREADS=4

ci-checks: $(addprefix ci-check-,$(MODES))

ci-check-%:
	MODE=$* $(OPENROAD) flow/lib/checks.tcl > $(BUILD)/logs/checks.$*.log 2>&1 || { tail -20 $(BUILD)/logs/checks.$*.log; exit 1; }
	@! grep -E "\[WARNING STA-[0-9]+\] (port|pin|instance|net|clock|library|cell) '.*' not found" $(BUILD)/logs/checks.$*.log || { echo "checks: a constraint matches nothing in $*"; exit 1; }
	@cat $(BUILD)/reports/checks.$*.rpt

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(BUILD)/logs/check_floorplan.log; \
	  [ $$status -eq 0 ] || { tail -5 $(BUILD)/logs/check_floorplan.log; exit 1; }

# The bench, its coverage and the mutants run beside the placement.
ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

ci:
	$(MAKE) -j2 ci-signoff ci-place

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

include scripts/checks.mk

.PHONY: signoff

# Every stage to GDS, then the sign-off command and the project's own
# checks. Both run even when the first fails, and make fails if either did.
signoff: gds
	@status=0; \
	 $(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	 $(MAKE) --no-print-directory project-checks || status=1; \
	 exit $$status
