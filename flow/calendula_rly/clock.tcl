# ============================================================================
# clock.tcl : Calendula-RLY clock trees, post-tree repair
# ============================================================================

source flow/lib/common.tcl

load_stage place
read_mode [lindex $modes 0]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Clock switch at its pins
# ----------------------------------------------------------------------------

# The merge gate and the core test mux stand side by side in one row just
# east of the entry pins, so the switch_clk wire is a few microns long. They
# are fixed here and kept from the resizer after the tree: in the first trial
# the test mux ended at the die centre, and the two gates took 144 ps on the
# unbuffered switch_clk wire.
set entry     [[$block findBTerm syn_clk_25g] getBBox]
set site_x    [expr {round($site_width * $dbu)}]
set row_y     [expr {round($row_height * $dbu)}]
set core_area [$block getCoreArea]
set switch_x  [expr {[$core_area xMin] + (([$entry xMax] + round(1.0 * $dbu) - [$core_area xMin]) / $site_x + 1) * $site_x}]
set switch_y  [expr {[$core_area yMin] + (([$entry yMin] - [$core_area yMin]) / $row_y) * $row_y}]

foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $switch_y} {
    set switch_orient [$row getOrient]
  }
}

set switch_cells {u_clk_core_mux.u_merge u_core_test_mux.u_mux u_core_test_mux.u_sel_inv}
set next_x $switch_x
foreach name $switch_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock: no $name in the netlist"
  }
  set fast [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
  $inst swapMaster [$db findMaster $fast]
  $inst setOrient $switch_orient
  $inst setLocation $next_x $switch_y
  $inst setPlacementStatus FIRM
  set next_x [expr {$next_x + [[$inst getMaster] getWidth]}]
}
detailed_placement

# ----------------------------------------------------------------------------
# RAM clock pins
# ----------------------------------------------------------------------------

# The tree builder put the RAMs on a tree of their own in the first trial,
# clocked 130 ps away from their input registers, which then took thousands
# of hold buffers. The RAM clock pins are taken off the clock net here and
# get leaf drivers of their own below.

# Register that drives a net, through buffers and the inverter behind QN
proc driving_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set ram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set register [driving_register [[$inst findITerm addr_in\[0\]] getNet]]
  if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
    error "clock: no input register for [$inst getName]"
  }
  dict set ram_clocks [$inst getName] [$register getName]
  [$inst findITerm clk] disconnect
}

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------

# Every register hangs on a leaf driver next to it: a clock gate copy for a
# gated group, an SLVT buffer of the same strength for the rest. Gated and
# free registers then sit at the same depth below the tree, which is built
# over the leaf drivers alone. The copies of a gate share its enable and
# test enable. One gate spread over 145 um and 339 registers before.

# Register clock pins on a net
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list {*}[inst_center [$iterm getInst]] $iterm]
    }
  }
  return $sinks
}

# Sinks sorted along the longer side of their bounding box
proc sort_along {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
}

