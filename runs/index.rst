==========================
Calendula-RLY run record
==========================

1 Runs
======

Each run that decided something is listed below, with the stage it
reached and its figures at SS in ``func25`` (hold also at FF). Slack is
from placement parasitics. Runs r02 and r03 read it before timing repair,
and r04 after the placement's own setup repair. Overflow is the global
router's total overflow over all layers, and a dash marks a run that
completed no global route of its own.

Area is the standard-cell and macro area of the synthesized netlist that
a run was built from. Runs r05a to r06b were built on r04's netlist.
Runs r07 to r23t were built on the netlist of the RTL freeze (commit
030226a), and r16's own synthesis reports the same area (27,798.3 um2).
From r23 on, runs build the RTL mended after the freeze (README, section
"RTL freeze").

=====  ==========  ========  ========  ===========  ========  ========  ========  =====  =========  ==================================
Run    Commit      Stage     WNS (ps)  TNS (ns)     Hold SS   Hold FF   Overflow  DRC    Area um2   Record
=====  ==========  ========  ========  ===========  ========  ========  ========  =====  =========  ==================================
r01    cd301d2+    synth     -         -            -         -         -         -      29,121     first synthesis, 16 queues
r02    b7a05bc     place     -1317.9   -4297.5      24.5      -5.6      -         -      26,772     eight queues, first placement
r03    e1391a3     place     -934.9    -3125.3      24.5      -5.9      -         -      26,784     prefix adders, mode synchronizer
r04    3e7b4ab     place     +6.5      0            19.9      -5.6      -         -      27,787     placed timing met, with repair
r05a   179e0b1     cts       -7.1      -0.02        -         -61.9     -         -      27,787     first clock tree (1)
r05b   27549cb     cts       +6.1      0            -         +10.0     -         -      27,787     leaf drivers and trunk (1)
r06    179e0b1     groute    -27.0     -0.19        -         +3.4      0         1,798  27,787     first routing, stopped (2)
r06b   27549cb     groute    -11.0     -0.02        -         +4.6      0         -      27,787     second tree at global route (2)
r07    030226a     place     +8.2      0            -         -         -         -      27,798     link table registers (3)
r08    5e0dde3     final     +8.3      0            +19.8     -7.0      0         186    27,798     first routed layout, full sign-off (4)
r09    34c0800     final     +5.2      0            +19.3     -3.5      0         181    27,798     mended test mux, full sign-off (4)
r10    5308de6     final     -4.9      -0.01        +25.5     -1.4      0         1      27,798     closure rebuild, full sign-off (4)
r10b   5308de6     final     -         -            -         -         -         -      27,798     r10 with the chain supplies joined, grid and ir (4)
r11    de2175e     cts       -         -            -         +4.1      -         -      27,798     shift hold in its own session (5)
r12t   c91af79+    cts       -         -            -         -         -         -      27,798     core clock tree trials (6)
r12    449b187     final     +7.1      0            +6.0      -4.1      0         1      27,798     lean trunk, slew margin, full sign-off (4)
r12e   1b4cc28     final     +7.1      0            +24.4     +4.8      -         -      27,798     ECO hold guard on r12's routing (4)
r13t   8e79a3a     cts       -16.9     -0.06        -         +10.0     -         -      27,798     leaf drivers at one depth (1)
r13    1b4cc28     cts       -16.9     -0.06        -         +8.7      -         -      27,798     tree stage, routing stopped for r14 (1)
r12s   97fd6a2     final     +7.1      0            +24.4     +4.8      -         -      27,798     ECO slew swaps on r12's routing (4)
r14    97fd6a2     final     +24.6     0            +25.2     -1.3      0         2      27,798     shift balance on M5, full sign-off (4)
r15    7022f40     final     +6.8      0            +23.7     +5.7      0         -      27,798     routing of r16 on r14's tree, sign-off cut off (7)
r16    7022f40     final     +6.8      0            +23.7     +5.7      0         0      27,798     hold at global route in every mode, full sign-off (4)
r17t   bfb4381+    cts       -         -            -         -         -         -      27,798     core clock H-tree trials (8)
r17    18800dd     groute    -52.3     -0.43        -         -13.0     0         -      27,798     core clock H-tree, stopped in hold repair (9)
r18a   5dcc1ac+    groute    -42.6     -0.84        -         -18.3     0         -      27,798     r17 with clock nets on M4 to M7 (9)
r18b   5dcc1ac+    groute    -15.6     -0.14        -         -9.9      0         -      27,798     H-tree with one buffer per upper node (9)
r19t   a6f674d+    cts       -         -            -         -         -         -      27,798     H-tree trials with balanced shares (10)
r19    a6f674d     groute    -21.4     -0.23        -         +13.0     0         -      27,798     H-tree with balanced shares, routing stopped (12)
r19a   a6f674d+    groute    -107.3    -12.79       -         -9.4      0         -      27,798     r19 with clock nets on M4 to M7 (11)
r19b   a6f674d+    groute    -230.6    -21.74       -         -65.1     0         -      27,798     r19 with clock nets on M5 to M7 (11)
r20t   030a9ce+    cts       -         -            -         -         -         -      27,798     buffers at the macro edges, tree trials (13)
r20    030a9ce     groute    -23.8     -0.21        -         -         0         -      27,798     buffers at the macro edges, stopped (14)
r20a   030a9ce+    groute    -223.9    -35.82       -         -53.0     0         -      27,798     r20's tree, routing settings of r20 (15)
r20b   030a9ce+    groute    -226.8    -32.60       -         -51.7     0         -      27,798     r20's tree, M6 and M7 held back 0 (15)
r20c   030a9ce+    groute    -228.0    -34.41       -         -73.8     0         -      27,798     r20's tree, no clock spacing rule (15)
r20d   030a9ce+    groute    -279.4    -61.58       -         -46.2     0         -      27,798     leaf groups of 16 within 20 um (15)
r21    0b1bf0f     groute    -5.6      -0.02        -         +14.0     0         -      27,798     r20's tree, M6 and M7 held back 0, stopped (16)
r22t   00c2ffb+    cts       -34.5     -0.38        -         +10.0     -         -      27,798     leaf driver trials, best of three (17)
r22    3f5985a     droute    -5.6      -0.02        -         +14.0     0         6,400  27,798     r21's flow with marker rounds, stopped (18)
r22m   3f5985a+    droute    -         -            -         -         -         -      27,798     r22 with two memory pools, stopped (19)
r23t   42e98f1+    cts       -         -            -         -         -         -      27,798     core_clk_out on the H-tree, ports at the pin (20)
r23    9497317     cts       -41.1     -0.54        -         -95.2     -         -      27,835     RTL repairs, two-corner port timing (21)
r24    fe8e2c6     droute    -5.6      -0.09        -         -         0         5,912  27,842     RTL repairs and forwarded clock (22)
r25s   89407b6     place     -         -            -         -         -         -      30,411     64-word transmit FIFOs, synthesis (23)
r25    3b74c75     groute    -40.3     -1.63        -         -         0         -      28,719     32-word transmit FIFOs and spacing (24)
r26    3f46f19     groute    -13.4     -0.12        +7.8      -         0         -      27,998     growth rule, frozen outline (25)
r27    fe9cbc5     final     -8.2      -0.04        +20.8     -3.7      0         0      27,998     r26's global route routed in detail (26)
r28    b029bbc     final     -8.2      -0.04        +20.8     -0.6      0         0      27,998     the head rebuilt, final ECO changed (27)
r29    3a15838     final     +5.0      0            +20.8     +0.5      0         0      27,998     the head routed again, sign-off (28)
=====  ==========  ========  ========  ===========  ========  ========  ========  =====  =========  ==================================

