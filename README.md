# Calendula-RLY

Calendula-RLY is the dual-ring eCPRI downlink relay of a radio unit SoC. It cuts
Ethernet frames through between the west and east ring ports (25GBASE-R or
10GBASE-R), adds link delay and residence time to one-way delay measurement
messages, renumbers the flows that local add traffic joins, recomputes every
FCS, and copies frames for this unit's antenna carriers into release queues
that hand them to the radio datapath at their transmit time. The block is one
flat level, `calendula_rly`, in ASAP7 with twelve SRAM macros, built for a
1171.875 MHz core clock at SS in three modes (`func25`, `func10`, `shift`) on
one netlist and layout.

![Floorplan](doc/images/floorplan.png)

The picture shows the floorplan of run r29, drawn from its final DEF over
the dimmed signal routing on M2 to M7. The die is 316.2 x 197.6 um. The
clock synthesizer's keep-out (79.1 x 59.4 um, with no cells and no routing
on M1 to M7) is hatched at the south-west corner, and the five clock entry
pins lie on its east edge. The eight release buffers (256x128) stand in
a row near the south edge, mirrored in pairs. Each direction's transit hold
buffer (256x64) and sequence table (256x32) sit beside its transmit edge.
Bars outside the outline mark the other 796 pins by interface.
`scripts/layout_image.py` draws it, with the pin groups taken from the pin
table in `flow/calendula_rly/setup.tcl`.

**Status: not signed off.** The head of main differs from release 1.0
in three ways. Run r29 built it to GDS and ran sign-off on it, which
fails on three items (see below), so release 1.0 (r16) remains the last
finished layout.

- The core clock is an H-tree of the flow's own on M6 and M7, and the
  constraints limit fanout to 30 (records `runs/r17_core_clock_htree.rst`
  to `runs/r22_routed_htree.rst`). Run r21's detailed routing stalled on
  three markers. The router now stops at its 32nd iteration and reroutes
  the nets named at the markers left; r27 and r29 had none left there.
- The RTL is mended for the ten faults of design review rows F1 to F6
  and G1 to G4 (section "RTL freeze"): the hold buffer's admission after
  an add frame and a guard that drops a word rather than overwrite one, a
  26-word transmit FIFO that keeps the hold buffer's peak at 248 words by
  the count of the design specification, section 6, a transmit spacing
  that sends frames back to back and keeps an idle word after at least
  one frame in eight, left out only while the hold buffer grows above the
  level that the relay's own add frame left, an 8-word receive FIFO that
  with the transmit FIFO's 66-bit rows brings the netlist back into the
  frozen outline, runts in renumbering, the compensation addend across a
  register update, frames right after a core reset, and the sequence
  command result across a core reset. The bench has a round or a project
  check for each, which fails on the RTL before its repair.
- `core_clk_out` hangs on the H-tree among the leaf drivers, and the
  release, add and time-of-day ports are timed against it at its pin, as
  the locked limits now ask. On r16's layout, where it left ahead of the
  trunk, the release outputs left the outside logic 261 ps of their
  427 ps.

Run r29 builds the head with `make gds` from an empty build folder at
eight threads, from commit 3926849 up to the routing stage and 3a15838
for the final stage (record `runs/r29_head_signoff.rst`). Its stages up
to detailed routing repeat those of r26 to r28 figure for figure:
98,585 cells and 27,959.7 um2 after synthesis, the frozen outline of
316.224 x 197.640 um at 53.12 % starting utilization, +5.7 ps after
placement, and a global route of 1,179,396 um with no overflow. Detailed
routing reaches no marker and no antenna violation, with 965,177 um of
wire. The final stage's threshold swaps change no wire.

The sign-off command (`signoff run signoff/calendula_rly.toml --record`
on r29) passes setup in every mode and corner and hold in `func25` and
`func10`, the port budgets against `core_clk_out` included, as well as
DRC, LVS, routing, gate-level simulation, equivalence, crossings, clocks
and the constraint checks. It fails on three items, each in
`signoff/pending` with its figure and cause:

