# ============================================================================
# eco.tcl : Calendula-RLY timing fixes on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

foreach corner {SS FF} {
  read_spef -corner $corner $build/route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ----------------------------------------------------------------------------
# Snapshot of cells and nets
# ----------------------------------------------------------------------------

# Threshold flavours share one layout, so a swap between them keeps the
# cell's footprint and leaves its wires alone.
proc footprint {inst} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} master
  return $master
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [footprint $inst] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set places_before [cell_places]
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before   [net_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# On a routed design repair_timing follows global routes, and this OpenROAD
# fails on the routes that it rebuilds from detailed wires (RSZ-0074, or a
# crash in the router's callbacks). The repair is run as on a placed design
# instead: changed nets are estimated from placement, and every other net
# keeps its extracted parasitics.
rename design_is_routed design_is_routed_kit
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# Buffer removal would merge nets whose wires then match neither side, so
# a rerouting ECO only adds, resizes and swaps. Without rerouting it keeps
# to threshold swaps, which leave every footprint and wire in place, and
# hold is not repaired.
if {$eco_reroute} {
  repair_timing -setup -setup_margin 0 -repair_tns $eco_repair_tns -max_passes $eco_repair_passes \
    -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
} else {
  repair_timing -setup -setup_margin $eco_swap_margin -repair_tns $eco_repair_tns -max_passes $eco_repair_passes \
    -skip_last_gasp -sequence vt_swap
}

rename design_is_routed ""
rename design_is_routed_kit design_is_routed

# ----------------------------------------------------------------------------
# Slew by threshold swaps
# ----------------------------------------------------------------------------

# Design repair at global route, 25 % inside the limit, still left 3 pins
# at up to 324.3 ps against 320 ps at SS once extracted (r12). A faster
# threshold flavour of the driving cell keeps its footprint and its wires,
# and gives the same wire a sharper edge. Pins within eco_slew_margin (%)
# of the limit count, and each driver steps from R to L to SL until its
# pins are clear. The hold guard below sees these swaps as well.

# Rows of the slew report as {pin limit slew}. Every row that the report
# flags must be read, or the ECO stops.
proc slew_rows {args} {
  # The report's body runs in with_output_to_variable's own frame, so it
  # is passed as a finished command.
  with_output_to_variable text [list report_check_types -max_slew {*}$args]
  set rows {}
  set flagged 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![regexp {\((VIOLATED|MET)\)$} $line]} {
      continue
    }
    incr flagged
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((?:VIOLATED|MET)\)$} $line -> pin limit slew]} {
      lappend rows [list $pin $limit $slew]
    }
  }
  if {[llength $rows] != $flagged} {
    error "eco: [expr {$flagged - [llength $rows]}] rows of the slew report not read:\n$text"
  }
  return $rows
}

proc db_iterm {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    return NULL
  }
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $term_name]
}

proc faster_flavour {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[regsub "_ASAP7_75t${from}\$" $master "_ASAP7_75t${to}" faster]} {
      return [[ord::get_db] findMaster $faster]
    }
  }
  return NULL
}

proc repair_slew_by_swaps {} {
  global eco_slew_margin
  set worst [lindex [slew_rows] 0]
  if {![llength $worst]} {
    error "eco: the slew report gave no worst pin"
  }
  set limit [lindex $worst 1]
  set target [expr {$limit * (100.0 - $eco_slew_margin) / 100.0}]
  set_max_transition $target [current_design]
  set swapped 0
  set stuck {}
  for {set round 1} {$round <= 3} {incr round} {
    set stepped 0
    set seen {}
    foreach row [slew_rows -violators] {
      set iterm [db_iterm [lindex $row 0]]
      if {$iterm eq "NULL"} {
        dict set stuck [lindex $row 0] "not found"
        continue
      }
      set driver NULL
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
      }
      if {$driver eq "NULL"} {
        dict set stuck [lindex $row 0] "no cell drives it"
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set faster [faster_flavour [[$inst getMaster] getName]]
      if {$faster eq "NULL"} {
        dict set stuck [lindex $row 0] "driver [$inst getName] at its fastest flavour"
        continue
      }
      $inst swapMaster $faster
      incr swapped
      set stepped 1
    }
    if {!$stepped} {
      break
    }
  }
  set left [slew_rows -violators]
  set_max_transition $limit [current_design]
  puts "eco: $swapped threshold swaps for slew; [llength $left] pins left over $target ps"
  foreach row $left {
    set reason [expr {[dict exists $stuck [lindex $row 0]] ? [dict get $stuck [lindex $row 0]] : "still over"}]
    puts "eco: slew [lindex $row 0] [lindex $row 2] ps ($reason)"
  }
}

# ----------------------------------------------------------------------------
# Hold guard on the swaps
# ----------------------------------------------------------------------------

# The swaps aim at setup and slew, and do not see hold. In r12 one of them
# made a register's clock-to-output fast enough that the next register's
# SI input missed hold at FF by 4.1 ps (+4.8 ps before the ECO). Each
# swapped cell on a path that misses hold by more than the margin goes
# back to its earlier flavour, and stays there if setup through it still
# holds.
if {!$eco_reroute} {
  foreach corner {SS FF} {
    read_spef -corner $corner $build/route.spef
  }
  repair_slew_by_swaps
  set reverted 0
  set kept 0
  for {set round 1} {$round <= 5} {incr round} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max $eco_hold_margin] {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
          continue
        }
        set before [dict get $masters_before $name]
        set now [[$inst getMaster] getName]
        if {$before eq $now} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $before]
        if {[get_property $pin slack_max] < 0} {
          $inst swapMaster [[ord::get_db] findMaster $now]
          incr kept
        } else {
          incr reverted
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "eco: $reverted swaps undone for hold, $kept kept for setup"
  report_worst_slack -max
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Legal placement of new and resized cells
# ----------------------------------------------------------------------------

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name]} {
    continue
  }
  if {[dict get $places_before $name] eq [list [footprint $inst] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where the locked cells leave a new cell no room, the placer may move its
# neighbours too, whose nets are then rerouted as well.
set placed [expr {![catch {detailed_placement}]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$placed} {
  detailed_placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute of changed nets
# ----------------------------------------------------------------------------

set pins_after [net_pins]
set changed {}
dict for {net names} $pins_after {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $names} {
    dict set changed $net 1
  }
}
set places_after [cell_places]
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
    continue
  }
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}

set rerouted 0
foreach name [dict keys $changed] {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed] nets changed, $rerouted wires removed"

if {![dict size $changed]} {
  puts "eco: no net changed, the routed wires stand"
} else {
  # Guides for the changed nets come from a new global route of the whole
  # block, which takes under a minute.
  foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file [stage_report final congestion]

  # A pin that was not touched can lose its access point to a new neighbour,
  # which stops the router (DRT-1231). Its net is then rerouted as well.
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc [stage_report final drc] \
        -droute_end_iter $route_end_iteration \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$round == 3 || ![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin match inst_name term_name
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
      }
      set net [[$inst findITerm $term_name] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: rerouting [$net getName] for $pin"
    }
    global_route -congestion_report_file [stage_report final congestion]
  }

  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file [stage_report final antenna]]
  puts "eco: $violations DRC violations, $antenna_nets antenna nets"
  if {$violations > 0 || $antenna_nets > 0} {
    puts "WARNING eco: reroute left $violations DRC violations and $antenna_nets antenna nets"
  }
}

filler_placement $route_fill_cells
