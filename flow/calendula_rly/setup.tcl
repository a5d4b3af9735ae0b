# ============================================================================
# setup.tcl : Calendula-RLY design settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set top          calendula_rly
set package_file rtl/rly_pkg.sv

set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# ABC delay target in ps, below the 25G period to leave room for placement
set synth_delay_target 700

# modules whose kit cells are the design (clock path structure)
set kept_cell_modules {clk_core_mux clk_test_mux clk_gate}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The first mode is the one the flow repairs against.
set modes {func25 func10 shift}
dict set mode_sdc func25 constraints/func25.sdc
dict set mode_sdc func10 constraints/func10.sdc
dict set mode_sdc shift  constraints/shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was sized at RTL freeze so that cell area with scan flops
# plus macro area is the start utilization's share of the core area less
# the keep-out, on a die of the aspect ratio, and it stays fixed (um).
set start_utilization 0.53
set aspect_ratio      1.6
set die_outline       {316.224 197.640}
set core_margin       1.08

# clock synthesizer keep-out, south-west corner, shares of the core
set keepout_width  0.25
set keepout_height 0.30
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# gap between the routing obstructions and the first row above the keep-out,
# half an M1 rail plus M1 spacing, on the grid (um)
set keepout_rail_clearance 0.036

# release buffer row (um)
set release_row_y       15.0
set release_row_gap     20.0
set release_channel     12.0
set release_back_gap    2.0

# egress macros: distance from the die edge (um)
set egress_edge_gap     12.0
set egress_row_gap      6.0
set egress_macro_gap    2.0

set macro_halo          2.0
set tap_distance        40

# Pin table by interface. West pins stand above the keep-out, east pins
# above the release row and south pins east of the keep-out; each edge's
# groups are spread in this order (west and east from south to north, south
# and north from west to east). The clock entry is on the keep-out's east
# edge below its north-east corner.
# interface        side      ports
set pin_table {
  west_receive     west      {rxw_*}
  west_transmit    west      {txw_*}
  east_transmit    east      {txe_*}
  east_receive     east      {rxe_*}
  add_west         south     {addw_*}
  release          south     {rel_*}
  add_east         south     {adde_*}
  test             north     {scan_mode scan_en scan_in* scan_out*}
  time_of_day      north     {tod*}
  transmit_clock   north     {tx_clk tx_rst_n}
  core_reset       north     {core_rst_n}
  register_ring    north     {cfg_clk cfg_rst_n ring_in_* ring_out_*}
  clock_entry      keepout   {syn_clk_25g syn_clk_10g core_clk_sel scan_clk core_clk_out}
}

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_length           0.192
set pin_edge_clearance   4.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Cell rails on M1 and M2 (um)
set rail_width 0.018
set rail_pitch 0.54

# Straps are sized in the plan's IR budget. In r09, with M1 rails alone,
# a clock buffer at the end of a rail segment 5 um from the nearest M5
# strap dropped 4.8 % of VDD. With M2 rails and M7 at twice the density,
# r09's placement dropped 1.90 %; M5 at 2.7 um would give 0.76 % but take
# twice the M3 to M5 tracks under the straps.
# layer  width  spacing  pitch  offset
set core_straps {
  M5     0.120  0.072    5.400  0.300
  M6     0.288  0.096    5.400  0.513
  M7     0.544  0.544   10.800  2.000
}
set macro_straps {
  M5     0.120  0.072    2.700  0.300
}
set m6_m7_cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.62
set place_timing_driven 0

# Setup repair once the placement is legal, held to the worst fifth of the
# violating endpoints. Most of its gain is Vt swaps on paths that wires
# across the die made long; a full repair of every endpoint adds little.
set place_repair_margin 5
set place_repair_tns    20
set place_repair_passes 20
set routing_layers {M2 M7}
set signal_layers  M2-M7
set clock_layers   M6-M7

# scan chains, shared out to the clock domains by flop count
set scan_chains        16
set scan_enable_buffer BUFx4_ASAP7_75t_R

# The clock switch's registers clock the core clock itself and stay out of
# the chains.
set scan_exclude {u_clk_core_mux.*}

