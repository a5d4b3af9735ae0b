==============================
Calendula-RLY design review
==============================

1 Findings
==========

The plan was reviewed three times against the requirements, each time by
working concrete cases through it and recomputing its budgets. Every
finding below was shown by a failing case. Rows R1 to R9 come from the
first review, S1 to S5 from the review of the revised plan, and C1 to C8
from the review of the core clock H-tree (sections 10.6 and 11.3 of the
design specification). Rows F1 to F6 come from simulations of the frozen
RTL with legal input, and rows G1 to G4 from simulations and the
synthesis of the RTL mended for them. The F and G findings change the design and the
interface specification. Each R and S finding is fixed in the design
specification. A C, F or G finding marked open is still a listed miss.
High marks a case in which frames are lost, corrupted or released at the
wrong time, or a limit is missed. Medium marks a budget, bound or rate
that was wrong. A run marked planned has no result yet.

The findings are listed below.

====  ========================================  ========  ======================================  ==========================
ID    Failing case                              Severity  Fix                                     Covered by
====  ========================================  ========  ======================================  ==========================
R1    With 16 fixed queue regions of 128        high      One pool of 256 rows of eight words     bench run pool
      words, a 2048-byte frame needs 129                  for all queues, with a row link table
      words with its descriptor, overflows                and a free list
      and is never released. At 24 queues no
      frame over 1264 bytes fits.
R2    The eastbound lane copies a long frame    high      Each copy writer owns its rows until    bench run pool
      into queue 3 when the westbound lane                its frame ends, then links the frame
      starts a short one for the same queue.              to its lane's chain in the queue
      With one write pointer the frames
      interleave or one is lost.
R3    Two flows with equal eAxC ID bits 7:0,    high      Entries carry the full eAxC ID and a    bench run renumber
      or one eAxC ID behind two destination               destination tag. A frame whose entry
      addresses, share one table entry, and               belongs to another flow passes
      each sees every other number.                       unrenumbered and is counted (see S4)
R4    A switch to the 10G core clock at the     high      A port runs at 25G only while           bench run switch
      start of a 25G cut-through frame                    core_clk does, and the transmit FIFO
      pauses core_clk for 12 ns and then                  starts a frame at 8 words or at its
      slows the words in flight. The                      end
      transmitter runs 4 to 11 words short
      and the frame ends in error. The
      single-port hold buffer cannot serve
      25G port traffic on the 10G clock.
R5    The insertion budget of 90 + 60 +         high      SLVT tree buffers (BUFx12f,             first clock tree run,
      200 ps equals the 350 ps limit, is                  BUFx16f), clock wires on M5 and M6,     measured by the
      367 ps with the 5 % derate, and an RVT              budget of 70 + 50 + 190 ps, 326 ps      project's clock script,
      tree measures about 280 ps, not 200.                derated                                 record r05
R6    A held compensation word waits four       medium    Wait budgeted at four cycles, and the   instrumented latency
      cycles for the next word, not three,                held part's sum or sum plus one         simulation, project
      and a registered carry adds a cycle.                selected by the low carry in the same   script
      The word takes 15 cycles against 13                 cycle. Worst word 14.                   (latency check)
      in the budget.
R7    With tod at 0xFFFF s and 999,900,000      medium    The seconds difference is taken as      bench run release
      ns, a frame due at 0x0000 s and                     signed modulo 2^16, with a borrow
      200,000 ns leaves 300 us early, and a               from the nanoseconds
      frame held across the wrap waits
      18 hours.
R8    A 0.85 ns crossing bound, with clock      medium    A bound of 0.6 ns on every crossing     sign-off sdc and
      latency ignored, lets the bits of a                 and asynchronous input, 680 ps with     constrained checks in
      core-launched Gray pointer spread by                the launch skew                         func25 at both corners
      more than one 853 ps period. The
      transmit side can read an unwritten
      word.
