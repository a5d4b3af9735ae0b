# ============================================================================
# hold_margin.tcl : extra hold margins for the repair on global route
# ============================================================================

# Hold repair on global-route parasitics gives some clock pins more hold
# uncertainty than the mode's own, where extraction is known to take more
# than the repair's margin:
# - the macros' clock pins: the repair left the release buffers' write data
#   at +14.1 ps at FF and sign-off read -1.3 ps (r14);
# - in shift, the clock pins of the registers and macros that capture an
#   input port: sign-off's shift hold misses were all port-launched paths
#   (-14.9 ps at SS, scan_in to SI; -7.7 ps at FF, rxe_data to D), while
#   its worst register-launched path had +25.2 ps at SS (r14).
# Uncertainty on a pin replaces the clock's there, so the mode's figure is
# read from its constraints and added to. Only the repair sessions hold it.

proc mode_hold_uncertainty {mode} {
  set base {}
  foreach file [dict get $::mode_sdc $mode] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]} $text -> value]} {
      set base $value
    }
  }
  if {$base eq ""} {
    error "hold_margin: no hold uncertainty on all clocks in the constraints of $mode"
  }
  return $base
}

# The clock pins of the registers and macros that an input port reaches
# through combinational cells. Clock gates are left out, since uncertainty
# on their clock pin would pass on to every register behind them.
proc port_capture_clock_pins {ports} {
  set registers {DFF* SDF* DHL* DLL* ASYNC_DFF*}
  set found [dict create]
  set seen_nets [dict create]
  set nets {}
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  for {set depth 0} {[llength $nets] && $depth < 32} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen_nets [$net getName]]} {
        continue
      }
      dict set seen_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::macros} {
          dict set found [$inst getName]/clk 1
          continue
        }
        if {[string match ICG* $master]} {
          continue
        }
        set register 0
        foreach pattern $registers {
          if {[string match $pattern $master]} {
            set register 1
          }
        }
        if {$register} {
          dict set found [$inst getName]/CLK 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $nets]} {
    error "hold_margin: input port fan-out deeper than 32 cells"
  }
  set pins {}
  foreach name [dict keys $found] {
    lappend pins [get_pins $name]
  }
  return $pins
}

proc set_hold_margins {mode} {
  set base [mode_hold_uncertainty $mode]

  set macro_pins {}
  foreach macro $::macros {
    foreach cell [get_cells -quiet * -filter "ref_name == $macro"] {
      lappend macro_pins [get_pins [get_full_name $cell]/clk]
    }
  }
  if {![llength $macro_pins]} {
    error "hold_margin: no macro clock pin found"
  }

  set port_extra [dict get $::route_port_hold_margin $mode]
  set port_pins {}
  if {$port_extra > 0} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      if {![string match *rst* $name] && $name ni {scan_en scan_mode}} {
        lappend ports $port
      }
    }
    set port_pins [port_capture_clock_pins $ports]
    if {![llength $port_pins]} {
      error "hold_margin: no register captures an input port in $mode"
    }
  }

  # A macro that captures a port gets the larger of the two.
  set macro_extra $::route_macro_hold_margin
  set macro_names {}
  foreach pin $macro_pins {
    lappend macro_names [get_full_name $pin]
  }
  foreach pin $port_pins {
    if {[get_full_name $pin] ni $macro_names} {
      set_clock_uncertainty -hold [expr {$base + $port_extra}] $pin
    }
  }
  set_clock_uncertainty -hold [expr {$base + max($macro_extra, $port_extra)}] $macro_pins
  puts "hold margins in $mode: [llength $macro_pins] macro clock pins at [expr {$base + max($macro_extra, $port_extra)}] ps, [llength $port_pins] port-capturing clock pins at [expr {$base + $port_extra}] ps hold uncertainty"
}
