# ============================================================================
# route_hold.tcl : hold repair on global-route parasitics in one mode
# ============================================================================

# Hold is repaired on the global route in every mode (env MODE), before
# detailed routing, so that no mode needs hold buffers on the routed
# database. Each mode runs in a session of its own, since one session holds
# one mode's constraints. The session reads the global route from the
# database, repairs with the router idle, and then routes the changed nets
# (flow/lib/route_again.tcl).

source flow/lib/common.tcl
source flow/lib/route_again.tcl
source flow/lib/hold_margin.tcl

set mode $::env(MODE)
if {![dict exists $route_mode_hold_margin $mode]} {
  error "route_hold: no hold margin set for mode $mode"
}
set margin [dict get $route_mode_hold_margin $mode]

load_stage route_global
set ::clock_tree_built 1
read_mode $mode
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$mode eq "shift"} {
  # As in the tree stage's shift hold repair: a clock gate whose test
  # enable is held at 1 passes no rising edge in OpenSTA, so scan_en is
  # left free and both the scan and the functional inputs are timed.
  unset_case_analysis [get_ports scan_en]
  # The inputs whose shift hold is left alone, since their buffers would
  # sit on func25's setup paths (see the Routing section of the setup).
  set skipped_inputs [get_ports -quiet $route_shift_skip_inputs]
  if {[llength $skipped_inputs] != [llength $route_shift_skip_inputs]} {
    error "route_hold: not every input of $route_shift_skip_inputs matches"
  }
  set_false_path -hold -from $skipped_inputs
}
set_hold_margins $mode

estimate_parasitics -global_routing
puts "route_hold $mode before: hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

set before [net_signatures]
repair_timing -hold -hold_margin $margin
detailed_placement
check_placement -verbose
global_route_changes $before [stage_report route congestion_hold_$mode]

estimate_parasitics -global_routing
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "route_hold $mode after: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
set report [open [stage_report route hold_$mode] w]
puts $report "mode $mode, hold margin $margin ps; macro clock pins $route_macro_hold_margin ps more, port-capturing clock pins [dict get $route_port_hold_margin $mode] ps more"
puts $report "worst hold slack on global-route parasitics after repair: [format %.1f $hold] ps"
puts $report "worst setup slack on global-route parasitics after repair: [format %.1f $setup] ps"
close $report

write_db $build/route_global.odb.tmp
file rename -force $build/route_global.odb.tmp $build/route_global.odb