# First stage of every sync_bit, by its register name in sync_bit.sv
set sync_first_stage {*.sync_q0*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# tree cells, SLVT
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# Leaf drivers: the gate copy and the buffer have the same delay within 5 ps
# from 10 to 40 fF at SS. A leaf group holds at most this many registers,
# the constraints' fanout limit, within this width plus height (um). The
# leaf wire's resistance sets the clock slew: groups of 48 within 45 um
# reached 94 ps at SS in r09.
set leaf_gate    ICGx8DC_ASAP7_75t_SL
set leaf_buffer  BUFx16f_ASAP7_75t_SL
set leaf_sinks   30
set leaf_span    30.0

# The tree builder's first level gathers at most this many leaf drivers
# within this diameter (um). Its defaults left buffers driving 12 leaf
# drivers 111 ps slow at SS (r09).
set cluster_size     10
set cluster_diameter 35

# Core clock H-tree: wire levels from the root to the taps. Six levels
# give 64 tap regions of about 36 x 24 um, whose clusters hang on the
# level 4 buffers. Eight levels put one more buffer stage in every path,
# and the leaf driver inputs came 16 ps later at SS (r17 trials E and H).
set htree_levels  6
set htree_buffer  BUFx16f_ASAP7_75t_SL

# In each tap region, cluster buffers drive at most this much leaf driver
# input (fF) within this width plus height (um): five gate copies or a
# dozen leaf buffers. The region's leaf drivers are shared out by location
# into the fewest clusters of near-equal load that meet both.
set cluster_load  30.0
set cluster_span  20.0

# Loads that one tree buffer drives: clusters for a buffer of the last H
# level, and buffers of the level below for the root and level 2. Each
# buffer at a node drives the loads of one grandchild region alone, and a
# grandchild with more loads gets buffers in parallel with equal shares of
# them, so the buffers of one level drive the same length of wire and
# loads within one pin of each other. Shared out over the whole node, as
# before, the leaf driver inputs came 11 ps later at SS (r19 trials).
set tap_clusters  4
set node_fanout   6

# The trunk and the H-tree run on a rule of twice the spacing on these
# layers, to which the clock layer range holds every net between clock
# buffers.
set clock_ndr_layers {M6 M7}

# Dummy loads that trim each level of the core tree, the arrival spread
# each level may keep (ps), and the delay that a BUFx16f adds per fF of
# load at SS between 46 and 92 fF (0.30 ps rising, 0.24 ps falling)
set balance_loads     {INVx2_ASAP7_75t_SL INVx4_ASAP7_75t_SL INVx13_ASAP7_75t_SL}
set balance_tolerance 2.0
set balance_slope     0.27
set balance_step      0.7
set balance_passes    3

# Clock nets are estimated on the layer that the clock layer range starts at.
set clock_estimate_layer M6

# The tree builder buffers its wires at this spacing (um). Left to its
# default, it ran six levels of mostly one or two loads from the root to
# the core leaf drivers; at 60 um the latest register's arrival at SS fell
# from 435.7 to 407.6 ps at the tree stage, and with the trunk above to
# 383.5 ps (r12 trials).
set clock_buffer_distance 60

# Setup repair after the tree is held to the worst endpoints. A full repair
# of 7,700 failing endpoints on an earlier netlist ran for over an hour.
set cts_repair_tns    0
set cts_repair_passes 10
# Scan clock balance: each domain's scan_clk input gets a chain of these
# buffers, whose length splits the miss between SS and FF. Hold in shift
# is then repaired to this margin (ps). With 20 ps the repair found 13,385
# endpoints inside the margin and added 16,056 buffers (r10 trial).
set scan_delay_buffer BUFx2_ASAP7_75t_SL
set shift_hold_margin 5
# Functional inputs budgeted against core_clk, which the shift hold repair
# leaves out (see shift_hold.tcl)
set shift_hold_skip_inputs {rel_ready adde_* addw_* tod*}
# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing holds back. M2 carries
# most pin access on the 36 nm pitch and M3 the vias up from it. Held back
# this far, a sixth of their wiring moves up to M5 and M6, which were at 9%
# and 19% of their tracks with 0.5 on M2 and 0.3 on M3. Over the release
# row M6 is the only east-west layer, shared by the buses that cross the
# SRAMs and the core clock's H wires. With 0.10 held back on M6 and M7 the
# global route needed about 200 extra iterations to clear the overflow
# there, dropped the spacing rule of four H nets and routed them partly on
# M5 (r20: 52 um of the root net to a level 2 buffer, 9 ps late at SS), so
# M6 and M7 keep all their tracks.
# layer  adjustment
set route_layer_adjustment {
  M2     0.60
  M3     0.50
  M4     0.30
  M5     0.15
  M6     0.00
  M7     0.00
}

# Setup repair at global route is held to the worst endpoints, as after the
# tree.
set route_repair_tns    0
set route_repair_passes 10
# Hold is then repaired on the same global route in each mode, in a session
# of its own, to these margins (ps). With 5 ps in func25, 13 scan inputs
# missed hold by 3.5 ps at FF once extracted (r09), about 9 ps off the
# global route. In shift, sign-off's worst register-launched path had
# +25.2 ps at SS, and all its misses were paths from input ports (r14),
# which get their own margin below. A margin of 20 ps on every shift
# endpoint took 7,627 buffers (trial on r14).
set route_mode_hold_margin {
  func25 15
  shift  5
  func10 15
}
# Extra hold margin (ps) in each hold repair at global route, on the clock
# pins of the macros (see flow/lib/hold_margin.tcl; their write data pins
# read 15 ps less once extracted, r14: +14.1 to -1.3 ps at FF) and, by mode,
# on those of the registers that capture an input port (in shift: global
# route read -3.6 ps at SS, sign-off -14.9 ps, r14).
set route_macro_hold_margin 15
set route_port_hold_margin {
  func25 0
  func10 0
  shift  20
}
set route_shift_skip_inputs {rel_ready}

# Design repair on global-route parasitics aims this share (%) below the
# slew and capacitance limits. Repaired to the limit, 461 data pins read
# up to 448 ps against 320 ps at SS once extracted (r10).
set route_slew_margin   25
set route_cap_margin    10
# Detailed routing stops after this many iterations. r21 held three
# markers from its 19th iteration, and its 53rd ran on for over half an
# hour without a step; r16 reached none at its 29th and, rebuilt, at its
# 32nd. Markers still left are then rerouted net by net in this many
# rounds (flow/lib/route_detail.tcl).
set route_end_iteration 32
set route_marker_rounds 2
# V1 guards around the cuts drawn in the clock gates' CLK pins reach this
# far (um) beyond each cut (flow/lib/via_guard.tcl): the deck's 23 nm
# corner to corner of V1.S.2, whether or not the router also keeps its
# 18 nm cut spacing to the guard.
set route_v1_guard_margin 0.023

# Core clock nets whose global route reaches this far (um, width plus
# height) beyond their pins' box are listed in the route stage's report.
set route_clock_detour 20.0

# Fill goes in after detailed routing. Only the plain fillers are used,
# whose metal is the M1 rails already drawn. The decap cells' own M1 shapes
# could break spacing to the wires there, and placed before routing they
# took the router's instance count from 130,000 to 280,000.
# Filler must match its neighbours' threshold implant, so every flavour is
# offered.
set route_fill_cells {}
foreach cell $fill_cells {
  if {![string match FILLER* $cell]} {
    continue
  }
  foreach flavour {R L SL} {
    lappend route_fill_cells [regsub {_R$} $cell _$flavour]
  }
}

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# With eco_reroute 0 the ECO keeps to threshold swaps and leaves the routed
# wires as they are. Its reroute of changed nets after hold buffers stopped
# in the router's connectivity check (DRT-0206) on this OpenROAD, on an
# untouched net.
set eco_reroute         0
# The swaps' nets are estimated from placement during the repair. After
# swaps to +3.6 ps so estimated, extraction read -6.4 ps (r08), so the
# swaps aim this far (ps) above zero.
set eco_swap_margin     15
set eco_repair_tns      0
set eco_repair_passes   5
set eco_hold_margin     2
# The threshold swaps on the SPEF itself aim this far (ps) above zero.
set eco_setup_margin    3
# Hold swaps change no net, so setup through them is read on the extracted
# parasitics themselves, and each swapped cell keeps this much (ps).
set eco_hold_setup_margin 2
# Slew swaps count pins within this share (%) of the limit. The flow's
# extraction read r12's worst slew pin at the 324.3 ps that sign-off read.
set eco_slew_margin     5
