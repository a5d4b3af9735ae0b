=========================================================
r20 and r21 Core clock buffers at the release row's edges
=========================================================

Run r19 (its record) built the H-tree with balanced shares and met both
clock limits on the tree stage's estimate, but its global route took one
level 4 net 120 um round the release row. Six level 4 nodes fall on the
SRAMs of the row, and the legalizer put their buffers in the nearest
channel, which for one share lay two SRAMs east of its clusters. These
runs keep the tree and change where the buffers of such a node stand
(commit 030a9ce), then how much of M6 and M7 the global route holds back
(commit 0b1bf0f). Both runs were built with ``make final`` at eight
threads; r20 on copies of r17's synthesis, floorplan and placement (the
stage keys matched, as in r19), r21 on copies of r20's stages up to the
tree stage (keys matched).

1 Change
========

The macros with their 2 um halo, merged where they touch, give one box
for each pair of the release row. A buffer whose node falls in a box
stands just outside it, at the edge (west, east, south or north of the
node) that makes the shortest way from the node through the edge to the
centre of that buffer's share of loads. A share whose clusters lie in
the channel west of a pair is then driven from that channel, and the
wire over the SRAMs is the H wire above it, on the spacing rule.

Moved this way, a buffer's input wire is longer and its output wire
shorter. The level trimming measured each branch at the inputs of the
next level, so such a branch would come out latest at its own level,
and every other branch would get dummy loads for a delay that the moved
buffer's short output wire gives back one level down. Each branch of the H-tree is now measured at the cluster
inputs below it (a cluster at its leaf driver inputs, as before).

The level 4 nets of r19 that crossed a pair east to west now start in
the channel of their clusters. One share, ``clk_htree_4_96``, still has
one of its four clusters across the SRAM at x = 270 to 287 um (17 um of
SRAM; in r19 the same buffer crossed it the other way for three).

2 Trials at the tree stage
==========================

Built on r17's placement up to the post-tree repair at four threads and
read by the clock-tree check on the placement estimate with clock wires
on M6 (SS, ``func25`` with the derates; in parentheses the tree's own
figures without them):

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest leaf input (ps)
     - Insertion (ps)
     - Skew (ps)
     - FF insertion, skew (ps)
     - Dummy loads
   * - r19 (trial 1 of its record)
     - 315.6
     - 347.1 (330.6)
     - 78.4 (18.5)
     - 252.0, 57.0
     - 2,112
   * - x1 (r20t): buffers at the macro edges, trimming at the cluster inputs
     - 314.6
     - 345.8 (329.3)
     - 77.9 (18.2)
     - 250.9, 56.1
     - 1,892
   * - x2 (r20t): as x1, one root buffer to each grandchild
     - 317.1
     - 348.5 (331.9)
     - 78.6 (18.5)
     - 256.6, 62.7
     - 2,256

Trial x1 is the flow of commit 030a9ce. In ``func10`` it reads 344.1
and 77.0 ps. Trial x2 keeps each quadrant under one root buffer, which
would part fewer setup paths at the trunk's end, but costs 2.7 ps of
insertion and 6.6 ps of skew at FF, and did not go into the flow.

3 Run r20
=========

The tree stage repeated trial x1 line for line (same dummy loads at each
level and pass). After the tree's repair, setup read -34.5 ps (TNS
-475.7 ps; r19 -33.0 ps and -364.5 ps), with 6,874 hold buffers (r19
7,203); shift hold after its repair +5.1 ps with 119 buffers.

Its global route took 31 min 1 s and 198 extra iterations (r19 23 min
23 s and 100), and dropped the spacing rule of four H nets on the way:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_htree_0_3_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_htree_2_21_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_htree_2_16_net
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_htree_2_18_net
   [INFO GRT-0303] Global routing runtime = 00:31:01

No core clock net left its box by more than 20 um. Setup read -368.8
ps before repair and -23.8 ps after it (TNS -213.3 ps; r19 -21.4 and
-225.3 ps). Its ``func25`` hold session inserted 5,549 buffers (r19
5,617). The run was stopped in its ``shift`` hold session, once the
trials of section 4 showed the cause below.

4 Global route trials on r20's tree stage
=========================================

Each trial took r20's tree stage before the post-tree repair (trial x1),
ran the routing stage's global route alone at four or six threads and
read the clock-tree measure on its parasitics before any repair
(insertion as the latest late arrival, skew as that less the earliest
early arrival, SS ``func25`` with the derates):

.. list-table::
   :header-rows: 1

   * - Trial
     - Extra iterations
     - Spacing rules dropped
     - Root and level 2 wire off M6 and M7 (um)
     - Insertion, skew (ps)
   * - g1 (r20a): the routing settings of commit 030a9ce
     - 198
     - 4
     - 145 on M5
     - 362.6, 90.3
   * - g2 (r20b): M6 and M7 hold back nothing, no pin access step
     - 55
     - 1
     - 0
     - 356.1, 83.8
   * - g3 (r20c): no spacing rule on any clock net, no pin access step
     - 4
     - none to drop
     - 83 on M4, 123 on M5
     - 379.9, 105.5

In g1 the latest register came through ``clk_htree_0_3`` and
``clk_htree_2_16``, two of the four nets whose rules were dropped. Against
the tree stage's estimate, the root net from ``clk_htree_0_3`` to
``clk_htree_2_16`` took 9.3 ps more at SS (late) and the level 2 net
below it 5.8 ps more; the buffers differed by under 1.5 ps. Both nets
have the estimate's capacitance within 0.4 fF, so the length is the
same, but their vertical runs went on M5 (52 and 36 um), whose
resistance is 1.5 times M7's. In these trials the clock layer range (M6 to M7) held except on nets
that the router rerouted to clear overflow; the level 4 nets had 80 um
on M4 and 252 um on M5 out of about 5,800 um.

