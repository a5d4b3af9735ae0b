=========================
r08 First routed layout
=========================

This run took the r07 netlist from synthesis to GDS at eight threads and
ran the sign-off command on it in full. Synthesis, floorplan, placement,
the clock tree and routing were built from the files of commit 786042c,
whose inputs to those stages equal those of 5e0dde3 (the stage keys match).
The ECO, final and GDS stages ran at 5e0dde3. Figures are at SS in
``func25`` unless a line says otherwise.

1 Routing
=========

Global routing left no overflow on any layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              596993        248452           41.62%             0 /  0 /  0
   M3             1017751        412259           40.51%             0 /  0 /  0
   M4             1055707        384983           36.47%             0 /  0 /  0
   M5             1418178        191980           13.54%             0 /  0 /  0
   M6             1211929        311505           25.70%             0 /  0 /  0
   M7             1311210         11323            0.86%             0 /  0 /  0
   Total          6611768       1560502           23.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1124432 um

The stage's repair on global-route parasitics added 232 buffers for slew
and 168 hold buffers and swapped 647 cells' threshold: setup went from
-73.6 ps to +0.4 ps and hold from -7.2 ps to +5.0 ps.

With fill placed after it, detailed routing converged in 45.6 minutes at
a peak of 32.2 GB, where r06 with fill before it had not converged in two
hours:

=========  ========  ========
Iteration  Markers   Minutes
=========  ========  ========
0          26,456    16.2
1          2,207     18.9
2          1,285     7.1
3          31        2.3
4, 5       5, 5      0.3
6          0         0.7
=========  ========  ========

``check_antennas`` found no violation (the kit's technology LEF has no
antenna rules). The routed database holds 109,875 cells and 736,142
filler cells.

2 ECO on the routed database
============================

Extracted, the routed database read -42.3 ps of setup slack at 12
endpoints (-169.0 ps TNS) and -7.0 ps of hold at FF, at 59 endpoints.

The first ECO (commit 4e74ab3) repaired on the extraction: 24 threshold swaps and one
upsize for setup, 59 hold buffers, and a reroute of the 122 changed nets
after a new global route of the whole block. Detailed routing stopped
twice. First a pin that the ECO had not touched lost its access point
(``DRT-1231`` on ``u_rw_egress_e.crc_state[21]`` pin SE), and the stage
rerouted that net too. The second attempt left 260, 118 and 120 markers
after its first three iterations and then stopped in the router's
connectivity check on ``scan_clk``, which the ECO had not touched:

::

   Error: scan_clk 1 pin not visited #guides = 16
   Error: checkConnectivity break, net scan_clk
   [ERROR DRT-0206] checkConnectivity error.

The ECO now keeps to threshold swaps unless ``eco_reroute`` is set, so the
routed wires stand. The swaps' nets are estimated from placement during
the repair: 21 swaps to +3.6 ps so estimated read -6.4 ps once extracted
(ae208c8).
With a margin of 15 ps, 44 swaps gave +8.3 ps extracted. Hold is not
repaired without a reroute:

::

   final    func25  SS  setup  wns       8.3 ps  tns         0.0 ps
   final    func25  SS  hold   wns      19.8 ps  tns         0.0 ps
   final    func25  FF  hold   wns      -7.0 ps  tns       -23.7 ps

3 Sign-off
==========

The GDS (853,450 cell instances, 1,321,523 vias) was streamed by the
project's script, and ``signoff run signoff/calendula_rly.toml`` ran in
full on it:

