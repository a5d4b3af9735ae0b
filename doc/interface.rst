==========================================
Calendula-RLY interface specification
==========================================

This document gives what is seen at the ports and registers of
``calendula_rly``, fully enough to build a testbench from. Every figure
that a test needs is stated here once. Times are in core clock cycles
unless a unit is given.

1 Overview
==========

The relay carries Ethernet frames between its west and east ring ports.
The eastbound lane receives on the west port (``rxw_*``) and transmits
on the east port (``txe_*``), and the westbound lane receives on the
east port (``rxe_*``) and transmits on the west port (``txw_*``). Local
add traffic joins the eastbound lane at ``adde_*`` and the westbound lane
at ``addw_*``. Received eCPRI frames for this unit's antenna carriers are
copied into release queues and leave on ``rel_*`` at their transmit time.
Configuration and counters are reached over the register ring
(``ring_*``).

2 Ports
=======

2.1 Port list
-------------

The ports of ``calendula_rly`` are listed in the table below. Every
output is registered, except ``core_clk_out`` and ``scan_out``.

=================  =====  =====  ============  =============================================
Port               Dir    Bits   Clock         Function
=================  =====  =====  ============  =============================================
syn_clk_25g        in     1      (clock)       synthesizer output, 1171.875 MHz
syn_clk_10g        in     1      (clock)       synthesizer output, 468.75 MHz
core_clk_sel       in     1      async         0 selects 25G, 1 selects 10G
scan_clk           in     1      (clock)       test clock, 100 MHz, shift only
core_rst_n         in     1      async         core reset, active low
core_clk_out       out    1      (clock)       switched core clock, forwarded
rxw_clk            in     1      (clock)       west receive clock from the PCS
rxw_rst_n          in     1      async         west receive reset, active low
rxw_data           in     64     rxw_clk       west receive data, lane i in bits 8i+7:8i
rxw_ctrl           in     8      rxw_clk       west receive control, bit i for lane i
txw_data           out    64     tx_clk        west transmit data
txw_ctrl           out    8      tx_clk        west transmit control
rxe_clk            in     1      (clock)       east receive clock
rxe_rst_n          in     1      async         east receive reset, active low
rxe_data           in     64     rxe_clk       east receive data
rxe_ctrl           in     8      rxe_clk       east receive control
txe_data           out    64     tx_clk        east transmit data
txe_ctrl           out    8      tx_clk        east transmit control
tx_clk             in     1      (clock)       transmit clock of both ports
tx_rst_n           in     1      async         transmit reset, active low
rel_valid          out    1      core_clk      release word valid
rel_ready          in     1      core_clk      radio datapath ready
rel_data           out    128    core_clk      release word, byte 0 in bits 7:0
rel_queue          out    5      core_clk      queue of the frame
rel_sop            out    1      core_clk      first word of a frame
rel_eop            out    1      core_clk      last word of a frame
rel_bytes          out    4      core_clk      valid bytes in the last word, 0 means 16
adde_valid         in     1      core_clk      eastbound add word valid
adde_ready         out    1      core_clk      eastbound add word taken
adde_data          in     64     core_clk      add word, byte 0 in bits 7:0
adde_sop           in     1      core_clk      first word of a frame
adde_eop           in     1      core_clk      last word of a frame
adde_bytes         in     3      core_clk      valid bytes in the last word, 0 means 8
addw_*             both   71     core_clk      westbound add port, as adde_*
cfg_clk            in     1      (clock)       register ring clock, 100 MHz
cfg_rst_n          in     1      async         register reset, active low
ring_in_valid      in     1      cfg_clk       ring word valid
ring_in_cmd        in     2      cfg_clk       command
ring_in_addr       in     16     cfg_clk       register address
ring_in_data       in     32     cfg_clk       write data or read result
ring_out_*         out    51     cfg_clk       next hop of the ring, as ring_in_*
tod                in     80     core_clk      time of day, seconds 79:32, nanoseconds 31:0
scan_mode          in     1      static        test mode
scan_en            in     1      scan_clk      scan shift enable
scan_in            in     16     scan_clk      scan chain inputs
scan_out           out    16     scan_clk      scan chain outputs, 0 unless scan_mode is 1
=================  =====  =====  ============  =============================================

