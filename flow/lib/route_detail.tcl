# ============================================================================
# route_detail.tcl : detailed route, fill and the routed database
# ============================================================================

# Runs once hold has been repaired on the global route in every mode
# (route.tcl, then route_hold.tcl a mode). Setup in the first mode is
# timed again on the global route first, since the other modes' hold
# buffers may sit on its paths.

source flow/lib/common.tcl
source flow/lib/route_again.tcl
source flow/lib/via_guard.tcl

load_stage route_global
set ::clock_tree_built 1
read_mode [lindex $modes 0]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
if {[sta::worst_slack_cmd max] < 0} {
  # Buffers are kept, since removing one could undo another mode's hold
  # repair.
  set before [net_signatures]
  repair_timing -setup -setup_margin 0 -repair_tns $route_repair_tns -max_passes $route_repair_passes -skip_last_gasp -skip_buffer_removal
  detailed_placement
  global_route_changes $before [stage_report route congestion_setup]
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
report_tns -max
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc [stage_report route drc] \
  -droute_end_iter $route_end_iteration \
  -verbose 1

set antenna_nets [check_antennas -report_file [stage_report route antenna]]
for {set round 0} {$antenna_nets > 0 && $round < 3} {incr round} {
  repair_antennas -jumper_only
  detailed_route \
    -output_drc [stage_report route drc] \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  set antenna_nets [check_antennas -report_file [stage_report route antenna]]
}

# ----------------------------------------------------------------------------
# Markers left by the router
# ----------------------------------------------------------------------------

# The router can hold a few markers through all its later iterations: r21
# kept three M3 spacing markers from its 19th iteration to its 53rd, which
# then ran for over half an hour without an end. Its iterations therefore
# stop at route_end_iteration, and the nets named at each marker that is
# left (or whose pin is) lose their wires and are routed again on their
# global-route guides, in at most route_marker_rounds rounds.

# Marker count and signal nets named in the router's report
proc marker_nets {report} {
  set block [ord::get_db_block]
  set markers 0
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        set net NULL
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
        } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name term_name]} {
          set inst [$block findInst $inst_name]
          if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
            set net [[$inst findITerm $term_name] getNet]
          }
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $file
  return [list $markers [dict values $nets]]
}

for {set round 1} {[drt::detailed_route_num_drvs] > 0 && $round <= $route_marker_rounds} {incr round} {
  lassign [marker_nets [stage_report route drc]] markers nets
  if {$markers != [drt::detailed_route_num_drvs]} {
    error "route_detail: the router counts [drt::detailed_route_num_drvs] markers and its report $markers"
  }
  if {![llength $nets]} {
    puts "WARNING route: no signal net named at the $markers markers left, none rerouted"
    break
  }
  set removed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "route: marker round $round, $markers markers, [llength $nets] nets named, $removed wires removed: [lmap net $nets {$net getName}]"
  detailed_route \
    -output_drc [stage_report route drc] \
    -droute_end_iter $route_end_iteration \
    -verbose 1
}

set violations [drt::detailed_route_num_drvs]
if {[remove_v1_guards] == 0} {
  error "route_detail: no V1 guard found in the global route's database"
}
puts "route: $violations DRC violations, $antenna_nets antenna nets"
# A routed database with markers is still saved, so the later stages and
# sign-off run on it and show the markers as misses.
if {$violations > 0 || $antenna_nets > 0} {
  puts "WARNING route: detailed route left $violations DRC violations and $antenna_nets antenna nets"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $route_fill_cells
global_connect
check_placement -verbose

report_design_area
save_stage route

# ----------------------------------------------------------------------------
# Parasitics for the ECO
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs only once the routed database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