::

   PASS  lock, size, bench, design, coverage, gatesim, lvs, mutants, crossings,
         placement, grid, power, macros, parasitics, corners, exceptions, sdc,
         routing, goals
   FAIL  structure    6 of 7 items passed
         fail undriven: clone_1_u_tx_test_mux.u_mux.B1
   FAIL  equiv        5 of 6 items passed
         fail clocks: 191 of 26135 registers' clocks and edges differ from the synthesised netlist
   FAIL  rtl          3 of 6 items passed
         fail registers: 552 of 26965 registers' next states differ from the RTL
         fail clocks: 187 of 26915 registers' clocks and edges differ from the RTL
         fail macros: 896 of 1348 macro inputs differ from the RTL
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 186 markers; stock blocks have none
         note: 57472 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.8201 % (at most 3), 33.7 mV at load_slew1517 (125.388, 81.81)
         fail drop/VSS: 3.0584 % (at most 3), 21.4 mV at clkbuf_leaf_191_clk_trunk_core (305.856, 117.18)
   FAIL  electrical   9 of 19 items passed
         fail slew/*/SS: 520 pins over; worst clone_1_u_tx_test_mux.u_mux/B2 0.7984 ns (at most 0.32)
         fail slew/*/TT, FF: 26 and 21 pins over
         fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        55 of 63 items passed
         fail hold/func25/FF, hold/func10/FF: -0.006957 ns, 7 of 53610 endpoints (scan inputs)
         fail hold/shift/SS: -0.20396 ns, u_cfg_regs.g_snapshot[20].u_word.q[2] to u_cfg_core.cfg[642]; 1021 of 53956 endpoints
         fail hold/shift/TT, FF: -0.18354 and -0.17567 ns
         fail output_hold/shift/SS, TT, FF: -0.04493, -0.051434 and -0.057816 ns
   FAIL  clocks       36 of 39 items passed
         fail slew/*/TT: 67.149 ps (at most 60); 61 of 26135 pins over
   FAIL  constrained  25 of 26 items passed
         fail endpoints/shift: 1 endpoints are unconstrained: scan_out[15]
   ERROR record       runs/signoff.csv has no row for calendula_rly
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults
   SIGNOFF FAIL calendula_rly (not signed off): 19 passed; failed: equiv, rtl,
         structure, ir, drc, slack, clocks, electrical, constrained, record

Setup passed in every mode at every corner: sign-off's worst setup slack
was +8.3 ps. Its figures: 97,620 synthesized cells, core area 61,393 um2,
cell area 18,517 um2, 899,040 um of wire, 127.0 mW, 163,690 timed
endpoints. Every miss stands in ``signoff/pending``.

4 Project checks
================

``make project-checks`` on the final database:

::

   PASS  utilization-floorplan  start utilization 52.76 % (target 53 % +/- 0.38), as built 49.79 % in floorplan.odb
   PASS  utilization-final      start utilization 52.76 % (target 53 % +/- 0.38), as built 56.43 % in final.odb
   PASS  slvt-share             3.05 % of 109875 cells are SLVT (limit 32 %) in final.odb
   PASS  clock-tree             (four lines below)
   PASS  latency                transit latency 14 cycles, held compensation word 14 (limit 15)
   PASS  switch                 switching simulation: 40 switches, shortest core_clk phase 427 ps
   PASS  reset-x                no control output unknown after the resets (40 samples, given netlist, 10 flops settled)
   FAIL  scan                   1 of 16 chains do not return the pattern

The scan check traced 25,739 flops through 15 chains, and chain 15 (382
flops) gave an unknown output after its flush.

core_clk on the extracted final database, by ``scripts/clock_tree.tcl``:

::

   PASS func25 SS sinks 20948 (RAM 12)  insertion  287.2 ps (limit 350.0)  skew  63.0 ps (limit 80.0,  24.4 late to late)
   PASS func25 FF sinks 20948 (RAM 12)  insertion  181.7 ps (limit 350.0)  skew  37.8 ps (limit 80.0,  15.0 late to late)
   PASS func10 SS sinks 20948 (RAM 12)  insertion  285.1 ps (limit 350.0)  skew  62.0 ps (limit 80.0,  24.4 late to late)
   PASS func10 FF sinks 20948 (RAM 12)  insertion  180.1 ps (limit 350.0)  skew  37.0 ps (limit 80.0,  15.0 late to late)

The same tree read 451.4 ps and 137.3 ps on the tree stage's estimate,
which takes every clock wire at M5's resistance and capacitance along a
Steiner tree. The routed clock wires run on M4 to M7. The cells that the
flow added up to the final database, by kind (R9):

=====================  ======
Kind                   Cells
=====================  ======
clock buffers          687
clock gate copies      528
hold buffers           6,528
repair cells           439
resized cells          1,482
=====================  ======

5 What this run called for
==========================

* Sign-off's structure check: ``undriven: clone_1_u_tx_test_mux.u_mux.B1``.
  The tree builder's clock net repair had cloned the transmit test mux,
  which drives a tree root, and left the copy's scan clock input open. The
  same fault shows as 191 registers whose clocks differ in equiv, 187 in
  rtl, and as scan chain 15 failing its flush. The clock stage now gives
  a copy its original's net on each open input, and keeps the test muxes
  from the resizer once the trees stand.
* Sign-off's netlist reader stopped at ``clk_leaf_cfg_0``, an instance
  and a net of one name. The final stage renames such nets (320).
* drc: 186 markers of ``V1.S.3`` (corner-to-corner spacing of two V1 cuts
  without an M2 end cap), a rule that the technology LEF does not give
  the router.

6 The mended tree (r09, tree stage)
===================================

At commit 34c0800 the tree stage was rebuilt on the same placement. It
connected the copy's scan clock input:

::

   clock: clone_1_u_tx_test_mux.u_mux/B1 connected to clknet_1_1_0_scan_clk as on u_tx_test_mux.u_mux

Sign-off's structure, equiv and rtl checks, run with ``--only`` on that
tree database (its nets renamed as the final stage does), then passed:

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 52 of 80272 compare points rest on 20000 random cycles

Its first routing stage was killed by the kernel's out-of-memory handler
in detailed routing (32 GB), while the r08 sign-off run was still using
about 16 GB beside it. Routed again alone, it became run r09.
