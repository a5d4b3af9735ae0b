=========================
r12 Clock rebuild
=========================

This run rebuilt the tree, routing, final and GDS stages with ``make``
at commit 449b187, on r10's synthesis, floorplan and placement (their
keys are unchanged), at eight threads. Against r10 it carries the shift
hold repair in a session of its own after the scan clock chains
(de2175e), the chains' supplies joined before they are kept from the
resizer (837696e), design repair at global route with a 25 % slew margin
(c17aa31), and the core clock's lean trunk with the tree builder's wire
buffers every 60 um (449b187, chosen in ``r12_core_clock_tree``).
Sign-off ran at commit 1f6a424, whose constraints are those that built
the run.

1 Clock trees
=============

The core trunk is one buffer at the test mux, and the tree builder's root
buffer stands at the trunk's end. The scan clock balance:

::

   scan_clk mean arrival in shift, before
   domain registers    SS (ps)    FF (ps)
   core      20936      561.3      433.0
   rxe        1244      373.3      276.4
   rxw        1244      368.4      264.7
   tx          384      419.7      317.3
   cfg        2323      366.3      257.7

   scan_clk mean arrival in shift, after
   core      20936      561.4      433.0
   rxe        1244      585.8      405.6
   rxw        1244      599.6      405.7
   tx          384      586.2      418.1
   cfg        2323      607.7      403.6

The chains have 14, 15, 11 and 16 stages (r10: 15, 16, 12 and 17). The
shift hold repair, with the functional inputs left out, ended at
+4.3 ps on the tree's wire estimate. In func25 the tree stage read
-16.9 ps of setup (TNS -70 ps); func10 met setup with +55.7 ps.

The tree stage's ``func25`` setup included the gating check of the
release output gate, fed by ``rel_ready``. Its clock gate was the one
core leaf driver that the tree builder hung straight on an H-tree tap,
at depth 5 against 1,511 at depth 6, so its clock came 110 ps before the
latest core register's:

::

   clkbuf_4_2__f_clk_trunk_core/Y (BUFx16f_ASAP7_75t_SL)    1085.6
   u_rel_path.u_sched.u_out_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL)  1094.9
   library setup time                                       -79.8
   slack (VIOLATED)                                         -14.1

The flow now gives every leaf driver its root's full depth (commit
8e79a3a, after this run): on r10's placement (trial r13t) the check has
+18.0 ps at the tree stage, and core_clk skew at SS falls from 118.4 to
109.1 ps.

2 Routing
=========

Global routing left no overflow (24.47 % of the tracks, 1,139,756 um;
r10 24.51 %, 1,142,161 um). Before the stage's repair setup read
-116.0 ps (r10 -195.6 ps). Design repair with the 25 % slew margin found
805 slew and 2 capacitance violations and inserted 964 buffers in 514
nets (r10: 279 buffers in 161 nets). Setup repair then left -33.1 ps on
one endpoint, the gating check above, and hold repair +14.4 ps.

Detailed routing left 0 markers in 50.7 minutes at a peak of 45.6 GB:

::

   [INFO DRT-0267] cpu time = 06:10:06, elapsed time = 00:50:42, memory = 42626.10 (MB), peak = 45605.50 (MB)

3 ECO
=====

Extracted, the routed database read -23.1 ps of setup (TNS -100 ps) and
+4.8 ps of hold (r10 -73.0 ps and +25.5 ps). The ECO's 131 threshold
swaps met setup, but one hold endpoint at FF went over:

::

   final    func25  SS  setup  wns       7.1 ps  tns         0.0 ps
   final    func25  SS  hold   wns       6.0 ps  tns         0.0 ps
   final    func25  FF  hold   wns      -4.1 ps  tns        -4.1 ps

The swaps aim at setup alone and do not guard hold.

4 Sign-off
==========

``signoff run signoff/calendula_rly.toml -D build=build/r12`` ran in
func25, func10 and shift at SS, TT and FF, and the project checks ran
with ``make project-checks``. Before and after, against r10:

.. list-table::
   :header-rows: 1

   * - Item
     - r10
     - r12
   * - setup, every mode and corner
     - -4.9 ps at SS in func25, 1 endpoint
     - met
   * - hold, FF func25 and func10
     - -1.4 ps, 1 endpoint
     - -4.1 ps, 1 endpoint
   * - hold, shift
     - -31.3 ps at SS, 9 endpoints
     - -83.9 ps at SS, 198 endpoints
   * - slew at SS
     - 461 pins, worst 448 ps
     - 3 pins, worst 324.3 ps
   * - DRC beyond stock
     - 1 V1.S.2
     - 1 V1.S.2
   * - grid
     - 120 chain supply pins on no net
     - pass
   * - core_clk insertion, skew at SS
     - 436.8 ps, 124.3 ps
     - 378.6 ps, 125.7 ps
   * - SLVT share
     - 3.81 %
     - 3.43 %
   * - final utilization
     - 57.97 %
     - 57.98 %