The release, add and time-of-day ports are synchronous to the switched
core clock. The radio datapath, the add sources and the time-of-day
source must be clocked from ``core_clk_out``, so that a core clock switch
stops and restarts both sides on the same edges.

2.2 Clocks and modes
--------------------

The core clock is selected by ``core_clk_sel``. The switch is glitch
free. Each side's enable is synchronized in its own clock and handed over
only after the other side has stopped, so a switch stops ``core_clk_out``
for a few cycles of each input (under 12 ns) and never emits a high or
low phase shorter than the faster input's phase (427 ps at 25G, with
each source phase rounded to the nearest picosecond). While ``core_rst_n`` is low the switch
runs from ``syn_clk_25g``, and it settles on the selected input after
reset. Outside a core reset the synthesizer output that is not selected
may stop. It must run before ``core_clk_sel`` selects it.

``scan_mode`` replaces every clock by ``scan_clk``. It is changed only
while every reset input is low and ``scan_clk`` is stopped. With
``scan_en`` low the flip-flops capture on ``scan_clk``, and only the
register ring is specified then. It passes and answers words on
``scan_clk``.

The SoC orders mode changes. The core clock goes to 25G before the port
clocks do, and the port clocks go to 10G before the core clock does.

The modes are listed below.

======  =========  ================================  ==================
Mode    core_clk   rxe_clk, rxw_clk, tx_clk          cfg_clk
======  =========  ================================  ==================
func25  853.33 ps  2560 ps (390.625 MHz)             10 ns
func10  2133.3 ps  6400 ps (156.25 MHz)              10 ns
shift   10 ns      10 ns (scan_clk)                  10 ns (scan_clk)
======  =========  ================================  ==================

The receive and transmit port clocks of one relay may differ by up to
200 ppm. This holds when each port clock is within 100 ppm of nominal,
as 802.3 requires, and a ring of relays is specified on that assumption,
each relay receiving what the relay before it sends. A transmitter
absorbs a transmit clock slower than its receive clock by sending fewer
words than it receives. Only whole idle words between frames can be left
out, because frames start only in lane 0 and every word of a frame is
sent. The relay sends a frame of L bytes in at most L + 16 bytes of
words, its frames back to back where it can, and keeps one idle word
after at least one frame in eight (section 3.3).

The kept idle word is left out only while the hold buffer grows more
than 6 words above its base, the level that the relay's own last add
frame left (section 3.3). The buffer grows above its base only while the
received stream brings more words than the transmitter sends with the
kept idle words, that is while the relay's own clock offset or a
shortfall of idle words in the received stream forces it. A relay
therefore leaves out kept idle words no faster than it must, and its add
frames, which it drains only by the idle words that the received stream
carries beyond the kept ones, cost the relays downstream no idle word.
Along a ring the kept idle words left out in this way add up to at most
the offset between the clock of the stream that enters the ring and the
transmit clock of the last relay, at most 200 ppm. For 2048-byte frames
that is 0.41 words in eight frames (2064 words), against the one idle
word in eight frames that every relay keeps, so each relay receives at
least 0.59 idle words in eight frames, more than its own offset needs.

While nothing is left out, a stream of back-to-back 2048-byte frames
adds one word to the hold buffer about every 19 frames (12.8 us at 25G)
at a transmit clock 200 ppm slower. The streams that are absorbed at
that offset are given below.

======================================  =========================================================
Received stream                         Absorbed
======================================  =========================================================
gaps of 12 bytes on average, as 802.3   always. With the 8-byte preamble a frame takes L + 20
sources send                            bytes, at least 4 more than the relay needs, and 200 ppm
                                        of a 2048-byte frame is 0.4 bytes.
the output of a relay of this design,   always. A 2048-byte frame needs 0.05 words left out, and
fed by either kind of stream, with      the stream carries at least 0.59 idle words in eight
every clock of the ring within 100 ppm  frames, 0.074 a frame.
of nominal
fewer idle words than these, which      while the hold buffer has room. With no idle words at all,
neither kind of sender gives            behind a 2048-byte add frame offered into the stream, the
                                        first transit frame is lost about 177 frames (117 us at
                                        25G) in, and behind one taken on an idle lane about 350
                                        frames (232 us) in.
