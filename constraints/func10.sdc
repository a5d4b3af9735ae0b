# ============================================================================
# func10.sdc : 10G mode clocks and case analysis
# ============================================================================

set sdc_mode func10
set sdc_dir  [file dirname [info script]]

source $sdc_dir/common.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk    -period 2133.334 [get_ports syn_clk_10g]
create_clock -name syn_clk_25g -period  853.334 [get_ports syn_clk_25g]
create_clock -name rxw_clk     -period 6400.000 [get_ports rxw_clk]
create_clock -name rxe_clk     -period 6400.000 [get_ports rxe_clk]
create_clock -name tx_clk      -period 6400.000 [get_ports tx_clk]
create_clock -name cfg_clk     -period 10000.00 [get_ports cfg_clk]

# core_clk leaves the block on core_clk_out for the radio datapath. Its
# latency is taken along the clock path alone, since OpenSTA otherwise
# traces it through the switch's enable register, about 130 ps late.
create_generated_clock -name core_clk_out -source [get_ports syn_clk_10g] -divide_by 1 -combinational [get_ports core_clk_out]

set_clock_uncertainty -setup 60 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# functional clocks at every tree root
set_case_analysis 0 [get_ports scan_mode]

# scan flops capture functional data
set_case_analysis 0 [get_ports scan_en]

# Scan inputs reach only SI pins, which scan_en leaves unselected. Held low,
# they are not timed into the chains of other clock domains.
set_case_analysis 0 [get_ports {scan_in[*]}]

# test clock held
set_case_analysis 0 [get_ports scan_clk]

set closed_branch [switch_branch syn_clk_25g]
# The switch's 25G branch is closed at its merge gate, so core_clk comes
# from the 10G input alone. The case sits on the gate's enable pin and
# not on the enable register, whose output also feeds the other side's
# hand-over synchronizer and must stay timed there.
set_case_analysis 0 [term_enable $closed_branch]

set merge_gate [get_cells -of_objects $closed_branch]
# OpenSTA finds the clock network without regard to case analysis, so the
# closed branch's clock arc is cut as well. syn_clk_25g then reaches only the
# switch's own synchronizers.
set_disable_timing -from [get_property $closed_branch lib_pin_name] -to [output_name $merge_gate] $merge_gate

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