R9    The 12 SRAMs have 1,336 data and          medium    About 10,000 cells budgeted for the     buffer count by kind of
      control inputs with 50 ps of hold at                flow, SRAM clock pins tapped after      the first clock tree and
      every corner. With scan and the tree                the register tree, SRAM input           hold repair run, record
      the flow adds 7,000 to 12,000 buffers,              registers in the pin channels           in runs/ (record r05)
      not 4,000.
S1    An add frame admitted behind a full       high      The 11-word admission rule. An add      bench run hold
      transmit FIFO waits for its 16 words.               frame starts only when the transmit
      With back-to-back 2048-byte transit                 FIFO and the words on their way to it
      frames, 260 words reach the 256-word                hold 11 words or fewer, for a peak of
      hold buffer and the last four are lost.             255 words
S2    The release, add and time-of-day ports    high      ``core_clk_out`` forwards the           bench run switch, with
      are synchronous to the switched core                switched clock, and the radio           the bench's datapath
      clock, but the radio datapath had no                datapath, add sources and               model clocked from
      access to it. Across a switch its                   time-of-day source are clocked from     ``core_clk_out``
      transfers are lost or repeated.                     it
S3    Released from the head only, a frame      high      One chain per lane in each queue,       bench run release
      due earlier waits behind a later-dated              with the earlier due head first, and
      frame of the other lane. A frame dated              the copy horizon ``HORIZON_NS``
      far ahead holds its queue while the                 beyond which copies are dropped and
      frames behind it take every free row,               counted
      and copies to all queues drop.
S4    Two flows with one eAxC ID behind         high      Entries assigned through ``SEQ_CMD``    bench run renumber
      different destination addresses are                 to the flows that local traffic joins,
      told apart by 7 address bits only. They             matched on the full eAxC ID and the
      share one counter when those bits                   MAC table index, so the whole
      match, and otherwise the flow that                  destination address is compared
      comes second is never renumbered.
S5    Back-to-back 64-byte frames from one      medium    The next two descriptors of each        bench run release
      queue leave an idle gap while the next              chain are prefetched, and the next
      descriptor is fetched and the next                  pick is made while the current frame
      frame picked, so release falls below                is read
      one word per cycle.
C1    With its own tree-stage figures the       high      Six H levels in place of eight (one     clock-tree check at the
      H-tree reaches 357.2 ps at SS without               stage fewer, 16 ps), spacing-only rule  tree stage, record r17
      derate, 375.1 ps with it, against 350               for the trunk and H wires. Open: 358.8  (trial H)
      ps, and the budget leaves 3.5 ps of                 ps at the tree stage
      margin.
C2    Twice the default width on M6 and M7 (64  medium    The trunk and H wires take twice the    planned: sign-off drc on
      nm) is no width that the technology's               spacing only                            the first detailed route
      width table allows, and the extraction                                                      of the H-tree
      credits no width.
C3    The merge gate and test mux shorten one   medium    Three attempts at the switch cells,     switch-netlist check on
      phase by up to 3.3 ps at SS from their              recorded; the figure stays a listed     r16 with each attempt,
      rise and fall tables alone, so a delay-             miss with its cause                     record r17
      annotated run cannot keep every phase at
      427 ps.
C4    The 25 ps tree spread of the skew budget  low       Spread taken from the measured trees    clock-tree check (tree
      was not derived; leaf driver loads of 1             (17.9 ps in trial H); gate copies       lines), record r17
      to 30 registers alone span 18.6 ps.                 named SLVT
C5    The plan states no clock slew limit for   low       Clock pins held to sign-off's 60 ps at  sign-off clocks check
      the tree.                                           TT, built to meet it at SS
C6    Section 3.4 runs shift with scan_en       low       Text states both: sign-off's shift      sign-off timing in shift
      high, while 11.3 repairs shift hold with            mode holds scan_en high and times the
      scan_en free because a gate with its                gates, the flow's shift repair leaves
      test enable at 1 passes no edge in                  it free
      OpenSTA.
