# ============================================================================
# shift.sdc : scan shift mode clocks and case analysis
# ============================================================================

set sdc_mode shift
set sdc_dir  [file dirname [info script]]

source $sdc_dir/common.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every domain shifts on scan_clk through its test mux. The functional clocks
# are still defined at their ports, and only the core clock switch's own
# synchronizers see the two synthesizer clocks.
create_clock -name scan_clk    -period 10000.00 [get_ports scan_clk]
create_clock -name syn_clk_25g -period  853.334 [get_ports syn_clk_25g]
create_clock -name syn_clk_10g -period 2133.334 [get_ports syn_clk_10g]
create_clock -name rxw_clk     -period 2560.000 [get_ports rxw_clk]
create_clock -name rxe_clk     -period 2560.000 [get_ports rxe_clk]
create_clock -name tx_clk      -period 2560.000 [get_ports tx_clk]
create_clock -name cfg_clk     -period 10000.00 [get_ports cfg_clk]

# scan_clk leaves the block on core_clk_out in shift
create_generated_clock -name core_clk_out -source [get_ports scan_clk] -divide_by 1 -combinational [get_ports core_clk_out]

set_clock_uncertainty -setup 60 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# scan_clk at every tree root, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]

# every scan flop and clock gate in shift
set_case_analysis 1 [get_ports scan_en]

foreach test_input [clock_gate_inputs scan_clk] {
  set test_mux [get_cells -of_objects $test_input]
  set functional_input [other_term $test_input]
  # OpenSTA finds the clock network without regard to case analysis, so the
  # functional clock arc of every test mux is cut and only scan_clk passes.
  set_disable_timing -from [get_property $functional_input lib_pin_name] -to [output_name $test_mux] $test_mux
}

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc

# ----------------------------------------------------------------------------
# Functional crossings in shift
# ----------------------------------------------------------------------------

# In shift every domain runs on scan_clk, so the crossings of the functional
# modes become paths of one clock. Each ends on the D input of a scan flop,
# which scan_en deselects: the flop loads SI. The chains stay inside their
# domains, and the floorplan check proves that every SE pin hangs on
# scan_en, so no path that shifts crosses a domain. These D inputs keep no
# hold check, as in the functional modes, where the pairs are asynchronous.
set domain_registers [test_mux_registers]
# from   to
set shift_crossings {
  rxw    core
  core   rxw
  rxe    core
  core   rxe
  core   tx
  tx     core
  cfg    core
  core   cfg
}
foreach {from to} $shift_crossings {
  set capture_pins [get_pins -of_objects [dict get $domain_registers $to] -filter "lib_pin_name==D"]
  # functional crossing, D deselected in shift
  set_false_path -hold -from [dict get $domain_registers $from] -to $capture_pins
}
