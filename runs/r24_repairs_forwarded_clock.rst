===================================================
r24 RTL repairs and the forwarded clock on the tree
===================================================

Simulations of the frozen RTL found six faults with legal input (design
review rows F1 to F6), and the locked limits now count the release, add
and time-of-day ports from ``core_clk_out`` at its pin. Run r24 builds
the head with both: the mended RTL, and ``core_clk_out``'s port buffer
hung on the H-tree among the leaf drivers. Trial r23t and run r23 came
before it and decided the constraints. Every figure below is at SS in
``func25`` unless another mode or corner is named.

1 Forwarded clock from the tree (r23t)
======================================

Trial r23t is the flow of commit 42e98f1 taken to the tree stage, with
the RTL of the freeze. It is the first flow that hangs the port buffer
of ``core_clk_out`` on the H-tree and times the ports against the
generated clock at the pin. OpenSTA gave the generated clock a source
latency through the core clock switch's enable register, about 130 ps
late:

::

   0.0    0.0   clock core_clk_out (rise edge)
  14.4   14.4 v syn_clk_25g (in)
  17.5   32.0 ^ _093359_/Y (INVx1_ASAP7_75t_R)
   0.0   32.0 ^ u_clk_core_mux.en25_q$_DFF_N_/CLK (DFFHQNx1_ASAP7_75t_R)
  84.9  116.9 v u_clk_core_mux.en25_q$_DFF_N_/QN (DFFHQNx1_ASAP7_75t_R)
  24.0  140.9 ^ _093364_/Y (INVx1_ASAP7_75t_R)
  23.6  164.5 ^ u_clk_core_mux.u_merge/Y (AO22x2_ASAP7_75t_SL)

With ``-combinational`` the latency follows the clock path alone (commit
2f130ac). Read one corner at a time with the flow's clock wire estimate
on M6, the forwarded clock then reached its pin 16 ps after the leaf
clock gates of the release registers, and the ports met setup and hold:
worst output setup +3.6 ps (``addw_ready``), output hold +48.6 ps,
input setup +20.7 ps and input hold +7.3 ps. The clock-tree check on
r23t's tree stage read 342.5 ps of insertion and 77.5 ps of skew, so the
port buffer on the tree did not cost the tree its limits. r23t was
stopped in its shift stage, where a constraint file was replaced while
the stage read it.

2 Two corners in one session (r23)
==================================

Run r23 is commit 9497317, the RTL repairs of rows F2 and F4 to F6 with
the forwarded clock on the tree, built with ``make gds`` from an empty
build folder. Its tree stage added 8,193 hold buffers, against 6,874 in
r22, and left a hold miss of -95.2 ps on ``rel_data[93]`` that the
repair could not mend. That miss was not there. With both corners
loaded, OpenSTA gives the generated clock the slow corner's latency at
the fast corner too: ``core_clk_out`` read 357.1 ps at FF, as at SS.
With the fast corner alone the same path reads +11.9 ps.

The flow's sessions load both corners, so commit 794ddf9 counts these
ports in such sessions from ``core_clk`` at the port buffer's output
(``-reference_pin``), which is right at each corner. A reference pin
takes the early arrival for hold and the late one for setup, so the
outputs add 62 ps, the spread measured on r23's tree, and the inputs
13 ps of common clock path that ``core_clk_out`` is not credited with.
Sign-off and the project's scripts load one corner and keep the
generated clock. On r23's tree stage the worst port figures compare as
listed below.

================  ============  ====================  ==================
Check             One corner    Two corners,          Two corners, flow
                  (sign-off)    generated clock       (commit 794ddf9)
================  ============  ====================  ==================
SS output hold    +65.6         +52.7                 +52.6
SS output setup   +92.3         -2.9                  +78.5
SS input hold     +105.5        +10.2                 +77.1
SS input setup    +0.6          -13.7                 -28.3
FF output hold    +11.9         -95.3                 -13.1
FF output setup   +217.7        +210.6                +192.0
FF input hold     +29.9         +22.9                 +7.5
FF input setup    +174.4        +67.2                 +152.7
================  ============  ====================  ==================

Every figure of the flow's sessions lies 13 to 29 ps on the safe side of
the single-corner one. r23's tree measured 352.8 ps and 81.4 ps, over
both limits, on its tree stage and on the tree alone before the shift
stage. It was stopped in its global route for r24.