| Item | Figure (r29) | Limit |
|---|---|---|
| Hold in `shift` | -12.6 ps at SS (18 receive data inputs), -6.5 ps at TT | 0 ps |
| Slew | 522.2 ps at SS on 52 scan enable pins of the release queues | 320 ps |
| Static drop on VDD | 3.06 % at an H-tree node buffer | 3 % |

Two of the project's own checks also fail on r29: core_clk insertion and
skew on the routed H-tree (350.2 ps and 92.4 ps at SS, against 350 and
80 ps) and the switching check on the routed clock path (400 ps at the
worst tree net against 427 ps).

The clock offset is absorbed on every stream that the interface
specification, section 2.2, allows, the output of any relay of this
design included. The hold-offset check (400 frames at 200 ppm, spaced as
the relay sends them, with add frames on an idle lane and offered into
the stream) loses nothing and peaks at 249 words. The hold-ring check
runs five relays in series, and seven in its case long_tail, each fed by
the one before, with their clocks at the extremes of section 2.2 and add
traffic at every relay, and loses no frame. On the RTL before the repair
of row G3, long_tail changes 3 transit frames at its seventh relay
(commit b80b0eb). Streams without idle words, which neither an 802.3 source
nor a relay of this design sends, are absorbed only while the hold buffer
has room, about 177 frames behind an add frame offered into them.

Release 1.1 is not made. Run r16 remains the current layout, built with
`make gds` at commit 7022f40 from a clean checkout and an empty build
folder (record `runs/r16_hold_in_every_mode.rst`). The sign-off command
gave SIGNOFF PASS on it with the release bars at commit c2525e1, under
the locked limits of that commit, in `func25`, `func10` and `shift` at
SS, TT and FF (section "Release 1.0"). It does not meet the present
limits' port budgets (its release outputs leave the outside logic
261 ps of their 427 ps), and it has the RTL faults of rows F1 to F6. Two
of the project's own checks also fail on it: core_clk insertion
(383.5 ps against 350 ps) and skew (120.6 ps against 80 ps), and the
switching check on the routed clock path (424 ps against 427 ps).

## Targets and results

