==============================================
r22 Core clock H-tree in detailed routing
==============================================

Run r21 (record r20) left the H-tree with balanced shares and buffers at
the release row's edges unrouted: its detailed routing held three M3
spacing markers from its 19th iteration and stalled in its 53rd. Run r22
is the flow of commit 3f5985a, which stops the router's iterations at the
32nd and then reroutes the nets named at the markers left, in up to two
rounds (``flow/lib/route_detail.tcl``, section "Markers left by the
router"). It was built with one ``make signoff`` at eight threads from a
clean checkout and an empty build folder, on a machine that had been
replaced, so every stage was built anew.

1 Stages up to the global route
===============================

Every stage up to detailed routing repeated r21 line for line: the tree
stage's dummy loads at each level and pass, 6,874 hold buffers and setup
-34.5 ps (TNS -475.7 ps) after the tree's repair, shift hold +5.1 ps, the
global route's 1,150,248 um with the spacing rule dropped on the same
net (``clk_htree_0_3_net``), setup -101.3 ps before the route's repair
and -5.6 ps after it (TNS -22.3 ps), and the hold sessions' 5,537, 628
and 22 buffers and +14.0 ps (``func25``), +4.8 ps (``shift``) and
+15.0 ps (``func10``). Read by
the clock-tree check on the tree stage's database (placement estimate,
clock wires on M6):

::

   PASS func25 SS sinks 20948 (RAM 12)  insertion  345.9 ps (limit 350.0)  skew  77.9 ps (limit 80.0,  19.1 late to late)
   PASS func25 FF sinks 20948 (RAM 12)  insertion  250.9 ps (limit 350.0)  skew  56.2 ps (limit 80.0,  14.7 late to late)
   tree func25 SS without derates  insertion  329.4 ps  skew  18.2 ps
   PASS func10 SS sinks 20948 (RAM 12)  insertion  344.1 ps (limit 350.0)  skew  77.0 ps (limit 80.0,  19.1 late to late)

