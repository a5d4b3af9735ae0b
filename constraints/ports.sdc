# ============================================================================
# ports.sdc : port budgets by interface
# ============================================================================

source /opt/signoff/sdc.tcl

# Budgets are a share of the period of the clock named with each
# interface. Most count from the mean clock arrival at the port registers.
# The release, add and time-of-day ports count from core_clk_out at its pin,
# since the logic on the other side runs on that forwarded clock. A minimum
# delay of 0 lets that logic change its outputs on its own clock edge and
# hold our outputs for no time after it.
#
# A session with both corners loaded gives the generated clock the slow
# corner's latency at the fast corner too. On r23's tree stage the release
# outputs' fast hold then read -95 ps, against +12 ps with the fast corner
# alone. The flow's repair
# sessions therefore count these ports from core_clk at the port
# buffer's output, which is right at each corner but takes the early
# arrival for hold and the late one for setup. The outputs then add the
# spread between the two, measured at 62 ps at SS on r23's tree, and the
# inputs the 13 ps of common clock path that core_clk_out is not
# credited with.
set pin_session_margins {in 15.0 out 62.0}

proc port_budget {clock reference direction percent ports} {
  global pin_session_margins
  set period [get_property [get_clocks $clock] period]
  set delay [expr {$period * $percent / 100.0}]
  set margin 0.0
  if {$reference eq "mean"} {
    set outside [at_mean_arrival $clock]
  } elseif {[info exists ::clock_tree_built] && $::clock_tree_built
            && [info exists ::loaded_corners] && [llength $::loaded_corners] > 1} {
    set driver [get_pins -of_objects [get_nets core_clk_out] -filter "direction==output"]
    set outside [list -clock $clock -reference_pin $driver]
    set margin [dict get $pin_session_margins $direction]
  } else {
    set outside [list -clock core_clk_out]
  }
  if {$direction eq "in"} {
    set_input_delay {*}$outside -max [expr {$delay + $margin}] [get_ports $ports]
    set_input_delay {*}$outside -min [expr {-$margin}] [get_ports $ports]
  } else {
    set_output_delay {*}$outside -max [expr {$delay + $margin}] [get_ports $ports]
    set_output_delay {*}$outside -min [expr {-$margin}] [get_ports $ports]
  }
}

# interface       clock     from  dir  percent    ports
set interfaces {
  west_receive    rxw_clk   mean  in   39.0625    {rxw_data* rxw_ctrl*}
  east_receive    rxe_clk   mean  in   39.0625    {rxe_data* rxe_ctrl*}
  west_transmit   tx_clk    mean  out  44.921875  {txw_data* txw_ctrl*}
  east_transmit   tx_clk    mean  out  44.921875  {txe_data* txe_ctrl*}
  release         core_clk  pin   in   40         {rel_ready}
  release         core_clk  pin   out  50         {rel_valid rel_data* rel_queue* rel_sop rel_eop rel_bytes*}
  add_east        core_clk  pin   in   40         {adde_valid adde_data* adde_sop adde_eop adde_bytes*}
  add_east        core_clk  pin   out  50         {adde_ready}
  add_west        core_clk  pin   in   40         {addw_valid addw_data* addw_sop addw_eop addw_bytes*}
  add_west        core_clk  pin   out  50         {addw_ready}
  register_ring   cfg_clk   mean  in   50         {ring_in_*}
  register_ring   cfg_clk   mean  out  45         {ring_out_*}
  time_of_day     core_clk  pin   in   50         {tod*}
  test            core_clk  mean  in   40         {scan_mode scan_en scan_in*}
  test            core_clk  mean  out  40         {scan_out*}
}

# In shift every port counts from scan_clk at its mean arrival, at 40 %
# either way.
foreach {interface clock reference direction percent ports} $interfaces {
  if {$sdc_mode eq "shift"} {
    port_budget scan_clk mean $direction 40 $ports
  } else {
    port_budget $clock $reference $direction $percent $ports
  }
}
