# ============================================================================
# via_guard.tcl : V1 guards at the clock gates' CLK pins, for the router
# ============================================================================

# The kit's deck wants 23 nm corner to corner between two V1 cuts that both
# have a 5 nm M2 end cap (V1.S.2), and the router's technology LEF has only
# the 18 nm V1 spacing. At an ICG's CLK pin, whose M1 fingers meet its own
# M2 bar through V1 cuts drawn in the cell, the router dropped its own V1 on
# a finger within 23 nm of the cell's cut (r12 and r14 sign-off, both
# markers on ICGx8DC CLK pins). A V1 obstruction around each of those cuts
# keeps the router's V1 off the fingers there, and the pin is reached on
# its M2 bar instead. The guards serve the router only: they are removed
# once detailed routing is done, before the routed database is written.

set v1_guard_layer V1

# A box in a master's frame, placed with its instance (row orientations)
proc placed_box {inst x0 y0 x1 y1} {
  set bbox [$inst getBBox]
  set ox [$bbox xMin]
  set oy [$bbox yMin]
  set w [$bbox getDX]
  set h [$bbox getDY]
  switch [$inst getOrient] {
    R0     { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MX     { return [list [expr {$ox + $x0}] [expr {$oy + $h - $y1}] [expr {$ox + $x1}] [expr {$oy + $h - $y0}]] }
    MY     { return [list [expr {$ox + $w - $x1}] [expr {$oy + $y0}] [expr {$ox + $w - $x0}] [expr {$oy + $y1}]] }
    R180   { return [list [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}] [expr {$ox + $w - $x0}] [expr {$oy + $h - $y0}]] }
    default { error "via_guard: [$inst getName] has orientation [$inst getOrient]" }
  }
}

proc add_v1_guards {margin_um} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer $::v1_guard_layer]
  set margin [expr {round($margin_um * [$tech getDbUnitsPerMicron])}]
  set guards 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set mterm [$master findMTerm CLK]
    if {$mterm eq "NULL" || $mterm eq ""} {
      error "via_guard: [$master getName] has no CLK pin"
    }
    incr gates
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $::v1_guard_layer} {
          continue
        }
        lassign [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        odb::dbObstruction_create $block $layer \
          [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}]
        incr guards
      }
    }
  }
  if {$gates > 0 && $guards == 0} {
    error "via_guard: no V1 cut found in the CLK pins of $gates clock gates"
  }
  puts "via_guard: $guards V1 guards at the CLK pins of $gates clock gates"
  return $guards
}

proc remove_v1_guards {} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $::v1_guard_layer} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "via_guard: $removed V1 guards removed"
  return $removed
}
