============================================
r29 The head routed again, and its sign-off
============================================

Run r28's build folder was lost with its machine, so run r29 rebuilds
the head from an empty build folder with ``make gds`` at eight threads,
from a clean clone at commit 3926849, whose stage inputs up to the
routing stage equal those of r26 to r28. Before the final stage ran, the
clone was brought to commit 3a15838, whose ECO also swaps for setup on
the extracted parasitics. The sign-off command and the project's own
checks then ran on the result. Figures are at SS in ``func25`` unless
another mode or corner is named.

1 Stages
========

Every figure up to detailed routing repeated r26's and r28's: 98,585
cells after synthesis, +5.7 ps after placement, -49.41 ps after the tree,
1,179,396 um of global route with no overflow, -13.36 ps after its repair,
hold sessions at +7.8, +4.5 and +15.0 ps, and -7.78 ps after the routing
stage's setup repair. Detailed routing repeated r27's 35,885 and 5,348
markers after its first two passes and reached none at its 25th
iteration, with no antenna violation, 965,177 um of wire and 1,304,458
vias. With nothing of size beside it the machine ran faster than in r28:

================================  ==============  ==============
Step                              r28             r29
================================  ==============  ==============
synthesis to the hold sessions    2 h 40 min      1 h 39 min
pin access                        20.0 min        10.6 min
iteration 0                       46.0 min        24.8 min
iteration 1                       56.4 min        26.5 min
detailed routing in all           3 h 34 min      1 h 54 min
final stage and GDS               20 min          11 min
================================  ==============  ==============

The landing checks (``.ci/run`` on a clean clone of 3a15838) ran beside
the global route and passed.

2 Final stage
=============

On the ECO's own SPEF the ECO read -53.14 ps of setup and -3.69 ps of
hold, as in r28, and repair_timing's threshold swaps again stopped at
-8.24 ps. The new swaps on the SPEF itself found no faster flavour on the
worst paths of the eight endpoints left, all enable pins of the clock
gates ``u_rel_path.u_sched.g_skid[1].u_gate``:

::

   eco: 0 swaps to faster flavours for setup, 0 tried and undone; 8 endpoints left under 3 ps
   eco: setup u_rel_path.u_sched.g_skid[1].u_gate.u_icg_3/ENA -8.2 ps

With one corner loaded, as sign-off times, these gates read +19.5 ps, so
the miss is one of the two-corner session only. The one-corner reports
of the final stage (``make report STAGE=final``) read:

=======  ======  ==========  ==========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  ==========
func25   SS      +5.0        +20.8
func25   FF      +199.5      +0.5
func10   SS      +38.8       +20.8
func10   FF      +312.5      +0.5
shift    SS      +247.5      -14.6
shift    FF      +312.5      +3.0
=======  ======  ==========  ==========

3 Sign-off
==========

``signoff run signoff/calendula_rly.toml -j 10 --record`` ran from the
clone, so the lock was not compared (N/A), from 19:08.

Its results:

=============  ======  ===========================================================
Check          Result  Figure or first miss
=============  ======  ===========================================================
design         pass    14 of 14 items
bench          pass    21 of 21 items
coverage       pass    7 of 7 items
mutants        pass    2 of 2 items
size           pass    2 of 2 items
structure      pass    7 of 7 items
equiv          pass    6 of 6 items
rtl            pass    7 of 7 items
gatesim        pass    24 of 24 items
crossings      pass    13 of 13 items
placement      pass    4 of 4 items
macros         pass    15 of 15 items
grid           pass    7 of 7 items
drc            pass    3 of 3 items
lvs            pass    7 of 7 items
parasitics     pass    3 of 3 items
corners        pass    14 of 14 items
power          pass    8 of 8 items
clocks         pass    39 of 39 items
sdc            pass    38 of 38 items
constrained    pass    26 of 26 items
exceptions     pass    3 of 3 items
routing        pass    6 of 6 items, 965,178 um of wire
goals          pass    2 of 2 items
slack          fail    hold in shift, -12.6 ps at SS and -6.5 ps at TT
electrical     fail    slew, 52 pins over 320 ps at SS (522.2 ps worst)
ir             fail    VDD 3.06 % against 3 %
=============  ======  ===========================================================

