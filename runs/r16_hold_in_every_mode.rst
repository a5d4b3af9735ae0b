=================================
r16 Hold repair in every mode
=================================

This run built every stage with ``make gds`` at commit 7022f40, from a
clean checkout and an empty build folder, at eight threads. Its
synthesis, floorplan, placement and tree repeat r10's and r14's figures
(placement +8.24 ps, tree stage -16.87 ps setup and +10.00 ps hold,
shift hold +5.1 ps after the shift repair), so the stages before routing
are r14's. Against r14 the routing stage repairs hold on the global route
in every mode (7a35412, 7022f40) and keeps the router's V1 off the cuts
of the clock gates' CLK pins (7a35412). Sign-off ran in full on it at
7022f40, and once more with the release bars at c2525e1, which
changes only the open items and the sign-off record (section 4).

Run r15 built the routing, final and GDS stages at the same commit on
copies of r14's earlier stages, with the same figures as r16 up to the
final stage. Its sign-off was cut off when the machine stopped, and its
build folder was lost with the machine.

1 Hold repair on the global route in every mode
================================================

r14's hold misses were of two kinds (section 4 of its record): paths in
shift from input ports and ``scan_in`` to their first registers, -14.9 ps
at SS, and the write data of two release buffers at FF in ``func25`` and
``func10``, -1.3 ps. Both were left by repairs that the routing stage
made on a wire estimate or in ``func25`` alone, and both needed hold
buffers once extracted. r14's trial of hold buffers on the routed
database (r14h) did not fit the machine's memory, so the buffers now go
in before detailed routing.

The routing stage ends at the global route, after design and setup
repair. Hold is then repaired in ``func25``, ``shift`` and ``func10``,
each in a session of its own that reads the global route, loads that
mode's constraints, repairs with the router idle, legalizes, and routes
again only the nets that changed. A first attempt repaired ``func25``
inside the global routing session, where the router rerouted after every
buffer, and its first pass had not ended after ten minutes. On r14's
global route the incremental route gave +12.7 ps of hold and -3.1 ps of
setup, where a new global route of the whole block gave +7.6 ps and
-18.6 ps.

The repair adds hold uncertainty where r14 lost margin to extraction:
15 ps more on the twelve macros' clock pins in every mode, and in shift
20 ps more on the 661 registers that capture an input port. Those were
sign-off's only shift misses, while paths launched by registers kept
+25.2 ps at SS. A flat 20 ps on every shift endpoint took 7,627 buffers
in a trial on r14's global route, against 1,126 for the targeted margin.

The three sessions of r16:

.. list-table::
   :header-rows: 1

   * - Mode
     - Margin (ps)
     - Hold before (ps)
     - Buffers
     - Nets rerouted
     - Hold after (ps)
     - Setup after (ps)
   * - func25
     - 15
     - -16.6
     - 4,915
     - 15,218
     - +14.3
     - -2.4
   * - shift
     - 5
     - -26.6
     - 856
     - 3,420
     - +4.7
     - +244.6
   * - func10
     - 15
     - +14.3
     - 14
     - 108
     - +15.0
     - +44.6

Hold before and after includes the extra uncertainty. ``func25`` reads
-16.6 ps before its repair because the macros' clock pins now ask 23 ps
of hold uncertainty, not 8 ps.

2 V1 guards at the clock gates' CLK pins
========================================

r14 left two ``V1.S.2`` markers in sign-off's sampled windows. A
diagnostic run of the deck's V1 rules on r14's whole GDS found five, all
of them the router's V1 within 23 nm corner to corner of the V1 drawn
in an ICGx8DC clock gate's ``CLK`` pin. The router's LEF has no V1
corner rule. While the block is routed, each of those cuts now has a
V1 obstruction 23 nm around it (7,704 guards on 1,284 gates), and the
guards are removed before the routed database is written.

3 Detailed routing and ECO
==========================

With the other modes' hold buffers in place, ``func25`` setup read
-2.44 ps on the global route before detailed routing. One threshold swap
took it to -0.69 ps on one clock gate enable, with no net changed, and
hold stayed at +15.0 ps.

Detailed routing left 0 markers in 95.3 minutes at a peak of 46.0 GB,
against 46.7 minutes and 45.2 GB in r14:

::

   [INFO DRT-0267] cpu time = 08:52:44, elapsed time = 01:35:19, memory = 42671.31 (MB), peak = 46046.73 (MB)
   route: 0 DRC violations, 0 antenna nets

The markers after each iteration were 30,764, 5,407, 4,074, 1,324,
1,162 and 937 in iterations 0 to 5, fell below 100 in iteration 12,
held at one M3 spacing marker from iteration 19 to 28, and reached 0 in
iteration 29. The 12,134 hold buffers (r14 10,804) are the main
difference from r14's route, and the router's first iterations took
twice as long. The machine's 47 GB leave about 1 GB beside this peak, so
nothing else may run during detailed routing.

Extracted, the routed database read -42.2 ps of setup (TNS -328.5 ps on
47 endpoints) and +5.2 ps of hold at FF. The ECO's 173 threshold swaps
for setup and 6 for slew left:

::

   eco: 6 threshold swaps for slew; 2 pins left over 304.0 ps
   eco: slew _105392_/A 305.62 ps (driver _105391_ at its fastest flavour)
   eco: slew _124490_/A 305.61 ps (still over)
   eco: 0 swaps undone for hold, 0 kept for setup
   final    func25  SS  setup  wns       6.8 ps  tns         0.0 ps
   final    func25  SS  hold   wns      23.7 ps  tns         0.0 ps
   final    func25  FF  hold   wns       5.7 ps  tns         0.0 ps