======================================  =========================================================

A stream that stays without idle words for longer than the hold buffer's
room allows, at a receive clock 200 ppm fast, cannot be absorbed by a
transmitter that only leaves out idle words. It fills the hold buffer,
and transit words are then discarded as section 4.7 gives.

3 Receive and transmit ports
============================

3.1 PCS words
-------------

Each port clock cycle carries one 64-bit word of eight byte lanes. Lane
0 (bits 7:0) is first on the line. A control bit of 1 marks a control
character in its lane. The characters below are used.

=========  =====  ===========================================
Character  Value  Use
=========  =====  ===========================================
/I/        0x07   idle
/S/        0xFB   start, in lane 0 or lane 4
/T/        0xFD   terminate, in the lane after the last byte
/E/        0xFE   error
=========  =====  ===========================================

A frame starts with /S/, six preamble bytes 0x55 and the start frame
delimiter 0xD5, all but /S/ as data. With /S/ in lane 4, lanes 0 to 3
of that word are idle and the delimiter is in lane 3 of the next word.
The frame follows the delimiter, from the first byte of the destination
address to the last byte of the FCS, and is ended by /T/. Lanes after
/T/ in its word are idle.

3.2 Receive
-----------

The receiver accepts /S/ in lane 0 or lane 4 and realigns the frame so
that its first byte is in lane 0 of the core-side word. The words enter
an 8-word asynchronous FIFO. A frame is marked in error when:

- its FCS is wrong,
- it holds /E/ or any control character between the delimiter and /T/
  (the byte forwarded in that lane is free),
- /S/ arrives before /T/ (the open frame ends there, and whether the four
  idle lanes ahead of an /S/ in lane 4 count as its bytes is free),
- it is shorter than 64 bytes (a runt), or
- it is longer than 2048 bytes (it is cut at 2048 bytes and the rest is
  discarded up to /T/).

A frame in error is forwarded with its FCS field replaced by the
inverted FCS of the bytes before it, is never copied, and is counted in
``RX_BAD``. The preamble is not checked beyond /S/ and the delimiter's
position.

A frame shorter than 4 bytes may leave as a frame in error of at most 8
bytes, or not at all.

3.3 Transmit
------------

The transmitter sends /S/ in lane 0 only, followed by the standard
preamble and delimiter in the same word. A frame starts once 8 of its
words, or its last word, are in the 26-word transmit FIFO. Between frames
the transmitter keeps to the rules below.

- After the word that holds /T/, the next frame's /S/ word follows
  directly when that frame can start. This holds for /T/ in any lane, and
  for the separate /T/ word after a frame whose last word is full.
- After seven frames in a row, each followed directly by the next /S/,
  the next frame end is followed by at least one idle word.
- While the egress hold buffer (section 4.7) grows, that frame end is
  followed directly as well. The buffer grows once it holds more than 6
  words above its base, and stops growing once it holds 2 words or fewer
  above the base. The base is the buffer's level while an add frame is
  taken, and after that the lowest level since. The transmitter takes
  this through a synchronizer, a few transmit clock cycles late.
- Idle words are sent whenever no frame can start, and every lane of an
  idle word is /I/.

If the FIFO runs empty inside a frame (an underrun), the frame is ended
with /E/ in the next lane followed by /T/. Underrun cannot occur in
normal operation. The testbench treats any /E/ on a transmit port as a
failure except where a test provokes one.

4 Frame processing
==================

4.1 Frame format
----------------

Byte offsets count from the first byte of the destination address. The
Ethernet type is at bytes 12 and 13, or at 16 and 17 behind one 802.1Q
tag (type 0x8100 at bytes 12 and 13). Let h be 14 without a tag and 18
with one. An eCPRI frame has type 0xAEFE, and its common header is at
h: revision in the upper four bits of byte h (1 is the only revision
processed), message type at h+1, payload size at h+2 and h+3. Multi-byte
fields are big-endian.

The fields that the relay reads or writes are listed below.

