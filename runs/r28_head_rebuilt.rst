==========================================
r28 The head rebuilt, and the final ECO
==========================================

Run r27's build folder, with its routed database, was lost with the
machine that held it, so no routed layout of the head was left. Run r28
rebuilds it from an empty build folder with ``make gds`` at eight
threads, from a clean clone at commit b029bbc, whose stage inputs up to
the routing stage equal those of r26 and r27 (commits 3f46f19 and
fe9cbc5). Beside it, the final stage was changed so that its ECO reads
the parasitics of every net and repairs hold. Every figure below is at
SS in ``func25`` unless another mode or corner is named.

1 Stages up to detailed routing
===============================

Each figure of r26's record up to detailed routing that r28's logs give
came out the same (the clock-tree check of the tree stage was not run):

==========================================  ====================
Figure                                      r28 (as r26)
==========================================  ====================
synthesis                                   98,585 cells, 27,959.7 um2
start utilization on the frozen outline     53.12 %
placement, setup                            +5.74 ps
tree stage, hold buffers                    9,046
tree stage, setup                           -49.41 ps (TNS -1.30 ns)
shift hold after its repair                 +5.0 ps
global route, wire                          1,179,396 um, no overflow
global route, setup before repair           -212.03 ps
global route repair                         985 buffers on 500 nets
global route, setup after repair            -13.36 ps
hold sessions: func25, shift, func10        +7.8, +4.5, +15.0 ps
==========================================  ====================

The stages ran from 23:45 to 02:25, about 2 h 40 min, with the landing
checks (``.ci/run`` on a clean clone) beside them from 00:00 to 01:30.
Global routing and its repair alone took 81 minutes.

2 The final stage's ECO
=======================

Run r27's ECO read the routing stage's SPEF, in which OpenSTA found no
pins of the 652 clock leaf nets that bear their driving instance's name
(``clk_leaf_core_546`` and others), and it repaired only setup and slew.
The final stage now:

- renames the nets apart from the instances before the ECO
  (``flow/lib/net_names.tcl``), as it renamed them before only for the
  netlist,
- extracts the ECO's parasitics in a session of its own
  (``flow/lib/final_parasitics.tcl``), from the routed database under the
  same names, since extraction drops the router's patches from the
  database in memory,
- stops when the final log holds a SPEF reader warning (STA-16xx). On a
  small netlist with an unknown pin, net and instance in its SPEF the
  reader gave STA-1648, STA-1650 and STA-1656, and the stage's test
  failed,
- after the setup and slew swaps, gives each endpoint under 2 ps of hold
  slower threshold flavours along its data path (``flow/lib/swaps.tcl``).
  A swap stands only where the endpoint gains, setup at every signal pin
  of the cell keeps 2 ps, its inputs keep their hold, and no slew limit
  is broken. Clock pins are never swapped. A swap keeps the footprint and
  every wire.

The reports' names of flattened instances carry plain brackets, and the
database escapes them (``u_cfg_regs.g_snapshot\[20\]...``). The ECO's
lookup of a reported pin in the database missed every such pin, which
r27's slew swaps counted as not found; it now asks the timer.

The hold repair was tried on r28's tree stage database, with placement
parasitics and its margin raised to 20 ps so that it had work: 282 swaps
on 269 cells and 143 tried and undone in 59 s, none undone for slew. On
a small netlist it took a 9.6 ps hold miss to +2.7 ps with three swaps
and left the clock buffers alone, and with a tight period it left a
setup path at the guard. The trial is no figure for the routed layout.

3 Detailed routing
==================

Detailed routing started at 02:25 on the global route with the hold
sessions, at eight threads, with nothing else running. It repeated r27's
marker counts, so it follows r27's course:

=============================  ==========  ============  ============
Step                           Markers     Elapsed       Peak (GB)
=============================  ==========  ============  ============
pin access                     -           20.0 min      4.6
iteration 0                    35,885      46.0 min      44.8
iteration 1                    5,348       56.4 min      47.4
=============================  ==========  ============  ============

::

   [INFO DRT-0199]   Number of violations = 5348.
   [INFO DRT-0267] cpu time = 07:06:58, elapsed time = 00:56:22, memory = 45411.23 (MB), peak = 47413.48 (MB)

Iteration 2 left 4,012 markers and iteration 5 left 192. Detailed
routing ended at 06:30 with no marker and no antenna violation, after
3 h 34 min of routing at a peak of 47.6 GB. ``make gds`` then ran the
final stage and streamed the GDS (rc 0 at 06:50).

4 Final stage
=============

The ECO's own SPEF gave no reader warning, so every net's pins were
found, the clock leaf nets included. On it the ECO read -53.14 ps of
setup and -3.69 ps of hold. Its threshold swaps for setup again left
-8.24 ps (TNS -42.3 ps), as in r27. Six swaps for slew left 65 pins over
the 304 ps aim, and five swaps to slower flavours raised FF hold to
-0.63 ps. The final stage's own extraction then reads:

::

   final    func25  SS  setup  wns      -8.2 ps
   final    func25  SS  hold   wns      20.8 ps
   final    func25  FF  hold   wns      -0.6 ps

Six endpoints stayed under the 2 ps hold margin: ``spare_data[48]`` to
``spare_data[50]`` (-0.6 ps at worst), ``entry[0][11]`` and
``port_open`` in ``u_egress_merge_e``, and one ``row_q`` scan input in
``u_rx_front_e``. The first five capture the east add port. In these
sessions both corners are loaded, so the add ports count from the core
clock's port driver with 15 ps of margin for the corner mix
(constraints, ``ports.sdc``), not from ``core_clk_out``.

5 Not done
==========

The build folder was lost with its machine after the working session,
so sign-off and the project's own checks did not run on r28's layout,
and its setup paths were not traced. A rebuild from an empty build
folder took about seven hours to GDS with the landing checks beside it
(2 h 40 min to the global route with its hold sessions, then about 4 h
of detailed routing).