::

   SIGNOFF FAIL calendula_rly (not signed off): 24 passed; failed: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run took 82 minutes. The 37 figures it recorded, among them 151.9 mW
in the workload at TT, replace r16's in ``runs/signoff.csv``. It read
the pending list of 3a15838, which still held the port budget rows, so
it failed on them too (nothing under them), and it was not run again
with the three new rows.

Its worst slack by mode and corner (ps):

=======  ================  ================  ================
Mode     SS setup/hold     TT setup/hold     FF setup/hold
=======  ================  ================  ================
func25   +5.0 / +20.8      +145.5 / +10.8    +199.5 / +0.5
func10   +38.8 / +20.8     +222.2 / +10.8    +312.5 / +0.5
shift    +247.5 / -12.6    +291.1 / -6.5     +312.5 / +0.5
=======  ================  ================  ================

Both port budget rows of ``signoff/pending`` had nothing under them, so
the release, add and time-of-day ports meet their budgets against
``core_clk_out`` at its pin in ``func25`` and ``func10`` at every corner,
and the rows were removed. Two misses are new:

- Hold in ``shift`` at SS, -12.6 ps on 18 endpoints, and at TT, -6.5 ps
  on 10, from the receive data inputs to ``u_rx_front_e.cur_data``. In
  shift the ports count from ``scan_clk`` at the mean arrival of the
  port registers, and the receive registers' shift clock, through the
  scan delay chain, arrives about 97 ps after that mean at SS. The repair
  at global route read +4.5 ps with 20 ps of extra margin on these
  registers, and the final ECO repairs hold in ``func25`` only.
- Slew at 52 scan enable pins of the release queues, up to 522.2 ps
  against 320 ps at SS. Three BUFx2 drivers at their fastest flavour
  drive them, one with 30 loads over a box of 123 x 66 um.

Both need new cells or wires on the routed database, which the ECO does
not yet make.

4 Project checks
================

``make project-checks`` ran beside sign-off on the same build folder.

=======================  ======  =========================================
Check                    Result  Figure
=======================  ======  =========================================
utilization-floorplan    pass    53.12 % at start, 50.11 % as built
utilization-final        pass    59.72 % as built
slvt-share               pass    6.25 % of 124,299 cells
clock-tree               fail    insertion 350.2 ps, skew 92.4 ps at SS (FF 263.5 and 72.6 ps)
latency                  pass    14 cycles
switch                   pass    shortest phase 427 ps, 40 switches
hold-offset              pass    first loss 177 frames in without idle words
hold-offers              pass    no transit frame lost or changed
hold-ring                pass    0 of 8,497 frames lost or changed
switch-netlist           fail    switch output 423 ps, core_clk_out 405 ps, tree 400 ps at SS
reset-x                  pass    no control output unknown after the resets
scan                     pass    16 chains, 26,457 scan flops
=======================  ======  =========================================

The routed H-tree misses the insertion limit by 0.2 ps in ``func25``
(348.9 ps in ``func10``) and the skew limit by 12.4 ps. Without the
derates it reads 333.5 ps and 33.7 ps.

5 Not done
==========

Release 1.1 is not made, since sign-off fails on hold in ``shift``,
slew and static drop. The hand-off views and the forwarded clock table
were not written for r29.

The hold swaps of the ECO were tried again on r29's tree-stage database
with placement parasitics and a 20 ps margin: 172 swaps and 5 undone in
11 s, but the worst hold slack fell from +0.10 to -2.18 ps. The guard
reads hold only at the swapped cell's own pins, so a swap that changes
the load on a driving net can shorten another path through that net.
This was not traced further.
