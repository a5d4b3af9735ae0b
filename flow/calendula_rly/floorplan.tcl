# ============================================================================
# floorplan.tcl : Calendula-RLY outline, keep-out, macros, pins, grid
# ============================================================================

source flow/lib/common.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_libraries
read_physical
read_verilog $build/synth.v
link_design $top
read_mode [lindex $modes 0]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Every plain flop outside the clock switch becomes an SDFH of the same drive
# after the floorplan, so the start area counts the scan twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin_of [$master getName]]
  if {$twin ne "" && ![string match $scan_exclude [$inst getName]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_area [expr {$cell_area + $macro_area}]

lassign $die_outline die_width die_height

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The clock synthesizer's corner is kept free of cells, wires and the grid.
set keepout_x [snap [expr {$keepout_width * $die_width}] $site_width]
set keepout_y [snap [expr {$keepout_height * $die_height}] $row_height]

# The routing obstructions stop short of the row above, because the grid
# generator cuts any rail that touches one, and that row's bottom rail lies
# on the keep-out's edge.
odb::dbBlockage_create $block 0 0 [dbu $keepout_x] [dbu $keepout_y]
set obstruction_y [expr {$keepout_y - $keepout_rail_clearance}]
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer 0 0 [dbu $keepout_x] [dbu $obstruction_y]
}

# Rows that cross the keep-out restart at its east edge.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[um [lindex $origin 1]] >= $keepout_y} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set x_start [dbu $keepout_x]
  set sites [expr {([$core xMax] - $x_start) / [$row_site getWidth]}]
  set y [lindex $origin 1]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x_start $y $orient HORIZONTAL $sites [$row_site getWidth]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Release buffers: bank j holds word j of every row, so a frame's words run
# along the row. Each pair faces a shared pin channel, and pairs stand back
# to back.
set banks {}
foreach inst [macros_of fakeram_256x128] {
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 release buffers, found [llength $banks]"
}

lassign [macro_size [lindex $banks 0 1]] bank_width bank_height
set row_x [expr {$keepout_x + $release_row_gap}]
set row_y [snap [expr {$core_y0 + $release_row_y}] $row_height]
set pair_pitch [expr {2 * $bank_width + $release_channel + $release_back_gap}]
foreach {index inst} [concat {*}$banks] {
  set pair [expr {$index / 2}]
  set x [expr {$row_x + $pair * $pair_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation MY
  } else {
    set x [expr {$x + $bank_width + $release_channel}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
  }
}
set row_top [expr {$row_y + $bank_height}]
set row_east [expr {$row_x + 4 * $pair_pitch - $release_back_gap}]
if {$row_east > $core_x1 - $egress_edge_gap} {
  error "floorplan: the release row ends at $row_east um, past the core"
}

# Egress macros sit at their lane's transmit edge with pins toward the core:
# westbound in the upper band at the west edge, eastbound just above the
# release row at the east edge.
proc lane_macro {master_name lane} {
  foreach inst [macros_of $master_name] {
    if {[regexp "^u_\[a-z_\]+_$lane\\." [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no $master_name in lane $lane"
}

set hold_w [lane_macro fakeram_256x64 w]
set table_w [lane_macro fakeram7_256x32 w]
lassign [macro_size $hold_w] hold_width hold_height
lassign [macro_size $table_w] table_width table_height

set x [expr {$core_x0 + $egress_edge_gap}]
set y [expr {$core_y1 - $egress_edge_gap - $hold_height}]
place_macro -macro_name [$hold_w getName] -location [list $x $y] -orientation MY
set y [expr {$y - $egress_macro_gap - $table_height}]
place_macro -macro_name [$table_w getName] -location [list $x $y] -orientation MY

set hold_e [lane_macro fakeram_256x64 e]
set table_e [lane_macro fakeram7_256x32 e]
set x [expr {$core_x1 - $egress_edge_gap - $hold_width}]
set y [expr {$row_top + $egress_row_gap}]
place_macro -macro_name [$hold_e getName] -location [list $x $y] -orientation R0
set x [expr {$core_x1 - $egress_edge_gap - $table_width}]
set y [expr {$y + $hold_height + $egress_macro_gap}]
place_macro -macro_name [$table_e getName] -location [list $x $y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each edge's span is shared among its interfaces in table order, in
# proportion to their port counts.
set spans [dict create \
  west  [list [expr {$keepout_y + $pin_edge_clearance}] [expr {$die_height - $pin_edge_clearance}]] \
  east  [list [expr {$row_top + $pin_edge_clearance}] [expr {$die_height - $pin_edge_clearance}]] \
  south [list [expr {$keepout_x + $pin_edge_clearance}] [expr {$die_width - $pin_edge_clearance}]] \
  north [list [expr {0.15 * $die_width}] [expr {0.85 * $die_width}]]]

dict for {side span} $spans {
  set groups {}
  set total 0
  foreach {interface group_side patterns} $pin_table {
    if {$group_side eq $side} {
      set ports [ports_matching $patterns]
      lappend groups $ports
      incr total [llength $ports]
    }
  }
  lassign $span from to
  set step [expr {($to - $from) / double($total)}]
  foreach ports $groups {
    set end [expr {$from + $step * [llength $ports]}]
    place_edge_pins $side $ports $from $end
    set from $end
  }
}

# The synthesizer's outputs leave the keep-out on its east edge.
foreach {interface side patterns} $pin_table {
  if {$side eq "keepout"} {
    place_inner_pins [ports_matching $patterns] $keepout_x [expr {$keepout_y - 6.0}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place in the pin table"
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/calendula_rly/power.tcl

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($keepout_x - $core_x0) * ($keepout_y - $core_y0)}]
odb::dbDoubleProperty_create $block start_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block start_macro_area_um2 $macro_area

file mkdir $build/reports
set report [open [stage_report floorplan outline] w]
puts $report [format "%-24s %10.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-24s %10.3f x %.3f um at %.3f, %.3f" keep-out $keepout_x $keepout_y 0 0]
puts $report [format "%-24s %10.1f um2" "cells with scan flops" $cell_area]
puts $report [format "%-24s %10.1f um2" macros $macro_area]
puts $report [format "%-24s %10.1f um2" "core less keep-out" $free]
puts $report [format "%-24s %10.2f %%" "start utilization" [expr {100.0 * $start_area / $free}]]
close $report

save_stage floorplan
