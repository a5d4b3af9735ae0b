# ============================================================================
# swaps.tcl : threshold swaps on a routed database
# ============================================================================

# The kit's threshold flavours (R, L, SL) of a cell share one layout, so a
# swap between them keeps the cell's footprint, pins and wires. The ECO on
# the routed database (flow/calendula_rly/eco.tcl) uses these procedures.

# Threshold flavours share one layout, so a swap between them keeps the
# cell's footprint and leaves its wires alone.
proc footprint {inst} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} master
  return $master
}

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

# The database pin of a pin named as the timer reports it. The timer's own
# lookup is used, since the database escapes the brackets of flattened
# names (u_cfg_regs.g_snapshot\[20\]...) and the reports do not.
proc db_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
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

proc slower_flavour {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "_ASAP7_75t${from}\$" $master "_ASAP7_75t${to}" slower]} {
      return [[ord::get_db] findMaster $slower]
    }
  }
  return NULL
}

# Worst hold slack (ps) of a path's endpoint, over the loaded corners
proc endpoint_hold_slack {pin} {
  return [get_property $pin slack_min]
}

# Signal pins of a cell in the timer, clock pins left out, with their
# direction: {pin input|output}
proc signal_pins {sta_inst} {
  set pins {}
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction in {input output}} {
      lappend pins [list $pin $direction]
    }
  }
  return $pins
}

# Worst setup slack (ps) over a cell's signal pins. A register's own setup
# time changes with its flavour, so its data inputs count as well as its
# outputs.
proc worst_setup_slack {sta_inst} {
  set worst 1e9
  foreach row [signal_pins $sta_inst] {
    set slack [get_property [lindex $row 0] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold slack (ps) at each signal input of a cell, as {pin slack}
proc input_hold_slacks {sta_inst} {
  set slacks {}
  foreach row [signal_pins $sta_inst] {
    if {[lindex $row 1] eq "input"} {
      lappend slacks [list [lindex $row 0] [get_property [lindex $row 0] slack_min]]
    }
  }
  return $slacks
}

# A register's hold time also changes with its flavour. Each of the cell's
# inputs must keep its hold slack, or stay at or above hold_margin.
proc input_hold_kept {before hold_margin} {
  foreach row $before {
    lassign $row pin slack
    set now [get_property $pin slack_min]
    if {![string is double -strict $now] || ![string is double -strict $slack]} {
      continue
    }
    if {$now < $slack && $now < $hold_margin} {
      return 0
    }
  }
  return 1
}

# Endpoints under a hold slack (ps), each as {endpoint pins}, with the
# pins of its worst path. The timer's path objects do not outlive a swap,
# so they are read into lists before any cell changes.
proc hold_paths {hold_margin {count 1000}} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    lappend rows [list [$path_end pin] [[$path_end path] pins]]
  }
  return $rows
}

# Endpoints still under a slack margin (ps) on one side, printed and
# returned as {pin slack}
proc endpoints_left {side margin label} {
  set left {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    lappend left [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  puts "eco: [llength $left] endpoints left under $margin ps of $label"
  foreach row $left {
    puts [format "eco: $label %s %.1f ps" {*}$row]
  }
  return $left
}

# Hold by slower flavours. For each endpoint whose hold slack is under
# hold_margin (ps), the cells that drive the data path's pins, from the
# endpoint back to the launching register, step to a slower flavour one at
# a time. A swap stands only where the endpoint's hold slack rises and the
# worst setup slack at the swapped cell's pins stays at or above
# setup_margin (ps), and no input of the cell loses hold slack below
# hold_margin; otherwise the cell goes back. Clock network pins are
# never swapped. Each swap that stands is kept in ::hold_swaps, the cell's
# name against its earlier master. Returns the endpoints still under
# hold_margin, each as {pin slack}.
proc repair_hold_by_swaps {hold_margin setup_margin {rounds 4}} {
  set ::hold_swaps [dict create]
  set swapped 0
  set undone 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set stepped 0
    foreach row [hold_paths $hold_margin] {
      lassign $row end_pin pins
      foreach pin $pins {
        if {[endpoint_hold_slack $end_pin] >= $hold_margin} {
          break
        }
        if {[sta::is_clock $pin]} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set now [$inst getMaster]
        set slower [slower_flavour [$now getName]]
        if {$slower eq "NULL"} {
          continue
        }
        set sta_inst [$pin instance]
        set before [endpoint_hold_slack $end_pin]
        set inputs_before [input_hold_slacks $sta_inst]
        $inst swapMaster $slower
        if {[worst_setup_slack $sta_inst] < $setup_margin || [endpoint_hold_slack $end_pin] <= $before
            || ![input_hold_kept $inputs_before $hold_margin]} {
          $inst swapMaster $now
          incr undone
        } else {
          if {![dict exists $::hold_swaps [$inst getName]]} {
            dict set ::hold_swaps [$inst getName] $now
          }
          incr swapped
          set stepped 1
        }
      }
    }
    if {!$stepped} {
      break
    }
  }
  puts "eco: $swapped swaps to slower flavours for hold, $undone tried and undone"
  return [endpoints_left min $hold_margin hold]
}

# Endpoints under a setup slack (ps), each as {endpoint pins}, with the
# pins of its worst path, read into lists as for hold.
proc setup_paths {setup_margin {count 1000}} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    lappend rows [list [$path_end pin] [[$path_end path] pins]]
  }
  return $rows
}