Lock, size, structure, bench, design, equiv, coverage, mutants, gatesim,
rtl, crossings, placement, macros, lvs, grid, power, ir, parasitics and
corners pass; static IR drop is 2.00 % on VDD and 1.67 % on VSS. Clocks (clock slew 55.6 ps at TT),
routing (918,901 um, 0 markers), sdc, constrained, exceptions and goals
pass. The verdict:

::

   SIGNOFF FAIL calendula_rly (not signed off): 24 passed; failed: grid, slack; open: drc, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Grid failed only on its pending row, which r10's miss had left and which
nothing fails under now; the row is removed.

The shift hold misses by start and end, at SS (sign-off's endpoint
table):

::

   ring_in_addr -> D     16   worst -66.1 ps
   ring_in_cmd  -> D      2   worst -64.4 ps
   ring_in_data -> D     32   worst -83.9 ps
   ring_in_valid -> D     1   worst -70.5 ps
   rxe_ctrl -> D          8   worst -56.6 ps
   rxe_data -> D         64   worst -77.3 ps
   rxw_ctrl -> D          8   worst -76.4 ps
   rxw_data -> D         64   worst -75.5 ps
   scan_in -> SI          3   worst -57.9 ps

The port and ring inputs were left out of the shift hold repair with
every other functional input (de2175e). Their registers' domains are
delayed by the scan clock chains, while shift's port budgets count from
the mean arrival. The inputs budgeted against core_clk, also left out,
met shift hold (worst +9.5 ps at FF on ``addw_data``), so commit 1163b05
leaves out only those: on r12's chains the repair then covers 1,869
endpoints with 2,491 buffers (1,674 and 1,984 before), to +4.3 ps on the
tree's wire estimate (trial r13s). The three scan inputs were repaired
to +4.3 ps on that estimate and read -57.9 ps extracted; r10's read
-31.3 ps. Hold repair on the routed database with its extracted
parasitics is the fix that follows.

The func25 hold miss at FF (-4.1 ps, ``u_rw_egress_e.g_row[1].row_q[101]``
QN to ``g_row[0].row_q[97]`` SI) came from the ECO: extracted, hold read
+4.8 ps before the swaps, which aim at setup alone.

The core clock figures are discussed in ``r12_core_clock_tree``: the
lean trunk and wire buffers took 58 ps off insertion, but late-to-late
skew rose from 69.9 to 81.3 ps at SS. The latest and the earliest
sinks at SS are both release output registers, ``u_rel_path.rel_data[88]``
and ``rel_data[23]``; the earliest hang on the release output gate, the
leaf driver one level short (section 1). With leaf drivers at one depth
the tree stage read 109.1 ps of skew (trial r13t).

5 Constraint trial
==================

Before this run's sign-off, commit 9ff4c22 cut hold in shift from the
functional input ports to scan flop D inputs, which scan_en deselects.
Sign-off's ``constrained`` check failed it in CI's early run:

::

   FAIL  constrained  25 of 26 items passed, 520 s
           fail port_hold: 381 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): adde_bytes[0], adde_bytes[1], adde_bytes[2], adde_data[0], adde_data[10] and 376 more

The exception was taken out again (commit 1f6a424) before this run's
sign-off; a first sign-off run, started with it, was stopped. The
functional inputs' hold in shift has to be repaired in the flow.

6 Hold guard on the ECO (trial r12e)
====================================

Commit 1b4cc28 undoes each threshold swap on a path that the swaps bring
within the hold margin (2 ps), unless setup through the cell would then
fail. The final stage alone ran again with it on r12's routed database
(trial r12e):

::

   eco: 1 swaps undone for hold, 0 kept for setup
   final    func25  SS  setup  wns       7.1 ps  tns         0.0 ps
   final    func25  SS  hold   wns      24.4 ps  tns         0.0 ps
   final    func25  FF  hold   wns       4.8 ps  tns         0.0 ps

Sign-off's ``slack`` and ``electrical`` checks alone ran on it
(``signoff run ... -D build=build/r12e --only slack,electrical``). Setup
and hold are met in func25 and func10 at SS, TT and FF, and setup in
shift; shift hold misses as in r12 (-83.9 ps at SS on 198 endpoints),
and the same 3 slew pins stay over. The other checks and the GDS were not
run on r12e.

::

   OPEN  slack        60 of 63 items passed, 1373 s
   OPEN  electrical   16 of 19 items passed, 1371 s

7 Tree stage of the next run (r13)
==================================

The tree stage ran with ``make`` at commit 1b4cc28 on the same
placement (build folder r13; routing not yet run). The release output
gate got its leaf buffer (``clk_level_0``), the shift hold repair covered
1,876 endpoints with 2,503 buffers to +3.6 ps, and on the tree's wire
estimate:

::

   func25 SS  insertion 383.5 ps  skew 109.1 ps (61.2 late to late)
   func25     setup -16.9 ps (TNS -55.6 ps), hold +8.7 ps
   func10     setup +55.7 ps, hold +9.1 ps