The numbers in the Record column refer to the notes below.
(1) The tree stage's own figures after hold repair, hold as the worst
of both corners, with the tree's wire estimate (clock wires on M5).
(2) Timing on global-route parasitics after the stage's repair, with no
overflow; DRC is the router's marker count after its third iteration.
(3) Sign-off's rtl, equiv, structure and crossings checks on the placed
database pass.
(4) Final database after the threshold-swap ECO, with the flow's own
extraction; sign-off's setup is met in every mode and corner in r08 and r09. DRC is
sign-off's count of markers in rules that stock blocks don't break.
(5) A trial on r10's trees, to the tree stage only; hold is the worst in
shift after the shift repair, on the tree's wire estimate. Recorded in
r10.
(6) Tree-stage trials on r10's placement, judged by core_clk insertion
and skew; recorded in ``r12_core_clock_tree``.
(7) Final database as in (4). The machine stopped during its sign-off
and its build folder was lost; recorded in ``r16_hold_in_every_mode``.
(8) Tree-stage trials on the fanout-limited placement of commit bfb4381,
before the post-tree repair, judged by core_clk insertion and skew;
recorded in ``r17_core_clock_htree``.
(9) Timing on global-route parasitics after the stage's repair, hold as
the worst of both corners. r17 stopped in the first hold session, and
r18a and r18b were stopped after the global route; none was routed in
detail. Recorded in ``r17_core_clock_htree``.
(10) Tree-stage trials on the same placement, before the post-tree
repair, judged by core_clk insertion and skew; recorded in
``r19_balanced_htree``.
(11) Global route of r19's tree stage with the clock layer range
widened, timed on the global route before any repair, hold as the worst
of both corners; recorded in ``r19_balanced_htree``.
(12) Setup on global-route parasitics after the stage's repair; hold
after the routing stage's ``func25`` hold session, the worst of both
corners. Detailed routing was stopped in its iteration 9, so the run
has no final database. Recorded in ``r19_balanced_htree``.
(13) Tree-stage trials on r17's placement, before the post-tree repair,
judged by core_clk insertion and skew; recorded in
``r20_macro_edge_buffers``.
(14) Setup on global-route parasitics after the stage's repair. The run
was stopped in its ``shift`` hold session. Recorded in
``r20_macro_edge_buffers``.
(15) Global route alone of a tree stage before its post-tree repair
(r20's, or for r20d a tree rebuilt with smaller leaf groups), timed
before any repair, hold as the worst of both corners; r20b to r20d left
out the pin access step. Recorded in ``r20_macro_edge_buffers``.
(16) Setup on global-route parasitics after the stage's repair; hold
after the routing stage's ``func25`` hold session, the worst of both
corners. Detailed routing held three markers from its iteration 19 and
was stopped in its iteration 53, so the run has no final database.
Recorded in ``r20_macro_edge_buffers``.
(17) Tree-stage trials on r22's placement that slow the fast leaf
drivers, to the end of the tree stage; the row gives trial l3's setup
after the tree's repair and its hold, on the tree's wire estimate.
Recorded in ``r22_routed_htree``.
(18) Setup on global-route parasitics after the stage's repair; hold
after the routing stage's ``func25`` hold session, the worst of both
corners; DRC is the router's marker count after its last finished
iteration. Built from an empty build folder; the run was stopped in
detailed routing, so it has no final database. Recorded in
``r22_routed_htree``.
(19) Detailed routing of r22's global route with the C library's memory
pools held to two; stopped in pin access. Recorded in
``r22_routed_htree``.
(20) Tree stage only, on the netlist of the RTL freeze; its port timing
was read by a script of the run's own, one corner at a time, and it was
stopped in its shift stage. Recorded in ``r24_repairs_forwarded_clock``.
(21) The tree stage's own figures after its repair, in a session with
both corners loaded; its hold miss is one that a single-corner session
does not read. Stopped in its global route. Recorded in
``r24_repairs_forwarded_clock``.
(22) The routing stage's figures after its last repair, and the markers
after the second iteration of detailed routing, which was 30 % into its
third when the session ended. Recorded in ``r24_repairs_forwarded_clock``.
(23) Synthesis and floorplan only, stopped in placement for the 32-word
FIFO. Recorded in ``r25_transmit_fifo``.
(24) The global route's figures after its repair; stopped as detailed
routing began. Recorded in ``r25_transmit_fifo``.
(25) The global route's figures after its repair and the hold sessions
of every mode (TNS before those sessions). Recorded in
``r26_frozen_outline``. Stopped in detailed routing's first
optimization iteration, after a first pass with 35,885 violations.
(26) Final database after the threshold-swap ECO, with the flow's own
extraction, in ``func25``; DRC is the router's marker count after its
32nd iteration. The stages up to the global route are r26's. No
sign-off has run on it. Recorded in ``r27_routed_head``.
(27) r26's figures again at every stage up to detailed routing, from an
empty build folder, after r27's build folder was lost. Final database
after the ECO of commit 3926849, with the flow's own extraction, in
``func25``. Its build folder was lost before sign-off. Recorded in
``r28_head_rebuilt``.
(28) Stages up to routing at 3926849, as r26 to r28, and the final stage
at 3a15838. Final database with the flow's own extraction, one corner a
session, in ``func25``; shift misses hold at SS (-14.6 ps). Sign-off ran
on it. Recorded in ``r29_head_signoff``.

2 Records
=========

.. toctree::

   r01_first_synthesis
   r02_first_placement
   r03_prefix_adders
   r04_placed_timing_met
   r05_first_clock_trees
   r06_first_routing
   r07_link_table_registers
   r08_first_routed_layout
   r09_mended_test_mux
   r10_closure_rebuild
   r12_core_clock_tree
   r12_clock_rebuild
   r14_shift_balance
   r16_hold_in_every_mode
   r17_core_clock_htree
   r19_balanced_htree
   r20_macro_edge_buffers
   r22_routed_htree
   r24_repairs_forwarded_clock
   r25_transmit_fifo
   r26_frozen_outline
   r27_routed_head
   r28_head_rebuilt
   r29_head_signoff
   switching_record
