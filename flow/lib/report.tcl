# ============================================================================
# report.tcl : timing of one stage in one mode at one corner
# ============================================================================

source flow/lib/common.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)

# One corner a session, as sign-off times it. With both loaded, the
# forwarded clock core_clk_out takes the slow corner's latency into fast
# corner paths.
read_libraries [list $corner]
read_db $build/$stage.odb
set_layer_parasitics
apply_dont_use
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}
read_mode $mode

# Parasitics
if {$stage eq "final"} {
  set parasitics $build/final.$corner.spef
  if {![file isfile $parasitics] || [file size $parasitics] == 0} {
    error "report: $parasitics is missing or empty"
  }
  read_spef $parasitics
} elseif {$stage eq "route"} {
  estimate_parasitics -global_routing
} elseif {$stage eq "cts"} {
  # The tree's own wire estimate: clock wires on the clock range's lowest layer, signal wires on M3.
  set_wire_rc -clock -layer $clock_estimate_layer
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}

# Slack
set report [open [stage_report $stage timing.$mode.$corner] w]
foreach {side label} {max setup min hold} {
  puts $report [format "%-8s %-7s %-3s %-6s wns %9.1f ps  tns %11.1f ps" $stage $mode $corner $label \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $report

# Worst paths
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > [stage_report $stage endpoints_setup.$mode.$corner]
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end > [stage_report $stage endpoints_hold.$mode.$corner]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} > [stage_report $stage paths_setup.$mode.$corner]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} > [stage_report $stage paths_hold.$mode.$corner]