Each figure names the run and the commit whose files built it (see
`runs/index.rst`). Timing is sign-off's, with extracted parasitics and 5 %
OCV.

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Setup, every mode, SS, TT and FF | >= 0 ps | met in every mode and corner (worst +5.0 ps, SS func25) | r29 (3a15838) |
| Hold, func25 and func10 | >= 0 ps | met in every corner (worst +0.5 ps, FF) | r29 (3a15838) |
| Hold, shift | >= 0 ps | missed at SS (-12.6 ps, 18 receive data inputs) and TT (-6.5 ps), met at FF (+0.5 ps); in `signoff/pending` | r29 (3a15838) |
| Slew, capacitance, fanout | Liberty and SDC | slew missed at 52 scan enable pins of the release queues (522.2 ps at SS against 320 ps), in `signoff/pending`; capacitance and fanout (limit 30) met, every port buffered | r29 (3a15838) |
| Clock slew at the registers | <= 60 ps at TT | 46.2 ps worst at TT | r16 (7022f40) |
| DRC | no rule beyond a stock block's | pass (3 of 3 items) | r29 (3a15838) |
| LVS, routing, placement, macros, parasitics, corners, crossings, structure, equiv, rtl, gatesim, clocks, constraints | pass | pass (routing 965,178 um of wire, 0 router markers) | r29 (3a15838) |
| Power grid | every supply pin on its net | pass | r29 (3a15838) |
| Static IR drop | <= 3 % per rail | 3.06 % on VDD at an H-tree node buffer, in `signoff/pending`; 2.71 % on VSS | r29 (3a15838) |
| Power | recorded | 151.9 mW in the workload at TT (r16: 133.2 mW) | r29 (3a15838) |
| Starting utilization | 53 % | 53.12 % of the core less the keep-out, on the frozen outline; 52.76 % at r16 (57.99 % final, all cells but fill) | r26 (3f46f19); r16 (7022f40) |
| SLVT share | <= 32 % of cells | 6.25 % of 124,299 cells | r29 (3a15838) |
| core_clk insertion | <= 350 ps | 350.2 ps at SS in func25 (348.9 ps in func10) on the routed H-tree, 263.5 ps at FF; in `signoff/pending` with the attempts recorded; 383.5 ps on r16's tree | r29 (3a15838); r16 (7022f40) |
| core_clk skew | <= 80 ps | 92.4 ps at SS in func25 (91.5 ps in func10) on the routed H-tree, 33.7 ps without the derates; 72.6 ps at FF; in `signoff/pending`; 120.6 ps on r16's tree | r29 (3a15838); r16 (7022f40) |
| Release, add and time-of-day ports, against `core_clk_out` at its pin | 40 % in (`tod` 50 %), 50 % out, minimum 0 | met in `func25` and `func10` at SS, TT and FF; on r16, where `core_clk_out` left ahead of the trunk, the release outputs left 261 ps of 427 ps | r29 (3a15838); r16 (7022f40) |
| Transit latency | <= 15 core cycles | 14 cycles worst word | 3f46f19 RTL (latency check) |
| Hold buffer and clock offset | no buffered frame lost or corrupted | the sign-off bench's hold rounds pass; 180 add frames offered behind a short transit frame peak at 247 words with none lost; 400 frames at 200 ppm spaced as the relay sends them, with add frames on an idle lane or offered into them, peak at 249 words with none lost; five and seven relays in series at the clock extremes with add traffic lose no frame (peak 249 words); without idle words, which no allowed sender gives, the first loss comes 177 frames in | 3f46f19 RTL (hold-offers, hold-offset); b80b0eb (hold-ring) |
| Switching simulation, RTL with the kit's clock cells | no phase < 427 ps, no frame lost | 427 ps shortest phase, 40 switches, no frame lost or changed | b707c5e RTL (switch check) |
| Switching simulation, routed clock path with SDF | no phase < 427 ps | 423 ps at the switch output, 424 ps at the test mux, 405 ps at core_clk_out and 400 ps at the worst tree net at SS; in `signoff/pending`; three attempts at the switch cells on r16 left 424 ps | r29 (switch-netlist check); r17 section 3 |
| Four-state reset | no control output unknown | none unknown after the resets, on the final netlist | r29 (reset-x check) |
| Scan shift | every chain | 16 of 16 chains, 26,457 scan flops | r29 (scan check) |
| Release throughput | >= 1000 words per 1000 cycles | 1000 | r16 (sign-off bench, workload) |
| Cells | about 50,000 planned | 98,585 synthesized for the head's RTL (98,872 by sign-off's count) and 124,299 in the final database; 97,620 synthesized and 116,836 routed at r16 | r29 (3a15838); r16 (7022f40) |
| Die area | <= 62,499 um2, the outline frozen with the RTL | 62,498.5 um2, the frozen outline, which the floorplan now takes from the setup file | r16 (7022f40); r26 (3f46f19) |

## RTL freeze

The RTL was frozen at commit 030226a. It has since changed only for the
faults of design review rows F1 to F6 and G1 to G4, each with a bench round
or a project check that fails on the RTL before the repair and passes on
the present one.

