=====================================
r27 Detailed routing of the head
=====================================

Run r27 routes the head's RTL in detail for the first time. It starts
from run r26's global route with its hold sessions (record r26), whose
stage keys equal those of commit fe9cbc5: the RTL, constraints and flow
files are unchanged since commit 3f46f19, so every stage up to the
global route stands. ``flow/lib/route_detail.tcl`` was run on that
database at eight threads, as the routing stage's last step, and the
later stages then follow from ``make gds``.

1 Allocator trial
=================

The router's resident size grows through its first iterations to about
46 GB at eight threads (records r16 and r22), on a machine of 47 GB. A
first attempt ran it with jemalloc preloaded, to see whether the growth
is freed memory kept by the C library's per-thread pools. Its readings
after 10 % and 20 % of the first pass were within 5 % of the C
library's, and the pass ran slower, so it was stopped after 20 % and
the router ran again with the C library's allocator:

============================  ===================  ===================
First pass (iteration 0)      jemalloc             C library (r27)
============================  ===================  ===================
pin access                    17 min 19 s          26 min 3 s
10 % of regions               4 min 12 s, 17.2 GB  3 min 31 s, 17.9 GB
20 % of regions               8 min 39 s, 28.4 GB  -
============================  ===================  ===================

The growth is therefore the router's own data, not freed memory held by
the allocator. The simulations that ran beside it (the ring bench)
varied the machine's load, so the times compare only roughly.

2 Detailed routing
==================

The stage's setup repair on the global route resized 109 cells and read
-7.78 ps (TNS -8.2 ps) after it, from -13.36 ps. Detailed routing then
converged as below. Its peak of 47.6 GB in iteration 1 left about 0.7 GB
of the machine free.

=========  ==========  ============  ============
Iteration  Markers     Elapsed       Peak (GB)
=========  ==========  ============  ============
0          35,885      53.0 min      44.7
1          5,348       65.0 min      47.6
2          4,012       35.8 min      47.6
3          524         18.2 min      47.6
4          305         4.3 min       47.6
5          192         3.5 min       47.6
6          60          2.4 min       47.6
7 to 12    60 to 18    2.7 to 8.6    47.6
13 to 31   2 to 1      0.5 to 7.8    47.6
32         0           4.5 min       47.6
=========  ==========  ============  ============

The router ended its 32nd iteration, the last that the setup file
allows, with no marker, so the marker rounds did not run:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 26:08:05, elapsed time = 04:11:01, memory = 43194.44 (MB), peak = 47557.55 (MB)
   [INFO ANT-0002] Found 0 net violations.
   route: 0 DRC violations, 0 antenna nets

Detailed routing took 4 h 11 min with pin access (26 min), against 95
min for r16 on a faster machine. Iterations 0 to 2 took two and a half
hours of it. The first pass left more markers than r16's (30,764), and
the later ones fewer (r16: 5,407, 4,074 and 1,324 after iterations 1 to
3). The routing has 965,177 um of wire and 1,304,458 vias, and the
design area after fill is 33,951 um2 (55 % in the router's count).

3 Final stage and GDS
=====================

``make gds`` then ran the final stage and streamed the GDS (07:41 to
07:58). On the routing stage's SPEF the ECO read -53.27 ps of setup in
``func25`` at SS and swapped 329 cells' threshold, which left -8.24 ps
on 26 endpoints, and 5 swaps for slew left 83 pins over its 304 ps
aim. No net changed, so the routed wires stand. The final stage's own
extraction reads:

::

   final    func25  SS  setup  wns      -8.2 ps  tns       -42.3 ps
   final    func25  SS  hold   wns      20.8 ps  tns         0.0 ps
   final    func25  FF  hold   wns      -3.7 ps  tns        -9.7 ps

Setup and fast-corner hold are therefore missed on the flow's own
extraction, and no step yet repairs them on the routed database.

4 Not done
==========

The sign-off command and the project's own checks have not run on this
layout, so sign-off's slack in every mode and corner, the routed
H-tree's insertion and skew, the port budgets against ``core_clk_out``,
DRC, LVS and IR drop are not known for the head. The paths of the
misses above were not traced. The ECO reads the routing stage's SPEF,
and OpenSTA warns on it that pins of the leaf clock nets named like
their driving instances (``clk_leaf_core_546`` and others) are not
found. The final stage renames those 652 nets before its own
extraction, so the final SPEF is not affected, but the ECO's timing on
those nets rests on partial parasitics. This was not checked further.
