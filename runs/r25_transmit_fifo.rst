==========================================
r25 Transmit FIFO and transmit spacing
==========================================

Simulations of r24's RTL found two more ways to lose transit frames with
legal input (design review rows G1 and G2). A 2048-byte add frame behind
an 89-byte transit frame, into transit spaced with an idle word after
/T/ in lanes 4 to 7 only, took the hold buffer past its 256 words at
0 ppm. And the relay's own output went without idle words while it
drained its hold buffer, so a relay downstream with a transmit clock
200 ppm slower had nothing to leave out. Run r25 builds the repair. Every
figure below is at SS in ``func25`` unless another mode or corner is
named.

1 Transmit FIFO depth
=====================

The hold buffer's peak behind an add frame is the words ahead of it at
admission, plus the add frame's 258 port words, less the words that the
merge's credit lets into the transmit FIFO, plus the gap words around it
(design specification, section 6). With 16 words nothing was left over.
A probe of the merge's ``stored_words``, which is not part of the bench,
read these peaks with the bench's hold rounds and the 200 ppm stream of
the hold-offset check (400 frames without idle words, add frame on an
idle lane or offered 0 and 1000 core cycles into the stream):

==========  ===========  ================  ===========================
FIFO        Mark         0 ppm rounds      400 frames at 200 ppm
==========  ===========  ================  ===========================
32 words    232 words    238 to 240        254 (idle lane); offers overflow
64 words    224 words    206 to 208        239 to 242, none lost
32 words    228 words    238 to 240        251 and 252 (idle lane); offers overflow
==========  ===========  ================  ===========================

The first synthesis of r25, at commit 89407b6 with 64-word FIFOs, gave
109,206 cells and 30,372.3 um2 (``tx_front`` 1,824 um2 a lane against
543 um2 in r24), and the floorplan grew the outline to 331.776 x
207.360 um for 53 % starting utilization. That is 9 % more area and
6,528 more flip-flops than the 32-word FIFO needs over r24, and r24's
detailed routing already peaked at 46.6 GB of the machine's 47 GB. The
run was stopped in placement, and commit 3b74c75 went back to 32 words
with the mark at 228, just below the 229 words that an add frame on an
idle lane brings.

2 Run r25
=========

Run r25 is commit 3b74c75 with ``make gds`` at eight threads from a
clean checkout and an empty build folder.

Synthesis gave 101,613 cells and 28,680.2 um2 over the units
(28,718.9 um2 in Yosys's total), 877 um2 more than r24, of which the
two ``tx_front`` take 863 um2. The floorplan sized the outline to
321.408 x 200.880 um (64,564.2 um2), with a starting utilization of
52.89 %, over the frozen outline's 62,499 um2 (``goals`` row in
``signoff/pending``). Placement ended at -3.55 ps of setup (r24 +8.50 ps)
and 53.91 % utilization as placed, and the floorplan check passed every
item.

The tree stage drove 23,214 clock sinks (r24 21,020). Its repair added
9,863 hold buffers (r24 7,558) and left setup at -58.4 ps (TNS -2.87 ns,
r24 -46.1 ps and -1.58 ns), on release scheduler and queue paths. Shift
hold stood at +5.2 ps after its repair. The clock-tree check on the tree
stage read:

::

   PASS func25 SS sinks 23214 (RAM 12)  insertion  347.6 ps (limit 350.0)  skew  79.6 ps (limit 80.0,  19.2 late to late)
   PASS func25 FF sinks 23214 (RAM 12)  insertion  254.9 ps (limit 350.0)  skew  60.0 ps (limit 80.0,  16.8 late to late)
   tree func25 SS without derates  insertion  331.0 ps  skew  18.3 ps
   PASS func10 SS sinks 23214 (RAM 12)  insertion  345.4 ps (limit 350.0)  skew  78.7 ps (limit 80.0,  19.2 late to late)

Against r24's 341.0 ps and 76.3 ps, the larger outline and the FIFOs'
sinks took 6.6 ps and 3.3 ps of the margins.

The global route ended with no overflow and 1,272,969 um of wire (r24
1,158,021 um). Before repair it read -143.19 ps of setup and +0.67 ps of
hold. The repair inserted 1,360 buffers on 649 nets and left -40.31 ps
(TNS -1.63 ns) on 79 endpoints, the worst at a clock gate enable of the
release scheduler's skid stage (r24 -9.61 ps). The hold sessions added
6,424 hold buffers in func25 and 483 in shift, which left shift hold at
+4.6 ps, and 42 in func10. The global-route database was saved.

The run was stopped as its detailed routing began. That stage takes
about four hours here and all of the machine's memory, and the bench,
the checks and the landing run needed the machine within the session.

3 Bench and checks
==================

All on the RTL of commit b707c5e, which is r25's with the merged bench.

The sign-off command's bench, coverage and mutation checks passed
(``signoff run --only lock,design,bench,coverage,mutants``): twelve of
twelve runs in 54 s, 99.37 % of lines (2,365 of 2,380) and 98.57 % of
branches (894 of 907), 26 of 30 mutants and 15 of 20 in control logic
caught. The bench now checks the transmit spacing on both ports and has
a round for row G1's case, which lost a frame on r24's RTL.

============  ========================================================================
Check         Result
============  ========================================================================
hold-offers   PASS, 180 offers, 63 right behind the short frame, peaks 240 and 241
              words, no frame lost (about 35 s at four runs)
hold-offset   FAIL, listed: relay spacing 232 words and idle-lane add frame 252 words
              with none lost; add frames offered 0 to 1000 core cycles into the stream
              without idle words reach 256 words and lose 3 and 4 frames, the first
              217.9 us in
latency       PASS, 14 cycles (limit 15)
switch        PASS, 40 switches, shortest core_clk phase 427 ps
============  ========================================================================

On r24's RTL (commit cb85f59) hold-offers lost a frame on txw, and
hold-offset lost 10 and 9 frames with the add frame on the idle lane.

4 Not done
==========

No routed layout of the head exists, so the core clock tree, the port
timing against ``core_clk_out`` and the larger outline have no figure on
a final SPEF, and no full sign-off ran on the head. The port timing
against ``core_clk_out`` was not read on r25's tree stage.