C7    core_clk_out leads the port registers by  high      The port buffer of core_clk_out hangs   sign-off timing of these
      the whole trunk and tree, about 296 ps              on the H-tree among the leaf drivers,   ports in func25 and func10
      at SS and 222 ps at FF, so a release                and the ports are timed against         (planned: first routed
      output leaves the outside logic 261 ps              core_clk_out at its pin with minimum    run); tree stage of trial
      of its 427 ps, and the add and                      delays of 0                             r23t
      time-of-day inputs must hold up to
      146 ps after core_clk_out.
C8    Section 11.5 says the M6 straps cross     low       Text corrected                          none needed
      the east-west buses, while 10.5 runs
      them east-west.
F1    A 2048-byte add frame admitted right      high      Behind an add frame the next one        bench run hold (case A
      behind a short add frame, whose words               starts only once the words ahead are    sweep)
      were still on their way to the transmit             in the transmit FIFO. A word that
      FIFO, took the hold buffer to 257 words,            finds the buffer full is dropped and
      and an overwritten transit frame left               its frame leaves with an inverted FCS
      with a valid FCS.
F2    With the receive clock 200 ppm fast the   high      The next frame follows the word of /T/  bench runs errors (case B)
      idle word after /T/ was never left out,             directly whenever it can start, so the  and pool (case C)
      since the merge's credit kept the FIFO              received idle words are left out (see
      below the waiver's 12 words, and the                G2)
      hold buffer overran.
F3    A stream without idle words at 200 ppm    high      Mended with G1 to G3. No relay of this  project checks hold-offset
      gains a word every 12.8 us. After a                 design sends such a stream, and one is  and hold-ring
      2048-byte add frame the buffer has no               absorbed while the hold buffer has
      room for them, and the relay's own                  room (interface specification, section
      output is such a stream while it drains.            2.2)
F4    A runt whose sequence number byte lies    medium    A frame takes part only if the byte     bench run renumber
      in its FCS advanced its flow's entry.               lies ahead of its FCS
F5    The residence time, registered a cycle    medium    The link delays are registered with     bench run compensation
      after the core's copy, met the new link             the residence time
      delay of the next copy.
F6    Frames right after a core reset took the  medium    The receivers stay in reset until the   bench runs resets_alone
      copy's reset values, and a READ's result            core has its configuration, and the     and resets_min
      changed while its acknowledge crossed.              result loads only while the
                                                          acknowledge is low
G1    A 2048-byte add frame into transit        high      Transmit FIFO of 26 words, with the     bench run hold (its round
      spaced as the relay sent it overflowed              merge's credit counted against 26, and  for this case), project
      the hold buffer at 0 ppm. The count of              the count of section 6 redone for it    check hold-offers
      section 6 took the words ahead of the               (248 words by the count)
      add frame as sent at the port rate and
      16 add words as unsent, and the peak
      reached 257 words.
G2    A stream without idle words, as the       high      Frames sent back to back, with an idle  project checks hold-offset
      relay sent it while draining its hold               word kept after at least one frame in   (400 frames at 200 ppm,
      buffer or under add traffic, overflowed             eight, left out only while the hold     spaced as the relay sends
      a downstream relay 200 ppm slower.                  buffer grows (interface                 them) and hold-ring,
                                                          specification, section 3.3)             bench's transmit spacing
                                                                                                  check
G3    A relay above its 228-word mark left out  high      The kept idle word is left out only     project checks hold-offset
      its kept idle words and passed a run                while the hold buffer holds more than   (bench's spacing check,
      without idle words on, lengthened by                6 words above its base, the level that  which fails the mark) and
      about 64 frames. Six relays at +100 ppm,            the relay's own add frame left          hold-ring (case long_tail,
      each taking one add frame, sent 392 such            (design specification, section 6), so   which fails the mark with
      frames, and a seventh relay 200 ppm slow            its own add frames cost the relays      seven relays)
      overflowed.                                         downstream no idle word
G4    The 32-word transmit FIFOs of G1 took     high      Transmit FIFO of 26 rows of 66 bits,    project check
      the netlist to 54.6 % starting                      receive FIFO of 8 words, and the        utilization-floorplan
      utilization on the outline frozen with              floorplan on the frozen outline         (run r26)
      the RTL, against the specification's                (design specification, section 11.4)
      53 %.