# Groups of at most $limit sinks within $span microns (width plus height),
# split at the median of the longer side
proc split_sinks {sinks limit span} {
  if {[llength $sinks] <= $limit && [group_span $sinks] <= $span} {
    return [list $sinks]
  }
  set sorted [sort_along $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

# Size of a group: its sinks, or their clock input (fF) with by_load
proc group_size {sinks by_load} {
  if {!$by_load} {
    return [llength $sinks]
  }
  set size 0.0
  foreach sink $sinks {
    set size [expr {$size + [input_load [lindex $sink 2]]}]
  }
  return $size
}

proc group_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# $count groups of near-equal size by location: the longer side is split
# where the running size reaches the first half's share
proc split_even {sinks count by_load} {
  if {$count <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set sorted [sort_along $sinks]
  set first  [expr {$count / 2}]
  set target [expr {[group_size $sorted $by_load] * $first / double($count)}]
  set running 0.0
  set cut 1
  set best 1e9
  for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
    set running [expr {$running + [group_size [lrange $sorted $index $index] $by_load]}]
    if {abs($running - $target) < $best} {
      set best [expr {abs($running - $target)}]
      set cut [expr {$index + 1}]
    }
  }
  return [concat \
    [split_even [lrange $sorted 0 [expr {$cut - 1}]] $first $by_load] \
    [split_even [lrange $sorted $cut end] [expr {$count - $first}] $by_load]]
}

# The fewest groups of near-equal size that each hold at most $limit and
# lie within $span microns (width plus height)
proc split_balanced {sinks limit span by_load} {
  set count [expr {max(1, int(ceil([group_size $sinks $by_load] / double($limit) - 1e-6)))}]
  while {1} {
    set groups [split_even $sinks $count $by_load]
    set fits 1
    foreach group $groups {
      if {[llength $group] > 1 && ([group_size $group $by_load] > $limit || [group_span $group] > $span)} {
        set fits 0
      }
    }
    if {$fits || $count >= [llength $sinks]} {
      return $groups
    }
    incr count
  }
}

# Input capacitance of a pin at SS (fF)
proc input_load {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::input_loads $key]} {
    dict set ::input_loads $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [dict get $::input_loads $key]
}
set input_loads {}

proc group_center {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

set leaf_span_dbu [expr {round($leaf_span * $dbu)}]
set gate_master   [$db findMaster $leaf_gate]
set buffer_master [$db findMaster $leaf_buffer]

# The core clock's leaf drivers hang on the trunk's end, the other clocks'
# on their test mux.
set roots {}
foreach {clock mux} {core u_core_test_mux rxe u_rxe_test_mux rxw u_rxw_test_mux tx u_tx_test_mux cfg u_cfg_test_mux} {
  set root [output_net [$block findInst $mux.u_mux]]
  if {$clock eq "core"} {
    set tree_net [odb::dbNet_create $block clk_trunk_core]
    $tree_net setSigType CLOCK
  } else {
    set tree_net $root
  }
  dict set roots $clock $tree_net

  set count 0

  # gated registers
  foreach iterm [$root getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [output_net $gate]
    set sinks [register_sinks $gated]
    $gate swapMaster $gate_master
    $iterm disconnect
    [$gate findITerm CLK] connect $tree_net
    if {![llength $sinks]} {
      continue
    }
    set groups [split_sinks $sinks $leaf_sinks $leaf_span_dbu]
    place_at $gate [group_center [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      set copy_net [odb::dbNet_create $block "[$gated getName]_$index"]
      $copy_net setSigType CLOCK
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect $tree_net
      [$copy findITerm GCLK] connect $copy_net
      move_sinks $group $copy_net
      place_at $copy [group_center $group]
    }
    incr count [llength $groups]
  }
  puts "clock: $clock has $count gated leaf drivers"

  # free registers
  set index 0
  set sinks [register_sinks $root]
  set groups [expr {[llength $sinks] ? [split_sinks $sinks $leaf_sinks $leaf_span_dbu] : {}}]
  foreach group $groups {
    set leaf [odb::dbInst_create $block $buffer_master "clk_leaf_${clock}_$index"]
    set leaf_net [odb::dbNet_create $block "clk_leaf_${clock}_$index"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $tree_net
    [$leaf findITerm Y] connect $leaf_net
    move_sinks $group $leaf_net
    place_at $leaf [group_center $group]
    incr index
  }
  puts "clock: $clock has $index free leaf drivers"
}

# A RAM clock pin is 25 fF at the end of the macro's pin edge. On its input
# register's leaf net it came 54 ps after that register, so it gets a buffer
# beside the pin, fed from the tree net of the register's own leaf driver.
set index 0
foreach {ram register} $ram_clocks {
  set register_leaf [[[$block findInst $register] findITerm CLK] getNet]
  set register_driver [[$register_leaf getFirstOutput] getInst]
  set driver_input [expr {[$register_driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  set pin [[$block findInst $ram] findITerm clk]
  set leaf [odb::dbInst_create $block $buffer_master "clk_leaf_ram_$index"]
  set leaf_net [odb::dbNet_create $block "clk_leaf_ram_$index"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [[$register_driver findITerm $driver_input] getNet]
  [$leaf findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  set pin_box [$pin getBBox]
  place_at $leaf [list [$pin_box xMin] [$pin_box yMin]]
  incr index
}

# ----------------------------------------------------------------------------
# Root buffers of the port and register clocks
# ----------------------------------------------------------------------------

# Each test mux drives one buffer beside it, which drives the tree. Left to
# drive the tree's first level, the transmit mux was cloned by the tree
# builder's net repair, and the copy's AO22x2 gave 220 ps of slew (r09).
foreach clock {rxe rxw tx cfg} {
  set mux [$block findInst u_${clock}_test_mux.u_mux]
  set mux_net [dict get $roots $clock]
  set root_buffer [odb::dbInst_create $block $buffer_master "clk_root_$clock"]
  set root_net [odb::dbNet_create $block "clk_root_${clock}_net"]
  $root_net setSigType CLOCK
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  [$root_buffer findITerm A] connect $mux_net
  [$root_buffer findITerm Y] connect $root_net
  place_at $root_buffer [inst_center $mux]
  dict set roots $clock $root_net
}

# ----------------------------------------------------------------------------
# Forwarded core clock
# ----------------------------------------------------------------------------

# core_clk_out's port buffer hangs on the H-tree beside the leaf drivers,
# so the forwarded clock leaves at about the mean arrival at the registers.
# Taken ahead of the trunk, it led the port registers by the whole tree,
# 213 to 228 ps at SS in r16, which the release, add and time-of-day budgets,
# counted from the pin, cannot spare.
set clock_out_net [[$block findBTerm core_clk_out] getNet]
set clock_out_buffer [[$clock_out_net getFirstOutput] getInst]
set clock_out_input [$clock_out_buffer findITerm A]
if {[$clock_out_input getNet] ne [output_net [$block findInst u_core_test_mux.u_mux]]} {
  error "clock: [$clock_out_buffer getName] does not take core_clk_out from the core test mux"
}
$clock_out_input disconnect
$clock_out_input connect [dict get $roots core]

# ----------------------------------------------------------------------------
# Core clock H-tree
# ----------------------------------------------------------------------------

# The core leaf drivers hang on an H-tree of equal wire lengths over their
# bounding box. Each level halves a region across its longer side, and a
# buffer at the root and at every second level drives the wires to its
# four grandchildren. In each region of the last level, cluster
# buffers drive the region's own leaf drivers in clusters of near-equal
# load. A buffer at a node drives one grandchild's loads alone, and a
# grandchild with many loads gets buffers in parallel with equal shares,
# so no tree buffer drives more than a few loads and the buffers of one
# level drive the same wire. Regions without leaf drivers get no buffer.
# In r16 the tree builder fed clusters from taps up to 95 um away, and the
# latest leaf driver's input came 72 ps after the earliest.
set tree_net [dict get $roots core]
set sinks [lmap iterm [$tree_net getITerms] {list {*}[inst_center [$iterm getInst]] $iterm}]
set xs [lmap sink $sinks {lindex $sink 0}]
set ys [lmap sink $sinks {lindex $sink 1}]
set region_x0 [tcl::mathfunc::min {*}$xs]
set region_x1 [tcl::mathfunc::max {*}$xs]
set region_y0 [tcl::mathfunc::min {*}$ys]
set region_y1 [tcl::mathfunc::max {*}$ys]

# The two halves of a region, split across its longer side
proc split_region {region} {
  lassign $region x y width height sinks
  set axis [expr {$width >= $height ? 0 : 1}]
  set halves {}
  foreach side {-1 1} {
    if {$axis == 0} {
      set center [list [expr {$x + $side * $width / 4.0}] $y [expr {$width / 2.0}] $height]
    } else {
      set center [list $x [expr {$y + $side * $height / 4.0}] $width [expr {$height / 2.0}]]
    }
    set split [lindex [list $x $y] $axis]
    set half_sinks [lmap sink $sinks {
      expr {($side < 0) == ([lindex $sink $axis] < $split) ? $sink : [continue]}
    }]
    lappend halves [list {*}$center $half_sinks]
  }
  return $halves
}

# A tree buffer at a point, driving a clock net of its own name
proc new_clock_buffer {name point} {
  global block htree_master
  set buffer [odb::dbInst_create $block $htree_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  place_at $buffer $point
  return $buffer
}

set htree_master     [$db findMaster $htree_buffer]
set cluster_span_dbu [expr {round($cluster_span * $dbu)}]
set tree_levels      {}

# A cluster buffer at the centre of its leaf drivers, its input left open
proc cluster_buffer {group} {
  global tree_levels
  set point [group_center $group]
  set buffer [new_clock_buffer clk_cluster_[llength [dict get [dict merge {cluster {}} $tree_levels] cluster]] $point]
  move_sinks $group [output_net $buffer]
  dict lappend tree_levels cluster $buffer
  return [list {*}$point [$buffer findITerm A]]
}

# Macro boxes with their halo, merged where they touch: the pairs of the
# release row become one box each (dbu)
set blocked_boxes {}
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
set merged 1
while {$merged} {
  set merged 0
  set boxes $blocked_boxes
  for {set i 0} {$i < [llength $boxes] && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes] && !$merged} {incr j} {
      lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set blocked_boxes [lreplace [lreplace $boxes $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}

# Where the buffer that drives a share stands. A node that falls on a macro
# would be legalized to the nearest free edge, and in r19 one such buffer of
# the release row stood two SRAMs east of its clusters: over the SRAMs M6 is
# the only east-west clock layer, shared with the buses that cross the row,
# and the global router took that net 120 um round the row. The buffer stands
# instead just outside the macro's edge on its loads' side: the edge that
# makes the shortest way from the node through it to the share's centre.
proc share_point {point share} {
  global blocked_boxes htree_master
  lassign $point x y
  lassign [group_center $share] cx cy
  set width  [$htree_master getWidth]
  set height [$htree_master getHeight]
  foreach box $blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set best ""
    set best_length 0
    foreach exit [list \
      [list [expr {$x0 - $width}] $y] [list $x1 $y] \
      [list $x [expr {$y0 - $height}]] [list $x $y1]] {
      lassign $exit ex ey
      set length [expr {abs($ex - $x) + abs($ey - $y) + abs($cx - $ex) + abs($cy - $ey)}]
      if {$best eq "" || $length < $best_length} {
        set best $exit
        set best_length $length
      }
    }
    return $best
  }
  return $point
}

# Buffers in parallel at one node, one for each share of the inputs below;
# returns each buffer's place and input
proc node_buffers {level point shares} {
  global tree_levels
  set point [lmap value $point {expr {round($value)}}]
  set buffers {}
  foreach share $shares {
    set place [share_point $point $share]
    set buffer [new_clock_buffer clk_htree_${level}_[llength [dict get [dict merge [list $level {}] $tree_levels] $level]] $place]
    foreach input $share {
      [lindex $input 2] connect [output_net $buffer]
    }
    dict lappend tree_levels $level $buffer
    lappend buffers [list {*}$place [$buffer findITerm A]]
  }
  return $buffers
}

# The H-tree below a region, built from the clusters up; returns the
# inputs of the region's own buffers. Each buffer at a node drives the
# loads of one grandchild alone, an equal share of them, so every buffer
# of a level drives the same length of wire and about the same load.
proc htree_region {region level} {
  global htree_levels cluster_load cluster_span_dbu tap_clusters node_fanout
  set quarters {}
  foreach half [split_region $region] {
    lappend quarters {*}[split_region $half]
  }
  set last [expr {$level == $htree_levels - 2}]
  set limit [expr {$last ? $tap_clusters : [lindex $node_fanout [expr {min($level / 2, [llength $node_fanout] - 1)}]]}]
  set inputs {}
  foreach quarter $quarters {
    if {![llength [lindex $quarter 4]]} {
      continue
    }
    if {$last} {
      set loads [lmap group [split_balanced [lindex $quarter 4] $cluster_load $cluster_span_dbu 1] {cluster_buffer $group}]
    } else {
      set loads [htree_region $quarter [expr {$level + 2}]]
    }
    set count [expr {int(ceil([llength $loads] / double($limit)))}]
    lappend inputs {*}[node_buffers $level [lrange $region 0 1] [split_even $loads $count 0]]
  }
  return $inputs
}

set region [list \
  [expr {($region_x0 + $region_x1) / 2.0}] [expr {($region_y0 + $region_y1) / 2.0}] \
  [expr {$region_x1 - $region_x0}] [expr {$region_y1 - $region_y0}] $sinks]
set root_point [lrange $region 0 1]
foreach input [htree_region $region 0] {
  [lindex $input 2] connect $tree_net
}

# The H wires: every net between tree buffers above the last level
set htree_nets {}
dict for {level buffers} $tree_levels {
  if {$level ne "cluster" && $level < $htree_levels - 2} {
    foreach inst $buffers {
      lappend htree_nets [output_net $inst]
    }
  }
}
dict for {level buffers} $tree_levels {
  puts "clock: core tree level $level has [llength $buffers] buffers"
}

# The trunk is one buffer beside the test mux, which keeps the long wire to
# the root off the mux.
set trunk [odb::dbInst_create $block $htree_master clk_trunk_core_0]
[$trunk findITerm A] connect [output_net [$block findInst u_core_test_mux.u_mux]]
[$trunk findITerm Y] connect $tree_net
lassign [inst_center [$block findInst u_core_test_mux.u_mux]] mux_x mux_y
place_at $trunk [list [expr {$mux_x + 2 * $site_x}] $mux_y]
lappend htree_nets $tree_net
puts "clock: core trunk from ([format %.1f [expr {$mux_x / $dbu}]], [format %.1f [expr {$mux_y / $dbu}]]) to the root at ([format %.1f [expr {[lindex $root_point 0] / $dbu}]], [format %.1f [expr {[lindex $root_point 1] / $dbu}]])"

detailed_placement
foreach level [dict keys $tree_levels] {
  if {$level ne "cluster"} {
    foreach inst [dict get $tree_levels $level] {
      $inst setPlacementStatus FIRM
    }
  }
}
$trunk setPlacementStatus FIRM

# The trunk and the H-tree wires are routed at twice the spacing. Twice
# the width (64 nm) is no width that M6 and M7 allow, and the extraction
# credits none.
set tech [ord::get_db_tech]
set spacings {}
foreach name $clock_ndr_layers {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacings
foreach net $htree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on the lowest layer of the clock range.
set_wire_rc -clock -layer $clock_estimate_layer
set_wire_rc -signal -layer M3

# The tree is built over the leaf drivers of each clock, and over the five
# test mux inputs of scan_clk. Named roots keep the builder off the leaf
# nets, and with one tree per root there is no separate gate tree to
# balance against the registers.
set tree_nets [lmap net [dict values [dict remove $roots core]] {$net getName}]
lappend tree_nets [[[[$block findInst u_core_test_mux.u_mux] findITerm B1] getNet] getName]

clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -no_insertion_delay \
  -repair_clock_nets

# The tree builder's clock net repair cloned the transmit test mux, which
# drives a root, and left the copy's scan clock input unconnected
# (clone_1_u_tx_test_mux.u_mux in r08, found by sign-off's structure and
# equivalence checks). A copy gets the original's net on each input that it
# lacks. The tree builder moves the test mux pins, so they can be kept from
# the resizer only once the trees stand.
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "clock: no original of [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set term [[$iterm getMTerm] getName]
    set net [[$original findITerm $term] getNet]
    if {$net eq "NULL"} {
      error "clock: [$inst getName]/$term and its original's pin are both unconnected"
    }
    $iterm connect $net
    puts "clock: [$inst getName]/$term connected to [$net getName] as on $original_name"
  }
}

# ----------------------------------------------------------------------------
# Leaf drivers at one depth
# ----------------------------------------------------------------------------

# The tree builder's sink clustering can hang a leaf driver straight on a
# tap of its H-tree, a level above the others of its root. In r12 the
# release output gate's clock gate was the one core leaf driver at depth 5
# against 1,511 at depth 6: its clock came 110 ps before the latest core
# register's at SS, and rel_ready's gating check there missed setup by
# 14 ps at the tree stage and 33 ps at global route. Each such leaf driver
# gets one leaf buffer ahead of its clock input for each level it lacks.

# Tree buffers between a net and its root (a test mux, or the trunk above
# the core tree), and the root's net
proc tree_root {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(clkbuf_|clk_trunk_|clk_root_|clk_htree_|clk_tap_|clk_cluster_|clone_)} [$inst getName]] || [$inst findITerm A] eq "NULL"} {
      break
    }
    incr depth
    set net [[$inst findITerm A] getNet]
  }
  return [list $depth [$net getName]]
}

# Leaf drivers by root: clock gate copies, leaf buffers and RAM leaf buffers
set depths {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
  } elseif {[string match clk_leaf_* [$inst getName]]} {
    set iterm [$inst findITerm A]
  } else {
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    lassign [tree_root [$iterm getNet]] depth root
    dict lappend depths $root [list $depth $iterm]
  }
}
set index 0
dict for {root leaves} $depths {
  set deepest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 0}]]
  foreach leaf $leaves {
    lassign $leaf depth iterm
    for {} {$depth < $deepest} {incr depth} {
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block $buffer_master "clk_level_$index"]
      set net [odb::dbNet_create $block "clk_level_${index}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      place_at $buffer [inst_center $inst]
      puts "clock: [$inst getName] at depth $depth of $deepest under $root gets clk_level_$index"
      incr index
    }
  }
}

set_propagated_clock [all_clocks]
detailed_placement
set_dont_touch [get_cells [concat $switch_cells {u_rxe_test_mux.u_mux u_rxw_test_mux.u_mux u_tx_test_mux.u_mux u_cfg_test_mux.u_mux}]]

# ----------------------------------------------------------------------------
# Core tree levels matched by dummy loads
# ----------------------------------------------------------------------------

# Branches of the H-tree carry unequal loads where regions are pruned or
# sparse, and taps and clusters drive between one and a dozen loads. From
# the root down, each level's early branches get dummy inverters on their
# output nets until the clock reaches the cluster inputs below them (for
# the clusters, their leaf drivers) within the tolerance of the latest
# branch, at SS on the placement estimate. A dummy changes nothing above
# its own driver, so each level is trimmed once the levels above it stand.
set_wire_rc -clock -layer $clock_estimate_layer
set_wire_rc -signal -layer M3

proc late_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene SS -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock: no core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

# Latest arrival at the clock inputs below a tree buffer, taken through the
# H-tree buffers to the cluster inputs. Trimmed on its own next level, a
# level whose branch is slow above a short wire below (a buffer moved to a
# macro's edge) raised every other branch and so the insertion.
proc branch_arrival {inst} {
  global block
  set latest -1e9
  set net [get_nets -of_objects [get_pins [$inst getName]/Y]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match clk_load_* $name]} {
      continue
    }
    if {[string match clk_htree_* $name]} {
      set latest [expr {max($latest, [branch_arrival [$block findInst $name]])}]
    } else {
      set latest [expr {max($latest, [late_arrival $pin])}]
    }
  }
  return $latest
}