Over the release row M6 is the only east-west layer, and it carries
the buses that cross the SRAMs: r19's global route put one to eight M6
wires in each 0.57 um routing cell across the pair at x = 200 um, which
has eight tracks after the 10 % held back. With nothing held back on M6
and M7 (g2), overflow cleared in 55 iterations, only one rule was
dropped, and every root and level 2 net stayed on M6 and M7. Taking the
spacing rule off every clock net (g3) cleared overflow at once but let
the router take a root net onto M4 and M5 entirely, and read worse.
A fourth trial (g4, settings of g1) rerouted the 18 tree nets with
guides below M6 incrementally after the global route, with congestion
allowed; the same 18 nets kept the same lower-layer guides, so rerouting
after the fact does not serve. Commit 0b1bf0f takes g2's layer setting
into the flow. g2 and g3 left
out the pin access step that the flow runs before global routing, so
their routes differ from the flow's in that too.

A fifth trial (g5, r20d in the run table) rebuilt the tree stage with leaf groups of at most
16 registers within 20 um instead of 30 within 30 um (2,593 leaf drivers
against 1,561, 563 clusters against 462). At the tree stage it read
347.0 and 77.9 ps (x1 345.8 and 77.9 ps); on a global route with g2's
settings 355.1 and 81.0 ps (g2 356.1 and 83.8 ps). Along g2's latest
path the leaf net from a gate copy to its 23 registers took 13.2 ps on
the global route against 3.5 ps on the tree stage's estimate, the
largest gap of any stage on that path (the wires between tree buffers
took 0.9 to 2.4 ps more each). Smaller leaf groups shorten those nets
but add loads above them; g5 did not go into the flow.

5 Run r21
=========

Run r21 repeats r20 from its tree stage (same database, so the same
tree-stage figures) with nothing held back on M6 and M7 in global
routing (commit 0b1bf0f).

.. list-table::
   :header-rows: 1

   * - Figure (SS, ``func25``)
     - r19
     - r20
     - r21
   * - global route: run time, extra iterations
     - 23 min, 100
     - 31 min, 198
     - 7 min 18 s, 52
   * - spacing rules dropped
     - 2
     - 4
     - 1 (``clk_htree_0_3_net``)
   * - core clock nets out of their box by over 20 um
     - 1
     - 0
     - 0
   * - global route: wire length (um)
     - 1,163,672
     - 1,160,989
     - 1,150,248
   * - setup WNS before repair (ps)
     - -376.6
     - -368.8
     - -101.3
   * - setup WNS, TNS after repair (ps)
     - -21.4, -225.3
     - -23.8, -213.3
     - -5.6, -22.3
   * - clock-tree measure after repair: insertion, skew (ps)
     - 470.3, 197.9
     - 357.1, 85.1
     - 356.9, 84.2
   * - hold buffers of the ``func25``, ``shift``, ``func10`` sessions
     - 5,617, 660, 35
     - 5,549, stopped
     - 5,537, 628, 22
   * - hold, setup after the ``func25`` session (ps)
     - +13.0, -22.6
     - not read
     - +14.0, -9.0

The clock-tree measure on the global route is the latest late and the
earliest early arrival at the core registers' clock pins, read by a
script of the run's own on the routing stage's database (not the
clock-tree check, which reads the final SPEF). With the tree stage's
6,874 and 119 buffers, r21 carries 13,180 hold buffers into detailed
routing (r19 13,627, r16 12,134).

Detailed routing started on that global route at 18:38 with every hold
buffer in place. Its markers after each iteration were 33,948, 6,400,
4,654, 1,627, 1,387, 1,309, 1,189, 1,129, 1,072, 907, 456, 332, 35, 11, 9
and 8, and 3 (metal spacing on M3) from iteration 19 on (r19: 32,621,
5,627, 4,142 and 1,207 in iterations 0 to 3). Its peak memory at eight
threads came in iteration 2:

::

   [INFO DRT-0267] cpu time = 01:18:16, elapsed time = 00:10:32, memory = 44578.28 (MB), peak = 46941.71 (MB)

That is 46,942 MB, against 46,337 MB in r19 and 46,047 MB in r16, on a
machine of 48,327 MB.

From iteration 19 on each iteration took about a minute and left the
same three markers, until iteration 53 (the router's own numbering,
which skips six iterations between 22 and 48) stopped printing at 80 % of its
regions (20:48), with five of its eight threads busy. The run was
stopped at 21:20, 162 minutes into detailed routing, so that the session
could land: no routed database, extraction, final stage or sign-off
exists for r21, and its figures end at the global route.

6 Open
======

- Core clock insertion and skew: 345.8 and 77.9 ps at SS in ``func25``
  on the tree stage's estimate, 356.9 and 84.2 ps on r21's global route,
  against 350 and 80 ps. On g2's latest path a gate
  copy's leaf net took 3.8 times the estimate's delay (section 4), so
  the margins on the estimate are not margins on the route. The tree has to reach
  about 339 and 71 ps on the estimate, or the estimate has to see the
  leaf nets' real layers, before another routed run.
- Detailed routing's peak memory: 46,942 MB at eight threads, over the
  40 GB aim, with 13,180 hold buffers (r16 12,134). Their cause in this
  tree was not traced.
- Three M3 spacing markers stood from iteration 19 on; the detailed
  router did not clear them in 34 more iterations, and the run was
  stopped in the 53rd.
- Duty cycle: not measured on this tree. r16's figures and the three attempts of
  record r17 stand.
