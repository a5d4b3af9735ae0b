=========================
r09 Mended test mux
=========================

This run rebuilt the tree, routing, final and GDS stages at commit 34c0800
on the r08 placement (synthesis, floorplan and placement stage keys equal),
at eight threads. The tree stage now gives a cloned test mux its
original's net on each open input:

::

   clock: clone_1_u_tx_test_mux.u_mux/B1 connected to clknet_1_1_0_scan_clk as on u_tx_test_mux.u_mux

1 Routing and ECO
=================

Global routing left no overflow (23.62 % of the tracks in use,
1,125,294 um). The stage's repair added 241 buffers for slew and 178 hold
buffers and swapped 604 cells' threshold: setup went from -73.5 ps to
+0.4 ps and hold from -8.9 ps to +4.7 ps. Detailed routing left 27,032,
2,344, 1,422, 25 and then 0 markers in 37.5 minutes, at a peak of 32.1 GB.

Extracted, the routed database read -32.9 ps of setup slack at 14
endpoints (-48.9 ps TNS) and -4.1 ps of hold. The ECO swapped 53 cells'
threshold and left every wire in place:

::

   final    func25  SS  setup  wns       5.2 ps  tns         0.0 ps
   final    func25  SS  hold   wns      19.3 ps  tns         0.0 ps
   final    func25  FF  hold   wns      -3.5 ps  tns       -19.6 ps

2 Sign-off
==========

``signoff run signoff/calendula_rly.toml`` ran in full on the r09 GDS in
func25, func10 and shift at SS, TT and FF. Its headlines, with the pending
list as it stood after r08:

::

   PASS  lock, size, bench, design, coverage, placement, grid, gatesim,
         crossings, lvs, mutants, macros, parasitics, corners, power,
         exceptions, sdc, routing, goals
   FAIL  structure    7 of 8 items passed
         fail pending/undriven: nothing fails under the pending row calendula_rly:structure:undriven: remove the row
   FAIL  equiv        6 of 7 items passed
         fail pending/clocks: nothing fails under the pending row calendula_rly:equiv:clocks: remove the row
   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row calendula_rly:rtl:*: remove the row
   FAIL  constrained  26 of 27 items passed
         fail pending/endpoints/shift: nothing fails under the pending row calendula_rly:constrained:endpoints/shift: remove the row
   OPEN  drc          3 of 4 items passed
         fail rule/V1.S.3: 181 markers; stock blocks have none
   OPEN  electrical   9 of 19 items passed
         fail slew/*/SS: 515 pins over; worst clone_1_u_tx_test_mux.u_mux/B2 0.78 ns (at most 0.32)
         fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_in[0], ...
   OPEN  slack        55 of 63 items passed
         fail hold/func25/FF, hold/func10/FF: -0.003507 ns, 13 of 53610 endpoints (scan inputs)
         fail hold/shift/SS: -0.19328 ns, u_rx_front_w.u_fifo.wr_ptr_gray[3] to u_rx_front_w.u_fifo.u_sync_to_rd.g_bit[5].sync_q0/D; 1028 of 54347 endpoints
         fail output_hold/shift/FF: -0.045268 ns, 196 of 351 endpoints
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.803 % (at most 3), 33.6 mV at load_slew1517 (125.388, 81.81)
         fail drop/VSS: 3.063 % (at most 3), 21.4 mV at clkbuf_leaf_191_clk_trunk_core (305.856, 117.18)
   OPEN  clocks       36 of 39 items passed
         fail slew/*/TT: 87.757 ps (at most 60), 56 of 26135 pins over
   OPEN  record       runs/signoff.csv has no row for calendula_rly
   SIGNOFF FAIL calendula_rly (not signed off): 19 passed; failed: equiv, rtl,
         structure, constrained; open: ir, drc, slack, clocks, electrical,
         record; not applicable: frozen, antenna, rebuilt, levels, faults

So the mended test mux clears structure, equiv, rtl and constrained, which
fail here only on their stale pending rows; those rows are now removed,
and every other miss stands in ``signoff/pending`` with its r09 figure.
Setup passed in every mode and corner (+5.2 ps worst). Sign-off's
figures: 97,620 synthesized cells, core area 61,393 um2, cell area
18,520 um2, 899,350 um of wire, 127.0 mW, 164,150 timed endpoints.

3 Project checks
================

``make project-checks BUILD=build/r09``, all eight passing:

::

   PASS  utilization-floorplan  start utilization 52.76 % (target 53 % +/- 0.38), as built 49.79 % in floorplan.odb
   PASS  utilization-final      start utilization 52.76 % (target 53 % +/- 0.38), as built 56.43 % in final.odb
   PASS  slvt-share             3.02 % of 109894 cells are SLVT (limit 32 %) in final.odb
   PASS  clock-tree             func10 FF sinks 20948 (RAM 12)  insertion  180.1 ps (limit 350.0)  skew  37.0 ps (limit 80.0,  15.0 late to late)
   PASS  latency                transit latency 14 cycles, held compensation word 14 (limit 15)
   PASS  switch                 switching simulation: 40 switches, shortest core_clk phase 427 ps
   PASS  reset-x                no control output unknown after the resets (40 samples, given netlist, 10 flops settled)
   PASS  scan                   16 chains shift, 26121 scan flops in all

core_clk measures as in r08: 287.2 ps of insertion and 63.0 ps of skew at
SS in func25, 285.1 and 62.0 ps in func10. The flow added 687 clock
buffers, 528 clock gate copies and 6,538 hold buffers up to the final
database.
