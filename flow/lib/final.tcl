# ============================================================================
# final.tcl : block ECO, final database, netlist and parasitics
# ============================================================================

source flow/lib/common.tcl
source flow/lib/net_names.tcl

load_stage route
set ::clock_tree_built 1
read_mode [lindex $modes 0]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The names match those of the ECO's SPEF (flow/lib/final_parasitics.tcl).
puts "final: [rename_nets_apart_from_instances] nets renamed apart from instances"

source flow/$block/eco.tcl

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
report_design_area

save_stage final
write_def $build/final.def

# Taps, decap and filler have no function and stay out of the netlist.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/final.v

# ----------------------------------------------------------------------------
# Parasitics and timing by corner
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal only, so every corner gets the same
# parasitics. Extraction runs after the database and the DEF are written
# because it drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $build/final.$corner.spef
  read_spef -corner $corner $build/final.$corner.spef
}

set report [open [stage_report final timing] w]
foreach {corner side label} {SS max setup SS min hold FF min hold} {
  set scene [sta::find_scene $corner]
  puts $report [format "final    %-7s %-3s %-6s wns %9.1f ps  tns %11.1f ps" [lindex $modes 0] $corner $label \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $report
report_worst_slack -max
report_worst_slack -min
report_tns -max
