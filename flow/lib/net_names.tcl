# ============================================================================
# net_names.tcl : nets renamed apart from instances
# ============================================================================

# Verilog gives instances and nets of a module one namespace, and OpenSTA's
# SPEF reader does not find the pins of a net that bears an instance's name
# (a clock leaf driver's output, such as clk_leaf_core_546). Every such net
# takes the suffix _net, numbered where that name is taken. The order of the
# block's nets is fixed by the database, so every session that renames the
# same database gives the same names.
proc rename_nets_apart_from_instances {} {
  set top [ord::get_db_block]
  set renamed 0
  foreach net [$top getNets] {
    set name [$net getName]
    if {[$top findInst $name] eq "NULL"} {
      continue
    }
    set new "${name}_net"
    for {set index 1} {[$top findNet $new] ne "NULL" || [$top findInst $new] ne "NULL"} {incr index} {
      set new "${name}_net$index"
    }
    $net rename $new
    incr renamed
  }
  return $renamed
}