The two slew pins are 1.6 ps over the ECO's 5 % aim and 14.4 ps inside
the 320 ps limit.

4 Sign-off
==========

``signoff run signoff/calendula_rly.toml --record`` ran in full at
7022f40, with the project checks beside it (``make project-checks``).
Its verdict was SIGNOFF FAIL, with 26 checks passed and three failed:
``drc``, ``slack`` and ``record``. Each failed only on its open-items
row, under which nothing failed any more:

::

   fail pending/rule/V1.S.2: nothing fails under the pending row calendula_rly:drc:rule/V1.S.2: remove the row
   fail pending/hold/*: nothing fails under the pending row calendula_rly:slack:hold/*: remove the row
   fail pending/*: nothing fails under the pending row calendula_rly:record: remove the row
   SIGNOFF FAIL calendula_rly (not signed off): 26 passed; failed: drc, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slack of each mode and corner, from sign-off's timing with
the extracted parasitics and 5 % OCV, is given below.

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func25  SS      +5.8        +23.7
func25  TT      +124.1      +13.3
func25  FF      +183.8      +5.7
func10  SS      +58.3       +23.7
func10  TT      +240.6      +13.3
func10  FF      +312.3      +5.7
shift   SS      +246.9      +10.7
shift   TT      +290.8      +11.6
shift   FF      +312.3      +5.7
======  ======  ==========  ==========

The worst setup path ends at the enable of a release scheduler clock
gate (``u_rel_path.u_sched.g_skid[0].u_gate.u_icg/ENA``), and the worst
hold path at FF at the scan input of a release queue register. Slew is
within the limit at every corner (worst 305.6 ps at SS against 320 ps),
clock slew at the registers is 46.2 ps at TT (limit 60 ps), static IR
drop is 2.02 % on VDD (14.1 mV) and 1.70 % on VSS (11.9 mV), and the
block draws 133.2 mW in the workload at TT. The deck ran on 128 of the
die's 640 windows and found no marker in a rule that stock blocks keep.

The project checks:

::

   PASS  utilization-floorplan  start utilization 52.76 % (target 53 % +/- 0.38), as built 49.79 % in floorplan.odb
   PASS  utilization-final      start utilization 52.76 % (target 53 % +/- 0.38), as built 57.99 % in final.odb
   PASS  slvt-share             3.43 % of 116836 cells are SLVT (limit 32 %) in final.odb
   FAIL  clock-tree             func10 FF sinks 20948 (RAM 12)  insertion  277.6 ps (limit 350.0)  skew  97.7 ps (limit 80.0,  67.1 late to late)
   PASS  latency                transit latency 14 cycles, held compensation word 14 (limit 15)
   PASS  switch                 switching simulation: 40 switches, shortest core_clk phase 427 ps
   FAIL  switch-netlist         SS: switch phase 424 ps under 427; SS: test_mux phase 424 ps under 427; ...
   PASS  reset-x                no control output unknown after the resets (40 samples, given netlist, 10 flops settled)
   PASS  scan                   16 chains shift, 26121 scan flops in all

The clock-tree check gives core_clk insertion 383.5 ps and skew
120.6 ps at SS in ``func25`` (382.0 ps and 119.7 ps in ``func10``), as
in r14, since the tree is r14's. Both misses stay open with their causes
(section 6).

Commit c2525e1 removes the three rows and commits the figures of
``--record`` to the sign-off record. It changes no input of any stage,
so r16's build folder stands for it. The run with the release bars,
``signoff run signoff/calendula_rly.toml --release``, then ran on that
build at c2525e1:

::

   PASS  slack        63 of 63 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS calendula_rly: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the first run, which the record check compares
with the sign-off record. ``make handoff`` then built the 14 views from
r16's final database at c2525e1, and its own check found every one
present and not empty. The clock-tree and switch-netlist project checks
still fail, so the block is not signed off.

5 Against r14
=============

r16's figures against r14's, from sign-off and the project checks, are
listed below.

==================================  ==================  ==================
Figure                              r14                 r16
==================================  ==================  ==================
setup, worst (SS ``func25``)        +23.1 ps            +5.8 ps
hold in ``func25``, ``func10``, FF  -1.3 ps on 4        +5.7 ps
hold in ``shift``, SS               -14.9 ps on 11      +10.7 ps
hold in ``shift``, FF               -7.7 ps on 37       +5.7 ps
slew, worst at SS                   304 ps or less      305.6 ps
``V1.S.2`` markers                  2                   0
hold buffers                        10,804              12,134
cells, fill excluded                115,506             116,836
wire length                         915,607 um          919,217 um
detailed routing                    46.7 min, 45.2 GB   95.3 min, 46.0 GB
static IR drop, VDD and VSS         2.00 %, 1.67 %      2.02 %, 1.70 %
core_clk insertion and skew, SS     383.5 ps, 119.4 ps  383.5 ps, 120.6 ps
==================================  ==================  ==================

6 Open
======

Two project checks still fail, and both are listed with their figures
and causes in the open items. The core_clk insertion and skew have been
missed by three recorded attempts (record r12, core clock insertion and
skew). The switching check on the routed clock path finds 424 ps at the
switch output at SS against 427 ps. The source phases are 427 ps each,
so only a clock path whose rise and fall delays are equal could meet it
in both phases, and the specification's figure needs an allowance for
the distortion of the cells.

Runs r15 and r16 gave the same figures at every stage that both ran,
from the global route to the ECO, though r15's detailed routing took
80.7 minutes against r16's 95.3. The setup margin after the ECO (+6.8 ps on the flow's own
extraction) is smaller than r14's (+24.6 ps), since the func25 hold
buffers sit on some setup paths.