=========================  ==============  =====================================
Field                      Bytes           Message types
=========================  ==============  =====================================
eAxC ID (PC_ID or RTC_ID)  h+4, h+5        0, 1, 2, 3
sequence number            h+6             0, 1, 2, 3
transmit time, seconds     h+8, h+9        0, 2 (low 16 bits of the seconds)
transmit time, ns          h+10 to h+13    0, 2
compensation value         h+16 to h+23    5 (one-way delay measurement)
=========================  ==============  =====================================

The transmit time is this system's own application header, placed at
the start of the payload of IQ data (type 0) and real-time control
(type 2) messages.

4.2 Transit
-----------

Every received frame of 4 bytes or more is forwarded to the other port,
whether or not it is copied. The only changes are the compensation value (4.3), the
sequence number (4.5) and the FCS, which is recomputed on every frame
that leaves. A frame in error leaves with the inverted FCS. Frames keep
their order within a lane.

Transit latency, from the read of a word out of the receive FIFO to its
write into the transmit FIFO, is at most 15 core cycles for every word
when the frame meets no add traffic and the hold buffer is empty. The
bound is for frames of 64 bytes or more. A runt of message type 5 whose
FCS lies in the word held for the compensation field (33 to 35 bytes,
or 41 to 43 behind a tag) can take up to 17 cycles; it leaves in error
in any case.

4.3 One-way delay compensation
------------------------------

For every received eCPRI revision 1 frame of message type 5, the 64-bit
compensation value (in units of 2^-16 ns) is increased, modulo 2^64, by
``LINK_DELAY_W`` for a frame received on the west port or
``LINK_DELAY_E`` for one received on the east port, plus
``RESIDENCE_25G`` or ``RESIDENCE_10G`` as the core clock's mode is 25G
or 10G in the cycle of the add. A frame in flight across a clock switch
may get either value. The field is rewritten even in a frame in error. A frame
too short to hold the eight bytes of the field (FCS bytes counted) is
not changed.

4.4 Local copy
--------------

A received frame is copied when all of these hold: ``CONTROL.COPY_EN`` is
1, it is eCPRI revision 1 of message type 0 or 2, and its eAxC ID
matches an enabled queue, that is ``(eaxc ^ QUEUE_MATCH[q].value) &
QUEUE_MATCH[q].mask`` is 0 with ``QUEUE_CTRL[q].enable`` set. The lowest
matching queue takes the frame. A frame of 32 bytes or fewer is never a
copy. Frames already stored are released even if their queue is disabled
or its match changes later. A copy is stored whole, as received, with its
FCS, and only if the frame ends without error.

A copy is dropped and counted when the frame is in error
(``COPY_DROP_ERR``), when no free row is left while it is stored
(``COPY_DROP_ROW``), or when its transmit time lies more than
``HORIZON_NS`` nanoseconds after the time of day at its last word,
measured with the seconds difference of section 4.6
(``COPY_DROP_HORIZON``). A dropped copy is counted once, in the first of
these that applies. A stored copy is counted in ``COPY_FRAMES``.

The release buffer holds 256 rows of eight 128-bit words (32 KB),
shared by all queues. A frame takes one descriptor word plus
ceil(length / 16) data words, rounded up to whole rows, so a 2048-byte
frame takes 17 rows and a 64-byte frame one.

4.5 Sequence renumbering
------------------------

Renumbering applies to frames that leave a transmit port, transit and
add frames alike, when ``CONTROL.RENUM_EN`` is 1. A frame takes part if
it is eCPRI revision 1 of message type 0 to 3 and its destination
address equals a valid entry m of the MAC table (the lowest such m).
The frame must hold the sequence number byte ahead of its FCS. Its index in the lane's
sequence table is ``eaxc[7:0] ^ (m << 5)``. The
entry at that index belongs to the frame's flow if it is assigned and
holds the same eAxC ID and MAC index m.

- If the entry belongs to the flow and is not yet seeded, the frame
  keeps its number, and the entry is seeded with the number plus one.
- If the entry belongs to the flow and is seeded, the frame's number is
  replaced by the entry's next number, which then advances by one
  (modulo 256).
- If the entry is assigned to another flow, the frame keeps its number
  and is counted in ``RENUM_PASS_E`` or ``RENUM_PASS_W`` (by transmit
  port).
- Otherwise the frame keeps its number.

