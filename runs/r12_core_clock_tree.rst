=================================
r12 Core clock insertion and skew
=================================

The specification limits core_clk to 350 ps of insertion and 80 ps of
skew, switch and test mux included, in both functional modes. The
project's clock-tree check reads both with the 5 % derates of sign-off,
as the latest late arrival and the latest late less the earliest early
arrival at the core registers and RAM clock pins. Run r10 read 436.8 ps
and 124.3 ps at SS in ``func25`` on its final parasitics. This record
holds three attempts at the cause, each a tree-stage trial on r10's
placement (synthesis to placement unchanged since commit 5308de6), each
read by the same check at the tree stage with the tree's wire estimate
(clock wires on M5). On r10 that estimate gave 435.7 ps and 120.4 ps, the
final parasitics 436.8 ps and 124.3 ps, so the tree stage is a fair judge.

1 Where the time goes
=====================

Arrivals of the rising core clock at SS in r10, final parasitics, late,
without derate (ps), read with ``report_arrival``:

==========================================.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the tree of commit c91af79
     - SS ins.
     - SS skew
     - FF ins.
     - FF skew
   * - base
     - none
     - 435.7
     - 120.4
     - 307.4
     - 93.7
   * - 1 A
     - own tree: leaf drivers split by location into equal halves, 4, 4 and 4 groups a level, a buffer at each group's centre
     - 456.3
     - 164.2
     - 357.2
     - 157.5
   * - 1 B
     - as 1 A, 2, 2, 4 and 4 groups a level
     - 461.5
     - 168.7
     - 357.0
     - 160.2
   * - 1 C
     - as 1 A, trunk of two buffers
     - 450.8
     - 163.0
     - 356.9
     - 157.2
   * - 2 D
     - tree builder buffers its wires every 60 um
     - 407.6
     - 121.6
     - 290.8
     - 96.7
   * - 2 E
     - tree builder balances levels
     - 435.7
     - 120.4
     - 307.4
     - 93.7
   * - 2 F
     - as 2 D, without sink clustering
     - 439.2
     - 158.9
     - 340.0
     - 151.8
   * - 3 H
     - as 2 D, one trunk buffer, root buffer at the trunk's end
     - 383.5
     - 118.4
     - 277.6
     - 94.6
   * - 3 I
     - as 2 D, two trunk buffers, root buffer at the trunk's end
     - 392.3
     - 119.9
     - 280.6
     - 95.4

Attempt 1 built the core tree without the tree builder. Equal counts
put the last level's groups of 24 leaf drivers over wide, sparse areas:
the worst buffer took 106 ps from its output to its farthest leaf driver.
The wires between levels ran 60 to 90 um unbuffered and took up to 65 ps
a level. The tree builder's repeated wires did better, so the attempt was
dropped.

Attempt 2 changed the tree builder's settings. Buffering its wires every
60 um took 28 ps off the latest arrival. Balancing levels changed
nothing. Without sink clustering the leaf drivers hung straight on the
H-tree's taps and skew rose by 37 ps.

Attempt 3 took the trunk's buffers out: one buffer at the test mux drives
the 131 um double-width trunk to the tree builder's root buffer, which
stands at the trunk's end. Trial H gained another 24 ps and was taken
into the flow (commit 449b187).

3 What limits it
================

In trial H the trunk's end is reached at 118 ps and the root buffer's
output at 151 ps. Below it, the tree builder's H-tree still feeds some
leaf clusters from far away: the latest leaf driver's cluster buffer
stands at (201.2, 9.2) and its tap at (212.8, 92.3); the 95 um between
them and the cluster's 11 leaf drivers took 93 ps. The leaf driver
inputs spread from 282.1 to 354.2 ps (72 ps), and the derates add about
45 ps to skew at this insertion.

The core leaf drivers span the die, from 24 to 312 um in x and 2 to
195 um in y; the farthest stands 227 um from the root buffer. The limits would need a tree whose leaf clusters sit
next to their taps, with every branch buffered every 60 um or so, and the
derated skew needs the leaf driver inputs within about 45 ps. Three
attempts have missed the limits; the item stays open with trial H's
figures until the rebuild on this tree (run r12) gives the final ones.
