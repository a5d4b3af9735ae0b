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

![Routed block](doc/images/routed.png)

The picture shows the routed block of run r09 (M1 to M6; the M7 supply
straps are left out): the clock synthesizer's keep-out at the south-west
corner, the eight release buffer macros in mirrored pairs along the south
edge, the transit hold buffers and sequence tables on the west and east
edges, and M6 carrying most of the long east-west wiring.
`scripts/layout_image.py` draws it from the final DEF.

**Status: not signed off.** Runs r08 and r09 took the block from synthesis
to GDS and ran `signoff run signoff/calendula_rly.toml` in full, in
`func25`, `func10` and `shift` at the slow, typical and fast corners. r09,
with the clock stage's mended test mux, is the current layout. Its verdict
is SIGNOFF FAIL only because four pending rows that r08 needed no longer
fail (structure, equiv, rtl and constrained now pass) and have since been
removed; every remaining miss stands in `signoff/pending` with its figure.
Setup slack is met in every mode and corner, and lvs, routing, placement,
grid, power, crossings, gatesim and the sdc checks pass. The misses are
hold (shift mode above all, and 13 scan inputs by 3.5 ps at FF), slew on
the scan and test nets, the scan ports' buffers, one drawn rule
(`V1.S.3`), static IR drop and clock slew at the typical corner. The block
is one flat level, so there is no hierarchy to time flat.

## RTL freeze

The RTL is frozen at commit 030226a (the `rtl/` folder has not changed
since). Later RTL changes need a reason from a report, a review finding or
a failing test. The frozen outline, from runs r08 and r09:

| Figure | Value |
|---|---|
| die width | 316.224 um |
| die height | 197.640 um |
| die_area_um2 | 62,498.5 |
| SRAM keep-out of the clock synthesizer | 79.056 x 59.400 um at the south-west corner |
| starting utilization, cells and macros over the core less the keep-out | 52.76 % (target 53 %) |
| final utilization, all cells but fill | 56.43 % |

## Targets and results

Each figure names the run that made it (see `runs/index.rst`). Timing is
sign-off's, with extracted parasitics and 5 % OCV.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, every mode, SS and FF | >= 0 ps | met in func25, func10 and shift at every corner (+5.2 ps at SS in func25) | r09 |
| Hold, every mode | >= 0 ps | -3.5 ps at FF in func25 and func10 (13 scan inputs); -193 ps in shift at SS (1,028 endpoints); output hold -45 ps in shift | r09 |
| Slew, capacitance, fanout | Liberty and SDC | 515 pins over 320 ps at SS (scan_mode, scan_en and test mux nets); 32 scan ports without a buffer | r09 |
| Clock slew | <= 60 ps | 87.8 ps at TT on 56 register clock pins | r09 |
| DRC | no rule beyond a stock block's | 181 markers of V1.S.3 | r09 |
| LVS, routing, placement, grid, macros, power, parasitics, crossings, sdc, exceptions, structure, equiv, rtl, gatesim | pass | pass | r09 |
| Static IR drop | <= 3 % per rail | 4.80 % on VDD, 3.06 % on VSS | r09 |
| Starting utilization | 53 % | 52.76 % of the core less the keep-out | r09 |
| SLVT share | <= 32 % of cells | 3.02 % of 109,894 cells | r09 |
| core_clk insertion | <= 350 ps | 287.2 ps at SS in func25 (285.1 ps in func10), extracted | r09 |
| core_clk skew | <= 80 ps | 63.0 ps at SS in func25 (62.0 ps in func10), extracted | r09 |
| Transit latency | <= 15 core cycles | 14 cycles worst word | r09 (latency check) |
| Switching simulation | no phase < 427 ps, no frame lost | 427 ps shortest phase, 40 switches, no frame lost or changed | r09 (switch check) |
| Four-state reset | no control output unknown | none unknown after the resets, on the final netlist | r09 (reset-x check) |
| Scan shift | every chain | 16 of 16 chains, 26,121 scan flops | r09 (scan check) |
| Release throughput | >= 1000 words per 1000 cycles | 1000 | bench run workload |
| Cells | about 50,000 planned | 97,462 synthesized at 8 queues; 109,894 routed | r07, r09 |

The core_clk figures come from the routed and extracted database. On the
tree stage's placement estimate the same tree read 451.4 ps and 137.3 ps
(r05b), since that estimate takes every clock wire at M5's resistance along
a Steiner tree, and the routed clock wires run on M4 to M7.

## Sign-off and the project's own checks

`make signoff` builds every stage, streams the GDS, runs
`signoff run signoff/calendula_rly.toml` and then `make project-checks`,
which runs the checks that the command does not make and leaves one line
each in `build/calendula_rly/reports/project_checks.txt`: utilization at
the floorplan and on the final database, SLVT share, core_clk insertion
and skew (`scripts/clock_tree.tcl`), transit latency, the switching
simulation, the four-state reset simulation and the scan shift through
every chain. Each was seen to fail on a bad input. A miss of one of them
stands in `signoff/pending` under a key without a colon.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `calendula_rly.sv` |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | SDC for `func25`, `func10` and `shift` (ps, fF) |
| `flow/lib/`, `flow/calendula_rly/` | Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `scripts/`, `tests/` | the project's own checks and their testbenches |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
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
--early` on the placed database, and the floorplan check. `make place`, `make cts`, `make route` and `make gds` run the
flow stage by stage under `build/calendula_rly/`; `make signoff` rebuilds
every stage and runs the full sign-off with the project's own checks.
Detailed routing peaks at about 32 GB at eight threads, so a sign-off run
or a second routing run beside it can exhaust a 47 GB machine (r09's first
routing was killed so).

## Bench coverage and surviving mutants

The bench reaches 98.8 % of the RTL's lines and 98.0 % of its branches, and
catches 27 of 30 drawn mutants and 14 of 20 in control logic (the bars are 26
and 14). These survivors are not caught by any run:

| Mutant | Place | Why no run catches it |
|---|---|---|
| 15 | `scan_out = scan_in & scan_mode` | RTL stand-in for the chains; only seen in scan mode |
| 20 | `sram_sp` read register load stuck on | bank data is used only in the cycle after a read |
| 22 | transmit reset synchronizer, second stage | the transmit reset acts one `tx_clk` later, which no bound forbids |
| 92 | `tx_front_w` core reset stuck at 0 | the FIFO's own reset blocks writes during a core reset |
| 99 | `rel_sched` `take_last` reset to 1 | delays only the first pick after reset |
| 100 | `rw_ingress` addend freeze inverted | needs words in consecutive core cycles, which the port rates never give |
| 102 | `rel_copy` record index | needs a queued first entry when the drain leaves record 0 |
| 104 | `rel_pool` walk read | one extra link read; rows return a few cycles later |
| 105 | `rw_egress` renumber event reset | recomputed every cycle from stages held in reset |