Entries are assigned, freed and read through ``SEQ_CMD`` (section 7).
Flows that local traffic does not join need no entry. Both tables are
cleared while ``core_rst_n`` is low.

4.6 Release
-----------

Each queue keeps one chain of frames for each lane, in the order in
which their last words arrived. A chain's head frame is due when the
time of day is at or past its transmit time. The comparison takes the
16-bit difference of the seconds fields as signed, with a borrow from
the nanoseconds, so transmit times up to 32,768 s either side of the
time of day compare correctly across the seconds wrap. The horizon is
applied only when a frame is copied, so a stored frame waits for its
time even if ``tod`` later steps back.

When both chains of a queue have a due head, the one with the earlier
transmit time leaves first, and the eastbound one on a tie. Earlier is
judged with the same signed 16-bit difference. Queues with a due head are
served round-robin, one whole frame at a time. A frame picked for release
leaves even if ``tod`` steps back meanwhile. A frame leaves as
consecutive words on ``rel_*``, 16 bytes a word, with ``rel_queue``
constant through the frame and ``rel_bytes`` giving the bytes of its last
word (0 meaning 16). Frames may follow each other with no idle cycle,
even 64-byte frames from one queue.

The first word of a frame that becomes due while the port is idle and
``rel_ready`` is high appears 4 to 24 cycles after the first ``tod``
value at or past its transmit time. The cycles are counted from the core
clock edge that first samples that ``tod`` value to the edge after which
``rel_valid`` shows the word. ``rel_valid`` and the word stay stable
while ``rel_ready`` is low.

4.7 Add ports
-------------

A word moves when ``valid`` and ``ready`` are both high at a clock edge.
A frame begins when its ``sop`` word is taken. An add source presents a
frame from its ``sop`` word to its ``eop`` word with ``valid`` held high;
``ready`` may go low at any time. Add frames carry their four FCS bytes,
whose value is ignored, since the FCS is recomputed. Add frames are not
compensated. The frame length rules of 3.2 apply. A frame cut at 2048
bytes is not counted as an abort.

If ``valid`` goes low inside a frame, the frame is aborted. What has
already been taken leaves with an inverted FCS (its last word counted as
eight bytes), the rest of the frame (up to the next ``eop``) is
discarded, and the abort is counted in ``ADD_ABORT_E`` or
``ADD_ABORT_W``. A ``sop`` word ends the discard of an aborted frame and
starts a new frame. A ``sop`` word inside a frame also aborts the open
frame and starts a new one.

An add frame starts only at a transit frame boundary, only when the
transit hold buffer is empty, only when the transmit FIFO and the words
on their way to it hold 11 words or fewer, and, behind another add
frame, only once every word of that frame has reached the transmit FIFO.
An add frame whose ``sop`` word has been taken waits for these conditions
with ``ready`` low, and transit frames pass it meanwhile. While the
received stream brings no idle words beyond those that the transmitter
keeps, as at a relay whose transmit clock is slower than that of the relay
before it, the transmit FIFO stays above 11 words and the add frame waits
until the stream brings more. Transit words that arrive once an add frame
has started are held in the 256-word hold buffer and drain ahead of any
later add frame. A transit
word that finds the hold buffer full is discarded, and the frame that
loses it leaves with an inverted FCS. The buffer does not fill on the
streams that section 2.2 gives as absorbed. ``ready`` depends on no input
of the same cycle.

4.8 Time of day
---------------

``tod`` is sampled on every core clock edge. The seconds field is 48
bits and the nanoseconds field counts from 0 to 999,999,999. The release
logic uses the low 16 bits of the seconds.

5 Register ring
===============

Ring words travel on ``ring_in_*`` and leave on ``ring_out_*`` exactly
two ``cfg_clk`` cycles later, one word a cycle at most. The commands are
listed below.

====  ==============  ==========================================
cmd   Name            Meaning
====  ==============  ==========================================
0     read request    read the register at addr
1     write request   write data into the register at addr
2     read response   data holds the value read
3     write response  the write was done
====  ==============  ==========================================

The relay answers requests with ``addr[15:8]`` equal to 0x40. A read
request leaves as a read response with the register value in ``data``,
and a write request leaves as a write response with ``data`` unchanged.
An unmapped address in the window reads 0 and ignores writes. Other
requests and all responses pass unchanged. Invalid cycles pass as
invalid cycles.