====  ========================================  ========  ======================================  ==========================

2 Status of the covering runs
=============================

Every bench run named in the table passes on the current RTL (sign-off
bench, twelve of twelve runs), and the instrumented latency check measures
14 cycles against the limit of 15 (R6). The hold buffer peaks that the
hold-offers and hold-offset checks measure for rows G1 to G3 are given in
the design specification, section 6. At commit 3f46f19 hold-offers passes
with peaks of 246 and 247 words, and hold-offset passes with peaks of 249
words on streams spaced as the relay sends them. At commit b80b0eb the
hold-ring check passes with no frame lost through five and seven relays,
and its case long_tail changes 3 transit frames on the RTL of 87b39ec,
which has the 228-word mark. The utilization check
of row G4 reads 53.12 % on run r26's floorplan.

The clock runs of R5 and R9 are in records r05 and r08. The first tree
measured 598.5 ps of insertion and 227.1 ps of skew at SS on the tree
stage's placement estimate and added 15,355 hold buffers. The second, with
a leaf driver for each group of registers, a trunk, and a buffer for each
SRAM clock pin, measured 451.4 ps and 137.3 ps on that estimate. Routed and
extracted (r08), the second tree measures 287.2 ps of insertion and 63.0 ps
of skew at SS in func25 (285.1 and 62.0 ps in func10), within the 350 and
80 ps of R5. Up to the final database the flow added 687 clock buffers,
528 clock gate copies and 6,528 hold buffers, within the 10,000 cells that
R9 budgets; r09, with the mended test mux, measures the same and adds
6,538 hold buffers. The sdc and constrained checks of R8 pass in
sign-off's full run on the routed layout of r09 in every mode. In r08
constrained had failed in shift on scan_out[15], whose chain's last
registers the open input of a cloned test mux left without a shift clock.

The H-tree of rows C1 to C8 was built in run r17 (its record). At the
tree stage it measures 358.8 ps of insertion and 82.0 ps of skew at SS in
``func25`` with the derates (17.9 ps of its own spread), so C1 stays
open. The run stopped at the global route, where setup was 52.3 ps short,
so C2's rule has not yet been through detailed routing and the drc check.
Two variants taken to the global route beside it (r18a and r18b) did
not close setup either. The three attempts of C3 left the switch output
at 424 ps at SS.

Run r19 (its record) gives each buffer of the H-tree one grandchild's
share of the loads and gathers each tap region's leaf drivers into
clusters of near-equal load. At the tree stage it measures 347.1 ps of
insertion and 78.4 ps of skew at SS in ``func25`` with the derates
(18.5 ps of its own spread), within C1's limits on the tree stage's
estimate. Its global route sent one level 4 net 120 um round over the
release row, which that estimate does not see, so C1 stays open until a
routed and extracted tree meets it. Setup stood at -21.4 ps after the
global route's repair, and detailed routing was stopped before its end.

Runs r20 and r21 (record r20) keep that tree and place the buffers of a
node that falls on an SRAM at the SRAM's edge on their loads' side, and
trim each level at the cluster inputs below it. At the tree stage the
tree measures 345.8 ps and 77.9 ps at SS in ``func25``. With a tenth of
M6 and M7 held back, the global route dropped the spacing rule of four H
nets and laid parts of them on M5; with M6 and M7 holding back nothing
(r21) every root and level 2 net stayed on M6 and M7, no clock net left
its box, and setup stood at -5.6 ps after the global route's repair. On
the global route r21 reads 356.9 ps and 84.2 ps, and its
detailed routing was stopped before its end, so C1 stays open.

Run r22 (its record) builds the same tree from an empty build folder and
repeats r21 up to detailed routing, which was stopped at the start of its third
iteration, so C1 and C2 stay open. On r16's routed tree the global route
read the insertion 21 ps over the final SPEF, so C1 is judged only on a
routed and extracted tree.