# Hold slack (ps) at each signal pin of a cell, as {pin slack}
proc pin_hold_slacks {sta_inst} {
  set slacks {}
  foreach row [signal_pins $sta_inst] {
    lappend slacks [list [lindex $row 0] [get_property [lindex $row 0] slack_min]]
  }
  return $slacks
}

# Setup by faster flavours, on the extracted parasitics. For each endpoint
# whose setup slack is under setup_margin (ps), the cells that drive its
# worst path's pins step to a faster flavour one at a time. A swap stands
# only where the endpoint's setup slack rises and no signal pin of the cell
# loses hold slack below hold_margin (ps), since a faster cell shortens
# every path through it. Clock network pins are never swapped. Returns the
# endpoints still under setup_margin, each as {pin slack}.
proc repair_setup_by_swaps {setup_margin hold_margin {rounds 4}} {
  set swapped 0
  set undone 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set stepped 0
    foreach row [setup_paths $setup_margin] {
      lassign $row end_pin pins
      foreach pin $pins {
        if {[get_property $end_pin slack_max] >= $setup_margin} {
          break
        }
        if {[sta::is_clock $pin]} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set now [$inst getMaster]
        set faster [faster_flavour [$now getName]]
        if {$faster eq "NULL"} {
          continue
        }
        set sta_inst [$pin instance]
        set before [get_property $end_pin slack_max]
        set holds_before [pin_hold_slacks $sta_inst]
        $inst swapMaster $faster
        if {[get_property $end_pin slack_max] <= $before || ![input_hold_kept $holds_before $hold_margin]} {
          $inst swapMaster $now
          incr undone
        } else {
          incr swapped
          set stepped 1
        }
      }
    }
    if {!$stepped} {
      break
    }
  }
  puts "eco: $swapped swaps to faster flavours for setup, $undone tried and undone"
  return [endpoints_left max $setup_margin setup]
}

# A slower flavour gives its wire a slower edge. Every cell swapped for hold
# that drives a pin over the slew limit goes back to its earlier master.
# Returns the number of cells put back.
proc undo_hold_swaps_over_slew {} {
  set block [ord::get_db_block]
  set undone 0
  foreach row [slew_rows -violators] {
    set iterm [db_iterm [lindex $row 0]]
    set net NULL
    set drivers {}
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    } else {
      # An output port's pin
      set bterm [$block findBTerm [lindex $row 0]]
      if {$bterm eq "NULL"} {
        error "eco: slew pin [lindex $row 0] not found in the database"
      }
      set net [$bterm getNet]
    }
    if {![llength $drivers] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
    }
    foreach driver $drivers {
      set name [[$driver getInst] getName]
      if {[dict exists $::hold_swaps $name]} {
        [$driver getInst] swapMaster [dict get $::hold_swaps $name]
        dict unset ::hold_swaps $name
        incr undone
      }
    }
  }
  puts "eco: $undone swaps for hold undone for slew"
  return $undone
}
