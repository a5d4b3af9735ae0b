# ============================================================================
# eco.tcl : Calendula-RLY timing fixes on the routed database
# ============================================================================

source flow/lib/swaps.tcl

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The final stage renames the nets apart from the instances first, and its
# own session extracts this SPEF from the routed database under the same
# names (flow/lib/final_parasitics.tcl), so every net's pins are found.
foreach corner {SS FF} {
  read_spef -corner $corner $build/final_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ----------------------------------------------------------------------------
# Snapshot of cells and nets
# ----------------------------------------------------------------------------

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
# hold is repaired by slower flavours after the setup and slew swaps.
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
    read_spef -corner $corner $build/final_eco.spef
  }
  repair_slew_by_swaps
  set reverted 0
  set kept 0
  for {set round 1} {$round <= 5} {incr round} {
    set changed 0
    foreach row [hold_paths $eco_hold_margin 200] {
      foreach pin [lindex $row 1] {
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

  # --------------------------------------------------------------------------
  # Setup by threshold swaps on the extracted parasitics
  # --------------------------------------------------------------------------

  # repair_timing estimates each swapped cell's nets from placement, and it
  # stopped at -8.24 ps on 26 endpoints that extraction confirmed (r27).
  # The endpoints still under eco_setup_margin get faster flavours along
  # their worst paths, judged on the SPEF itself, where no pin of a swapped
  # cell falls under eco_hold_margin of hold.
  repair_setup_by_swaps $eco_setup_margin $eco_hold_margin
  report_worst_slack -max
  report_worst_slack -min

  # --------------------------------------------------------------------------
  # Hold by threshold swaps
  # --------------------------------------------------------------------------

  # Hold repaired on the global route to 15 ps in the functional modes
  # still left -3.7 ps at FF in func25 on the extracted layout (r27). The
  # endpoints under eco_hold_margin get slower flavours along their data
  # paths, where setup through each swapped cell keeps eco_hold_setup_margin
  # at SS, and no slew limit is broken by them.
  repair_hold_by_swaps $eco_hold_margin $eco_hold_setup_margin
  if {[undo_hold_swaps_over_slew]} {
    repair_hold_by_swaps $eco_hold_margin $eco_hold_setup_margin 1
    undo_hold_swaps_over_slew
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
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