6 Registers
===========

Each register is 32 bits, at the address ``0x4000 + offset``. The
register file is on ``cfg_clk``. The core works from a copy, which is
replaced as a whole within 64 ``cfg_clk`` cycles after each write, so a
frame sees either the old or the new value of a register, never a mix of
their bits. STATUS and the counters are mirrors of core state, refreshed
at least every 40 ``cfg_clk`` cycles, and read 0 from core reset until
the first refresh.

The registers are listed below (RW read-write, RO read-only, WO write
only; a WO register reads 0).

========  ===================  ====  ===========  ==================================================
Offset    Name                 Type  Reset        Fields
========  ===================  ====  ===========  ==================================================
0x00      ID                   RO    0xCA1E0001   block identity
0x01      CONTROL              RW    0x00000003   0 COPY_EN, 1 RENUM_EN
0x02      LINK_DELAY_W         RW    0x00000000   link delay of the west port, 2^-16 ns
0x03      LINK_DELAY_E         RW    0x00000000   link delay of the east port, 2^-16 ns
0x04      RESIDENCE_25G        RW    0x00640000   residence time at 25G (100 ns), 2^-16 ns
0x05      RESIDENCE_10G        RW    0x00FA0000   residence time at 10G (250 ns), 2^-16 ns
0x06      HORIZON_NS           RW    0x00989680   29:0 copy horizon in ns (10 ms)
0x08      STATUS               RO    0x00000000   0 MODE_10G, 16:8 FREE_ROWS
0x10+2m   MAC_LO[m], m=0..7    RW    0x00000000   address bits 31:0
0x11+2m   MAC_HI[m], m=0..7    RW    0x00000000   15:0 address bits 47:32, 31 VALID
0x20+2q   QUEUE_MATCH[q]       RW    0x00000000   15:0 value, 31:16 mask
0x21+2q   QUEUE_CTRL[q]        RW    0x00000000   0 ENABLE
0x50      SEQ_CMD              WO    -            see 7
0x51      SEQ_WDATA            RW    0x00000000   15:0 eAxC ID, 18:16 MAC index
0x52      SEQ_RDATA            RO    0x00000000   entry read by the last READ
0x53      SEQ_STATUS           RO    0x00000000   0 BUSY, 1 DONE
0x60      RX_FRAMES_W          RO    0            frames received on the west port, in error or not
0x61      RX_FRAMES_E          RO    0            frames received on the east port, in error or not
0x62      RX_BAD_W             RO    0            west frames in error
0x63      RX_BAD_E             RO    0            east frames in error
0x64      TX_FRAMES_W          RO    0            frames sent on the west port
0x65      TX_FRAMES_E          RO    0            frames sent on the east port
0x66      ADD_ABORT_E          RO    0            eastbound add frames aborted
0x67      ADD_ABORT_W          RO    0            westbound add frames aborted
0x68      COPY_FRAMES          RO    0            copies stored
0x69      COPY_DROP_ROW        RO    0            copies dropped for want of a row
0x6A      COPY_DROP_ERR        RO    0            copies dropped for an error
0x6B      COPY_DROP_HORIZON    RO    0            copies dropped beyond the horizon
0x6C      RENUM_PASS_E         RO    0            frames to the east port passed unrenumbered
0x6D      RENUM_PASS_W         RO    0            frames to the west port passed unrenumbered
0x6E      REL_FRAMES           RO    0            frames released
========  ===================  ====  ===========  ==================================================

Bits that a register does not define read 0 and ignore writes. Queue
registers exist for q below the number of release queues (8); the others
in 0x20 to 0x4F read 0. A MAC address is compared with its bit 47 as the
first bit of the first byte on the line, so MAC_HI[m] bits 15:8 hold the
first byte. Counters are 32 bits, wrap, and are cleared by
core reset only. TX_FRAMES counts frames written into the transmit FIFO.
STATUS.FREE_ROWS is the number of free release buffer rows, 256 when
all queues are empty.

7 Sequence table access
=======================