3 Run r24
=========

Run r24 is commit fe8e2c6 with ``make gds`` at eight threads from a
clean checkout and an empty build folder. It adds the hold buffer rule
of row F1 to r23's RTL, with the guard that drops a word that finds the
buffer full.

Synthesis gave 97,817 cells and 27,842.3 um2, and the floorplan a
starting utilization of 52.82 %. The tree stage's repair added 7,558
hold buffers and left hold at +10.0 ps and setup at -46.1 ps (TNS
-1.58 ns) in its two-corner session. Shift hold stood at +5.1 ps. The
clock-tree check on the tree stage (placement estimate, clock wires on
M6) read:

::

   PASS func25 SS sinks 21020 (RAM 12)  insertion  341.0 ps (limit 350.0)  skew  76.3 ps (limit 80.0,  20.3 late to late)
   PASS func25 FF sinks 21020 (RAM 12)  insertion  250.1 ps (limit 350.0)  skew  56.8 ps (limit 80.0,  15.8 late to late)
   tree func25 SS without derates  insertion  324.7 ps  skew  19.4 ps
   PASS func10 SS sinks 21020 (RAM 12)  insertion  339.0 ps (limit 350.0)  skew  75.4 ps (limit 80.0,  20.3 late to late)

The ports on ``core_clk_out`` were read on the tree stage one corner at
a time, with the generated clock, as sign-off reads them. The worst
figures are listed below in ps.

============  ===========  ============  ===========  ============
Mode, corner  Output hold  Output setup  Input hold   Input setup
============  ===========  ============  ===========  ============
func25, SS    +104.6       +24.5         +95.8        -15.1
func25, FF    +37.1        +174.7        +32.8        +180.8
func10, SS    +104.6       +629.5        +95.8        +706.2
func10, FF    +37.1        +779.7        +32.8        +856.3
============  ===========  ============  ===========  ============

The SS setup miss runs from an input to ``rel_bytes[2]``'s register,
before the global route's repair.

The global route took the clock nets on M6 and M7 and needed extra
iterations to remove overflow, then ended with none: 1,158,021 um of
wire, M2 to M4 at 38 to 42 % of their resources. Before repair it read
-118.99 ps setup and +0.62 ps hold. The repair inserted 983 buffers on
495 nets and left -9.61 ps setup (TNS -168.5 ps) and -4.15 ps hold. The
hold sessions then added 5,448 hold buffers in func25, 40 in func10 and
490 in shift. The routing stage's last repair read -16.26 ps on 51
endpoints and left -5.61 ps (TNS -85.4 ps) on 28, with 136 threshold
swaps in the release queues and scheduler.

Detailed routing took 22 min for pin access, then 46.5 min for its first
iteration (34,189 markers, peak 45.0 GB) and 50.7 min for its second
(5,912 markers, peak 46.6 GB). It was 30 % into its third iteration
(5,326 markers) when the session ended. It was not resumed, since the
hold buffer and transmit spacing repairs of run r25 change the RTL.

4 Bench
=======

The bench has a round for each of rows F1, F2 and F4 to F6, each seen to
fail on the frozen RTL and to pass on r24's. A probe of the hold buffer's
pointers, which is not part of the bench (the sign-off bench may not
reach inside the design), read peaks of 255 words in cases A and B and
256 in case C. Without the rule of row F1 the sweep of case A reached
257. The hold-offset check, case D at 200 ppm for 260 frames a lane,
fails on r24's RTL:

::

   FAIL  hold-offset            receive clocks 200 ppm fast on a stream without idle words: 4 transit frames lost or changed on txe, 3 transit frames lost or changed on txw, first at 130.1 us into the stream; BENCH FAIL with 16 errors

Each of those frames leaves 2040 bytes long. On the frozen RTL the same
case left frames with other frames' bytes and a valid FCS. The transit latency check reads 14 cycles and the switching
simulation on the RTL 427 ps over 40 switches, both on r24's RTL.

5 Not done
==========

No routed layout of r24 exists, so neither the H-tree nor the port
timing against ``core_clk_out`` has a figure on a final SPEF, and no
sign-off ran on the head. Case D stays a listed miss.
