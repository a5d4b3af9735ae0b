==========================================
r26 Growth rule and the frozen outline
==========================================

Two faults remained after r25. A relay above its 228-word mark left out
the idle word that it keeps after every eighth frame whatever had filled
its hold buffer, so it passed a received run without idle words on and
lengthened it. Over relays at +100 ppm, each taking one add frame, the
runs added up until a relay 200 ppm slow overflowed (design review, row
G3). And r25's 32-word transmit FIFOs took the netlist to 54.6 % starting
utilization on the outline frozen with the RTL (row G4). Run r26 builds
the repair. Every figure below is at SS in ``func25`` unless another mode
or corner is named.

1 Growth rule
=============

The mark is replaced by a base, which follows the hold buffer's level
while an add frame is taken and afterwards only falls. The transmitter
leaves out its kept idle word only while the buffer holds more than 6
words above the base, so only its clock offset and the shortfall of its
received stream make it do so (design specification, section 6).

A first version raised and dropped the flag at one level. A probe of the
merge, not part of the bench, showed why that was not enough: the level
swings by 3 to 4 words within a frame, and the transmitter reads the
flag at every frame end in the same phase of the swing. With receive
clocks 200 ppm fast on a stream spaced as the relay sends it, the buffer
rose 11 words above its base and peaked at 252 words. The flag now falls
only at 2 words above the base.

=========================================  ==============  ==============
Probe, 400 frames at 200 ppm, relay         One level       Band of 4
spacing, add frames offered into them
=========================================  ==============  ==============
largest rise above the base                 11 words        8 words
rise right after an add frame               4 words         4 words
hold buffer peak                            252 words       249 words
flag rises over the run                     about 6,000     27 to 28
=========================================  ==============  ==============

At 0 ppm the buffer rose at most 5 words above its base in the bench's
hold run, so the flag never rose there.

2 Area
======

The 32-word transmit FIFOs added 2,176 flip-flops and 877 um2 over r24.
Three changes recover it:

- the receive FIFOs go from 16 to 8 words, since their core side reads
  every word within 3 core cycles and they hold about 4 words across a
  core clock switch (design specification, section 9.2),
- the transmit FIFO is 26 words deep, the least that leaves the hold
  buffer 5 words of room above the growth flag's 251 words by the count,
  with ``fifo_async`` running its Gray pointers over the middle 52 of 64
  codes,
- a transmit FIFO row is 66 bits, with a short last word's byte count in
  lane 7.

The floorplan now takes the frozen outline from the setup file instead
of sizing one. Start utilization on that outline, each step measured by
synthesis and the floorplan:

==========================================  ================  ==========
Netlist                                     Cells with scan   Start
==========================================  ================  ==========
head at 87b39ec (32-word FIFOs)             17,718.8 um2      54.64 %
receive FIFOs at 8 words                    17,230.8 um2      53.78 %
and transmit FIFO 26 x 66 bits              16,840.0 um2      53.10 %
r26 (with the growth band)                  16,855.7 um2      53.12 %
==========================================  ================  ==========

The macros add 13,342.6 um2 to each, against 56,845.7 um2 of core less
the keep-out. With 26 words the hold buffer peaks 6 words higher than
with 32: 246 and 247 words in the hold-offers check at 0 ppm, and 249 on
the relay-spaced streams of hold-offset at 200 ppm (246 with 32 words).

3 Run r26
=========

Run r26 is commit 3f46f19 with ``make gds`` at eight threads from a clean
checkout and an empty build folder.

Synthesis gave 98,585 cells and 27,959.7 um2 over the units (27,998.4 um2
in Yosys's total). The floorplan read 53.12 % on the frozen outline, and
the floorplan check and the utilization check passed every item.
Placement ended at +5.74 ps of setup with no negative slack.

The tree stage drove 22,354 clock sinks. Its repair added 9,046 hold
buffers and left setup at -49.4 ps (TNS -1.30 ns, r25 -58.4 ps and
-2.87 ns). Shift hold stood at +5.0 ps after its repair. The clock-tree
check on the tree stage read:

::

   PASS func25 SS sinks 22354 (RAM 12)  insertion  340.9 ps (limit 350.0)  skew  77.7 ps (limit 80.0,  21.3 late to late)
   PASS func25 FF sinks 22354 (RAM 12)  insertion  249.7 ps (limit 350.0)  skew  58.0 ps (limit 80.0,  17.2 late to late)
   PASS func10 SS sinks 22354 (RAM 12)  insertion  339.2 ps (limit 350.0)  skew  76.8 ps (limit 80.0,  21.4 late to late)

The global route ended with no overflow and 1,179,396 um of wire (r25
1,272,969 um). Before repair it read -212.03 ps of setup. The repair
inserted 985 buffers on 500 nets and left -13.36 ps (TNS -0.12 ns, r25
-40.31 ps). The hold sessions added 5,738 buffers in ``func25``, 308 in
``shift`` and 35 in ``func10``, and left:

============  ============  ============
Mode          Hold          Setup
============  ============  ============
func25        +7.8 ps       -13.4 ps
shift         +4.5 ps       +245.5 ps
func10        +15.0 ps      -
============  ============  ============

Detailed routing's first pass ended after 40.5 min with 35,885
violations, at a peak of 45.2 GB of the machine's 47 GB:

::

   [INFO DRT-0199]   Number of violations = 35885.
   [INFO DRT-0267] cpu time = 05:05:09, elapsed time = 00:40:32, memory = 44048.70 (MB), peak = 45224.12 (MB)

The run was stopped 5 minutes into the first optimization iteration,
since the remaining iterations would not have ended within the working
session and the memory left (1 GB) put the simulations beside it at
risk. No routed database was saved.

4 Not done
==========

The run has no routed figures, and nothing
of it has been through sign-off: slack on a final SPEF, the clock limits
on the routed tree, DRC, LVS and IR drop are unknown for the head's RTL.
The -13.4 ps of setup at the global route was not traced to its paths in
this run, and no step repairs it after the hold sessions.