A write to ``SEQ_CMD`` starts one command on one lane's table and sets
``SEQ_STATUS.BUSY``. A write while BUSY is 1 is ignored. When the
command is done, BUSY falls and DONE rises, within 200 ``cfg_clk``
cycles; DONE falls at the next write to ``SEQ_CMD``.

==========  ==========================================================
SEQ_CMD     Meaning
==========  ==========================================================
7:0         index (READ and FREE)
8           table: 0 eastbound (east transmit port), 1 westbound
13:12       operation: 0 READ, 1 ASSIGN, 2 FREE, 3 CLEAR
==========  ==========================================================

READ copies the entry at the index into ``SEQ_RDATA``. ASSIGN writes an
assigned, unseeded entry with next sequence number 0 for the flow in
``SEQ_WDATA`` at the index ``eaxc[7:0] ^ (mac_index << 5)``, replacing
what was there. FREE clears the entry at the index. CLEAR clears the
whole table. A command and a frame that use the same entry in the same
cycle are ordered with the command last. An entry reads as below.

=======  ===============================
Bits     Field
=======  ===============================
31       assigned
30       seeded
29:27    MAC index
23:8     eAxC ID
7:0      next sequence number
=======  ===============================

8 Resets
========

Each input reset is asserted asynchronously and released in its own
clock domain. Its minimum length is 1 us. The table below gives what a
reset of one domain alone does. Resets may overlap in any order; the
effects add.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
core_rst_n  Clears the lanes' core side, the hold buffers, the release queues
            (stored frames are lost) and the counters, and clears both
            sequence tables. The register file keeps its values, and the core
            takes them again after the reset. ``adde_ready``, ``addw_ready``
            and ``rel_valid`` are 0 from the third core clock edge after
            ``core_rst_n`` falls until the core has its configuration again,
            within 100 cycles of cfg_clk after the reset. Frames whose /S/
            arrives before then are discarded whole and counted nowhere, as
            during the reset, and reception restarts at the next /S/ after
            it. A frame whose /S/ arrives 4 or more receive clock cycles after
            ``adde_ready`` and ``addw_ready`` rise is received. A frame being
            transmitted ends with /E/ and /T/. A sequence
            command that the reset meets, or that is written during it, ends
            with DONE. One that had not yet run has no effect, and a READ
            then returns 0.
rxw_rst_n,  Clears that port's receiver. A frame in flight from it is ended at
rxe_rst_n   once on the core side and leaves with an inverted FCS, after at
            most 8 bytes more, whose values are free. Words received during
            the reset are ignored, and reception restarts at the next /S/
            after it.
tx_rst_n    Clears both transmitters. Both transmit ports send /I/ during the
            reset. Frames reaching the transmit FIFOs during it are discarded,
            and transmission restarts with the next frame whose first word
            reaches the FIFO after it.
cfg_rst_n   Returns the registers to their reset values, which the core then
            takes. Ring words arriving during the reset, and in the first two
            cycles after it, are dropped; ``ring_out_valid`` is 0 meanwhile.
==========  ==================================================================

An access in the first cycle in which a port can take it after a reset
(``adde_ready`` or ``addw_ready`` high, ``rel_ready`` with ``rel_valid``,
or the third ``cfg_clk`` edge after ``cfg_rst_n`` rises) is handled
like any other.

9 Contention
============

The outcome where requests meet on one resource is given below.

======================================  ==========================================================
Case                                    Outcome
======================================  ==========================================================
Both lanes copy into one queue at once  Each copy fills its own rows. Each frame joins its own
                                        lane's chain when its last word arrives, so both are kept
                                        intact, and each lane's frames leave in arrival order.
Copy write and release read on a bank   The read goes first, and the write waits in its copy
                                        queue. A read never waits.
Add frame and transit frame             A transit frame in progress finishes first, and transit
                                        frames pass a waiting add frame until it can start (4.7).
                                        Transit words arriving during an add frame wait in the
                                        hold buffer, and leave in order before any later add
                                        frame.
Register write and traffic using it     Each frame sees the old or the new value, whole.
Sequence command and frame on an entry  The frame's lookup is done first, then the command.
Two due queues                          Round-robin, one frame at a time.
Two due chains in one queue             Earlier transmit time first; eastbound on a tie.
Resets together                         Each has its own effect, as in 8.
======================================  ==========================================================