The levels' mean late arrivals at SS in ``func25`` on that estimate
(with the derate, at each level's buffer inputs): trunk 65.0 ps, root
buffers 124.4 ps, level 2 194.4 ps, level 4 246.1 ps, cluster buffers
280.4 ps, leaf driver inputs 313.3 ps (spread 3.3 ps), farthest leaf
loads 336.0 ps (326.8 to 345.9 ps). These were read by a script of the
run's own, not by the check.

2 Detailed routing
==================

Detailed routing started at 02:48 on the global route with the hold
sessions' buffers (13,180 hold buffers, as in r21). Its setup repair on
the global route resized 62 cells for threshold and read +0.3 ps. Pin
access took until 03:22, and the router's own figure of its memory
after its set-up was 6.7 GB:

::

   [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 6686.85 (MB), peak = 6685.65 (MB)
   [INFO DRT-0199]   Number of violations = 33948.
   [INFO DRT-0267] cpu time = 05:41:23, elapsed time = 00:45:26, memory = 43078.91 (MB), peak = 44128.98 (MB)

Iteration 0 took 45 min and left 33,948 markers, the figure of r21's
iteration 0, so the run follows r21 so far. The resident size of the
router, read every 30 s from 03:27 on, rose through iteration 0 as its
regions were done and went on rising in iteration 1:

=====================================  ========  =====================
Point of detailed routing (r22)        Time      Resident size (MB)
=====================================  ========  =====================
after set-up (router's own figure)     03:22     6,687
iteration 0, 30 % of regions           03:27     34,469
iteration 0, 50 %                      03:35     36,521
iteration 0, 80 %                      03:51     42,493
iteration 1, 50 %                      04:28     44,044
iteration 1, 90 %                      04:46     45,751
largest reading                        04:47     46,171
=====================================  ========  =====================

The router's own peak after iteration 1 was 46,220 MB, on a machine of
48,327 MB (r21: 46,942 MB in iteration 2). The 8,100 V1 guards and the
hold buffers, about 11 % of the 120,020 cells, are part of the 6.7 GB
that the router holds before its first iteration. The growth of 39 GB
comes in its iterations: each iteration's regions are routed in batches
by the eight threads, and the ``detailed_route`` command has no setting
for how many regions a batch holds. The readings rise from batch to batch
through iteration 0 instead of levelling off after the first, which
points either at routing results that the router keeps or at freed
memory that the C library's per-thread pools do not give back. Section 3
tries the second.

The machine of this run is slower than r21's: r22's global route took
14 min 47 s where r21's took 7 min 18 s, and r22's iterations 0 and 1
took 45 min 26 s and 45 min 41 s, where r21's iteration 2 took 10 min
32 s and r21 reached its iteration 53 within 130 min of the start of
detailed routing. In iteration 1 the router ran on one thread for
minutes at a time, with its seven other threads idle.

Iteration 1 left 6,400 markers, r21's figure again. The run was stopped
at 04:50, at the start of iteration 2, 122 min into detailed routing:
at that pace its 32nd iteration, the marker rounds, the final stage and
sign-off lay about four hours ahead, more than the time left for this
build, and the machine's memory was wanted for the trial of section 3.
So r22 has no routed database either, and the marker rounds of commit
3f5985a have run only on a router report written for the purpose, not
on a routed run.

3 Memory trial
==============

Trial m1 repeated r22's detailed routing from r22's global route at
eight threads, with the C library held to two memory pools
(``MALLOC_ARENA_MAX=2``), to see whether freed memory kept in the
per-thread pools makes the growth of section 2. It started at 04:51,
with the landing checks running beside it for its first 32 min, and was
stopped at 05:49, 58 min in, still in pin access. r22's whole pin access
took 19 min 40 s; m1's had done 20,000 of its 65,710 instance groups
after about 45 min and no more in its last 10 min, with all eight
threads busy, so the threads spend their time waiting on the two pools.
Its resident size in pin access was 4.4 GB, as r22's.

Two pools cost far more time than the router has to spare, and the trial
did not reach the iterations, so it says nothing of their memory. Which
of the two causes of section 2 makes the growth is not known.

4 r16's global route against its final parasitics
==================================================

Plan section 11.3 took r21's global-route figures (356.9 and 84.2 ps,
11.1 and 6.3 ps over its tree stage) as a forecast of the routed tree.
The same reading on r16, whose tree was routed, does not bear that out.
Read by a script of the run's own on r16's routing-stage database (global
route) and on its final database with the final SPEF, with the
clock-tree check's measure (the script gave 383.5 and 120.6 ps on the
final SPEF, the check's figures):

.. list-table::
   :header-rows: 1

   * - r16, SS, ``func25``
     - Global route
     - Final SPEF
   * - insertion (ps)
     - 404.6
     - 383.5
   * - skew (ps)
     - 119.5
     - 120.6
   * - leaf driver inputs, mean late arrival (ps)
     - 342.6
     - 315.6
   * - leaf driver delay, mean (ps)
     - 23.9
     - 23.3
   * - leaf nets, mean (ps)
     - 2.5
     - 2.1

On r16 the global route read the insertion 21 ps over the routed
figure, nearly all of it in the tree above the leaf drivers (their
inputs 16.2 to 35.4 ps later), and the skew within about 1 ps of it. The
global route is therefore no forecast of the routed insertion, and the
H-tree's routed figures stay unknown until a routed run reads them on
its final SPEF.

5 Leaf driver trials at the tree stage (r22t)
=============================================

Below the cluster buffers the tree is not trimmed: the levels meet at the
leaf driver inputs within 3.3 ps on r22's tree-stage estimate, but the
leaf drivers then take 14.3 to 30.5 ps (gate copies) and 20.8 to 32.9 ps
(leaf buffers, the slowest the twelve SRAM leaf buffers) from their input
to their farthest load at SS. The farthest loads spread over 19.1 ps, the
late-to-late figure of the clock-tree check. The latest sinks are SRAM
clock pins (345.9 ps with the derate); the earliest are registers behind
gate copies with one to a few registers.

Three ways of slowing the fast leaf drivers were tried on r22's placement
at four threads through the tree's repair, and l2 and l3 to the end of
the tree stage, read by the clock-tree check on the placement estimate
(SS, ``func25``, with the derates; FF beside it). None went into the
flow. The five fastest gate copies that a script of the run's own read
on r22's tree stage (stages of 14.3 to 14.6 ps) drive one or two
registers each.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion, skew SS (ps)
     - Late to late (ps)
     - FF insertion, skew (ps)
     - Setup after repair (ps)
     - Hold buffers
   * - r22 tree stage (the flow)
     - 345.9, 77.9
     - 19.1
     - 250.9, 56.2
     - -34.5 (TNS -475.7)
     - 6,874
   * - l1: dummy loads on the leaf nets
     - not read
     - 7.9 before its last pass
     - not read
     - -61.6 (TNS -2,477.6)
     - 7,655
   * - l2: sizes stepped down before the level trims
     - 349.3, 80.8
     - 22.2
     - 252.2, 58.2
     - -19.3 (TNS -265.5)
     - 7,140
   * - l3: sizes stepped down after the level trims
     - 345.9, 77.3
     - 18.5
     - 250.9, 56.1
     - -34.5 (TNS -384.6)
     - 7,206

- l1 gave each leaf driver dummy inverters on its leaf net, from a slope
  per cell (0.74 ps/fF for the gate copy, 0.29 ps/fF for the leaf
  buffer), until its farthest load came within 2 ps of the latest. Three
  passes added 4,027, 2,908 and 3,406 dummy loads (10,341 cells) and the
  latest farthest load rose from 345.8 to 349.0 ps: the loads legalized
  next to the drivers pushed registers out and the slope did not hold.
  Setup after the tree's repair fell to -61.6 ps. The trial was stopped
  before the check.
- l2 stepped each leaf driver whose stage (input to farthest load) was
  over 4 ps faster than the slowest down a size ladder (``ICGx8DC`` to
  ``ICGx1``, ``BUFx16f`` to ``BUFx3``), one size a pass, in up to eight
  passes, while its stage stayed no slower than the slowest and the slew
  at its loads within 50 ps at SS. Done before the level trims, the
  trims' dummy loads then raised the cluster nets' slew to 30 to 43 ps,
  and the smaller drivers slowed by up to 5 ps more (``BUFx8`` stages up
  to 36.9 ps against the SRAM leaf buffers' 32.9 ps). ``ICGx1`` with one
  register came out faster than ``ICGx2``.
- l3 did the same after the level trims, with a step undone unless the
  stage got slower and stayed 2 ps faster than the slowest, and the
  cluster level trimmed again after it. Of the first 1,537 steps, 845
  were undone, every leaf buffer among them: ``BUFx12f`` is no slower
  than ``BUFx16f`` on these loads. The fastest stage stayed at 14.2 ps,
  so skew moved by 0.6 ps. A first form of l3 compared each driver's
  farthest load with the latest instead of its stage. Its four passes
  stepped 1,550 drivers down, the lighter clusters sped the whole tree
  up, and the farthest loads spread from 323.5 to 347.7 ps (326.7 to
  345.8 ps before); it was stopped before the tree's repair.

What limits it: the fastest leaf drivers carry one to a few registers,
and their delay is the cell's own. No size on the ladders tried
(``ICGx8DC`` down to ``ICGx1``, ``BUFx16f`` down to ``BUFx3``) was
slower on such a load, so sizing did not trim them, and dummy loads
that would do it cost thousands of cells and the setup margin.

6 Open
======

- Core clock insertion and skew of the H-tree on a routed layout: not
  read. r22 was stopped in detailed routing, and r16's global route
  (section 4) shows that the global route is no forecast of the routed
  figures. The next routed run has to reach the final SPEF.
- Leaf stage spread: the leaf drivers' stages spread 14 to 33 ps at SS,
  and no trial of section 5 trimmed the fastest.
- Detailed routing's memory: 46,220 MB at eight threads by the router's
  own figure (46,171 MB resident), over the 40 GB aim. The router holds 6.7 GB before its
  iterations and adds the rest batch by batch (section 2). Holding the C
  library to two memory pools (section 3) stalled pin access and was
  stopped before the iterations. The flow sets neither, and the
  ``detailed_route`` command has no setting for the batch size.
- Run time: on the machine of this run, the stages up to detailed
  routing took 131 min and detailed routing's first two iterations
  91 min, so ``make signoff`` from an empty build folder takes several
  hours more than r16's 177 min to GDS and 68 min of sign-off.
- The marker rounds of commit 3f5985a have not run on a routed design.
- Duty cycle: not measured on this tree. r16's figures and the three
  attempts of record r17 stand.