set load_masters [lmap name $balance_loads {$db findMaster $name}]
set load_caps [lmap name $balance_loads {
  get_property [lindex [get_lib_pins */$name/A] 0] capacitance
}]
puts "clock: dummy loads $balance_loads of $load_caps fF"

set load_count 0
foreach level [concat [lsort -integer [lsearch -all -inline -not [dict keys $tree_levels] cluster]] cluster] {
  set buffers [dict get $tree_levels $level]
  if {[llength $buffers] < 2} {
    continue
  }
  for {set pass 0} {$pass < $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals [lmap inst $buffers {branch_arrival $inst}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach inst $buffers arrival $arrivals {
      set missing [expr {$balance_step * ($latest - $arrival - $balance_tolerance / 2.0) / $balance_slope}]
      foreach master [lreverse $load_masters] cap [lreverse $load_caps] {
        for {} {$missing >= $cap} {set missing [expr {$missing - $cap}]} {
          set dummy [odb::dbInst_create $block $master clk_load_$load_count]
          [$dummy findITerm A] connect [output_net $inst]
          place_at $dummy [inst_center $inst]
          incr load_count
          incr added
        }
      }
    }
    puts [format "clock: core level %s pass %d, arrivals %.1f to %.1f ps, %d dummy loads added" \
      $level $pass [tcl::mathfunc::min {*}$arrivals] $latest $added]
    if {!$added} {
      break
    }
    detailed_placement
  }
}

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_mode [lindex $modes 0]
estimate_parasitics -placement

repair_timing -setup -setup_margin 5 -repair_tns $cts_repair_tns -max_passes $cts_repair_passes -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max

save_stage cts_tree