| Row | Commit | Change |
|---|---|---|
| F1 | 874108b, fe8e2c6 | an add frame behind another starts once that frame's words are in the transmit FIFO; a transit word that finds the hold buffer full is dropped and its frame leaves with an inverted FCS |
| F2 | 3fb6057, 44c8cf2 | the idle word after a frame was left out while transit words waited in the hold buffer; the spacing of row G2 replaces that rule |
| F4 | 2e0ce8f | a frame takes part in renumbering only if its sequence number byte lies ahead of its FCS |
| F5 | 14aa4dc | the link delays are registered with the residence time |
| F6 | 275d6db, 5bd1aa6 | the receivers stay in reset until the core has its configuration; the sequence command result loads only while its acknowledge is low |
| G1 | 44c8cf2, 3f46f19 | the transmit FIFO holds 26 words and the merge's credit counts against 26, so the hold buffer peaks at 248 words by the count behind an add frame admitted at 11 |
| G2 | 44c8cf2, 3f46f19 | the transmitter sends the next frame directly behind the word of /T/ when it can start and keeps one idle word after at least one frame in eight |
| G3 | 3f46f19 | the kept idle word is left out only while the hold buffer holds more than 6 words above its base, the level that the relay's own add frame left, so a relay passes on no more of a run without idle words than its clock offset forces (the bench's spacing check in hold-offset and hold-ring's seven-relay case long_tail, which changes 3 transit frames, fail an RTL with the old mark) |
| G4 | 3f46f19 | transmit FIFO rows of 66 bits, 26 deep, an 8-word receive FIFO, and the floorplan on the frozen outline: 53.12 % starting utilization |

The frozen outline, which the locked limits hold as the goal
`die_area_um2` (at most 62,499), is given below. The floorplan takes it
from the setup file. With row G1's first fix, 32-word transmit FIFOs, the
netlist would have started at 54.6 % on it (run r25); row G4 brings it
back to 53.12 % (run r26).

| Figure | Value |
|---|---|
| die width | 316.224 um |
| die height | 197.640 um |
| die_area_um2 | 62,498.5 |
| SRAM keep-out of the clock synthesizer | 79.056 x 59.400 um at the south-west corner |
| starting utilization, cells and macros over the core less the keep-out | 53.12 % in r26 (target 53 %) |

## Sign-off and the project's own checks

`make signoff` builds every stage, streams the GDS, runs
`signoff run signoff/calendula_rly.toml` and then `make project-checks`,
which runs the checks that the command does not make and leaves one line
each in `build/calendula_rly/reports/project_checks.txt`: utilization at
the floorplan and on the final database, SLVT share, core_clk insertion
and skew (`scripts/clock_tree.tcl`, on the final stage's SPEF), transit
latency, the switching simulation on the RTL and on the routed clock path
with SDF at SS and FF, the four-state reset simulation, the scan shift
through every chain, the hold buffer against add frames offered behind a
short transit frame (`scripts/hold_offers.py`), and the clock offset on
400 frames at 200 ppm, spaced as the relay sends them or without idle
words (`scripts/hold_offset.py`), and frames lost or changed through five
or seven relays in series at 100 ppm clock offsets with add traffic, from
an 802.3 source or one spaced as the relay sends (`scripts/hold_ring.py`).
Each was seen to fail on a bad input. A miss of one of them stands in
`signoff/pending` under a key without a colon.

`make handoff` builds the views that chip integration takes (GDS, abstract
LEF, netlist, SPEF at SS and FF, constraints by mode, and a Liberty model
per mode at SS and FF) from the final database, and fails when one is
missing or empty. `doc/integration.rst` describes them with the pins,
clocks, budgets, resets, test modes, supply pins and open items.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `calendula_rly.sv` |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | SDC for `func25`, `func10` and `shift` (ps, fF) |
| `flow/lib/`, `flow/calendula_rly/` | Tcl flow library and the block's setup, floorplan, power grid, clock, shift and ECO files |
| `scripts/`, `tests/` | the project's own checks and their testbenches |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, mutant survivors |
| `runs/` | run table and records |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout and the `signoff` command, which is the project's sign-off,
with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Test

```
make ci
```

runs `signoff run signoff/calendula_rly.toml --only
lock,design,bench,coverage,mutants` and, beside it, the flow from synthesis
through placement at four threads with its constraint checks, `signoff run
--early` on the placed database, and the floorplan check. `make place`,
`make cts`, `make route` and `make gds` run the flow stage by stage under
`build/calendula_rly/`, and `make report STAGE=final` times every mode
at SS and FF on the final SPEFs, one corner a session as sign-off does.
`make signoff` rebuilds every stage and runs the full sign-off with the
project's own checks. Detailed routing peaked at
47.6 GB at eight threads in r27 (46.0 GB in r16, 32.1 GB in r09), so
nothing else of size may run beside it on a 47 GB machine. Preloading
jemalloc did not lower it (record r27). From an empty build folder,
`make gds` took 177 min at eight threads in r16 and 3 h 47 min in r29
(1 h 39 min to the hold sessions, 1 h 54 min of detailed routing), and
sign-off took a further 68 min in r16. The same build took about seven
hours in r28, whose detailed routing passes each took about twice as
long as r29's, with the landing checks beside its first stages.
The bench's twelve runs take 49 s together (sign-off at da7ae81), over the 40 s that
the sign-off command's help asks for, which lengthens the mutants and
gate-level runs.

## Release 1.1

Release 1.1 is to ship the H-tree, the RTL repairs and the port timing
against `core_clk_out` from one `make signoff` on its commit. It is not
made: sign-off on the head's routed layout (r29) fails on hold in
`shift`, slew at scan enable pins and static drop on VDD, so release 1.0
below is the current release, and commit c2525e1 still builds its
layout.

## Release 1.0

Release 1.0 is commit c2525e1 with the layout of run r16.

| Item | Value |
|---|---|
| Layout | r16: `make gds` at commit 7022f40, from a clean checkout and an empty build folder, eight threads, 177 min |
| Release commit | c2525e1, which changes only `signoff/pending` and `runs/signoff.csv` against 7022f40, so every stage key of r16 stands for it |
| Full sign-off | `signoff run signoff/calendula_rly.toml --record` at 7022f40: SIGNOFF FAIL, 26 checks passed; `drc`, `slack` and `record` failed only on their open-items rows, under which nothing failed |
| Project checks | `make project-checks` at 7022f40, beside the sign-off: 7 of 9 pass; clock-tree and switch-netlist fail |
| Release bars | `signoff run signoff/calendula_rly.toml --release` at c2525e1: SIGNOFF PASS, 29 checks passed, none failed (not applicable: frozen, antenna, rebuilt, levels, faults) |
| Views | `make handoff` at c2525e1 on r16's build: GDS, abstract LEF, netlist, SPEF at SS and FF, constraints of each mode, and Liberty for each mode at SS and FF; 14 views, all present |

The figures of both sign-off runs are those of the table of targets
above. `make signoff` runs `make gds`, the sign-off command and
`make project-checks` one after another. Here the last two ran side by
side (68 and 23 minutes), and the sign-off command had `--record` added.

The sign-off command passes with the release bars, but two of the
project's own checks fail, so the block is not signed off. Still open,
each with its figure in `signoff/pending`:

| Item | Figure (r16) | Limit |
|---|---|---|
| core_clk insertion, SS | 383.5 ps in func25, 382.0 ps in func10 | 350 ps |
| core_clk skew | 120.6 ps at SS and 98.4 ps at FF in func25 | 80 ps |
| Switching simulation on the routed clock path | 424 ps at the switch output at SS, 398 ps at the worst tree net | 427 ps |
| SRAM timing | typical-only views, so every figure that rests on the SRAMs is an estimate | - |

## Bench coverage and surviving mutants

The bench reaches 99.3 % of the RTL's lines and 98.5 % of its branches, and
catches 27 of 30 drawn mutants (one more proved equivalent by the sign-off
command) and 15 of 20 in control logic (the bars are 26 and 14), in the
sign-off subset at da7ae81. Of the eight survivors, four are equivalent to
the design for every reset that the specification allows (21, 92, 99, 105)
and four stay because no check at the ports can see them (1, 23, 102, 104).
`doc/mutants.rst` gives each one's place and the argument or reason. Among
the lines that the bench leaves unreached is the hold buffer's second noted
frame end (`egress_merge`, a frame end noted while another waits).
