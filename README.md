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

The picture shows the floorplan of run r09, drawn from its final DEF over
the dimmed signal routing on M2 to M7. The die is 316.2 x 197.6 um. The
clock synthesizer's keep-out (79.1 x 59.4 um, with no cells and no routing
on M1 to M7) is hatched at the south-west corner, and the five clock entry
pins lie on its east edge. The eight release buffers (256x128) stand in
four mirrored pairs along the south edge. Each direction's transit hold
buffer (256x64) and sequence table (256x32) sit beside its transmit edge.
Bars outside the outline mark the other 796 pins by interface.
`scripts/layout_image.py` draws it, with the pin groups taken from the pin
table in `flow/calendula_rly/setup.tcl`.

**Status: not signed off.** Run r12 is the current layout: the tree,
routing, final and GDS stages rebuilt with `make` at commit 449b187 on
r10's placement, and sign-off run in full on it in `func25`, `func10` and
`shift` at SS, TT and FF at commit 1f6a424 (record
`runs/r12_clock_rebuild.rst`). Against r10 it meets setup in every mode
and corner, passes the power grid and static IR drop (2.00 % on VDD), and brings the slew misses from 461
pins to 3 (worst 324 ps against 320 ps) and core_clk insertion from
436.8 ps to 378.6 ps. Still open, each in `signoff/pending` with its
figure and cause: hold at FF -4.1 ps on one endpoint after the ECO's
threshold swaps; shift hold on 198 endpoints (port and ring inputs to D,
which the shift hold repair left out, and the first flop of 3 chains);
3 slew pins; one `V1.S.2` marker; core_clk insertion (378.6 ps against
350 ps) and skew (125.7 ps against 80 ps), missed by three recorded
attempts (`runs/r12_core_clock_tree.rst`); and the switching check on the
routed clock path. Three flow fixes after r12 have not yet been routed: every leaf driver
at its root's full depth (8e79a3a) and the shift hold repair over the
port and ring inputs (1163b05), both run to the tree stage in r13
(core_clk skew 109.1 ps on the tree's estimate, shift hold +3.6 ps), and
the ECO's hold guard (1b4cc28), run on r12's routing as r12e, where
sign-off's slack check meets hold in func25 and func10.

## Targets and results

Each figure names the run and the commit whose files built it (see
`runs/index.rst`). Timing is sign-off's, with extracted parasitics and 5 %
OCV.

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Setup, every mode, SS and FF | >= 0 ps | met in every mode and corner | r12 (449b187) |
| Hold, func25 and func10 | >= 0 ps | met at SS, TT and FF with the ECO's hold guard (sign-off's slack check alone); -4.1 ps at FF on one endpoint in r12 | r12e (1b4cc28), r12 (449b187) |
| Hold, shift | >= 0 ps | -83.9 ps at SS on 198 endpoints: port and ring inputs to D (195), scan inputs to the first flop of 3 chains (-57.9 ps); output hold met | r12 (449b187) |
| Slew, capacitance, fanout | Liberty and SDC | 3 data pins over 320 ps at SS (worst 324.3 ps); capacitance met; every port buffered | r12 (449b187) |
| Clock slew at the registers | <= 60 ps at TT | 55.6 ps worst at TT | r12 (449b187) |
| DRC | no rule beyond a stock block's | 1 marker of V1.S.2 in the sampled windows; V1.S.3 cleared | r12 (449b187) |
| LVS, routing, placement, macros, parasitics, corners, crossings, structure, equiv, rtl, gatesim, clocks, constraints | pass | pass (routing 918,901 um of wire, 0 router markers) | r12 (449b187) |
| Power grid | every supply pin on its net | pass | r12 (449b187) |
| Static IR drop | <= 3 % per rail | 2.00 % on VDD, 1.67 % on VSS | r12 (449b187) |
| Starting utilization | 53 % | 52.76 % of the core less the keep-out; 57.98 % final, all cells but fill | r12 (449b187) |
| SLVT share | <= 32 % of cells | 3.43 % of 116,711 cells | r12 (449b187) |
| core_clk insertion | <= 350 ps | 378.6 ps at SS in func25 (376.8 ps in func10), on the final SPEF; three attempts recorded | r12 (449b187) |
| core_clk skew | <= 80 ps | 125.7 ps at SS in func25 (124.8 ps in func10) | r12 (449b187) |
| Transit latency | <= 15 core cycles | 14 cycles worst word | r12 (latency check) |
| Switching simulation, RTL with the kit's clock cells | no phase < 427 ps, no frame lost | 427 ps shortest phase, 40 switches, no frame lost or changed | r12 (switch check) |
| Switching simulation, routed clock path with SDF | no phase < 427 ps | 424 ps at the switch output and core_clk_out, 399 ps at the worst tree net at SS | r12 (switch-netlist check) |
| Four-state reset | no control output unknown | none unknown after the resets, on the final netlist | r12 (reset-x check) |
| Scan shift | every chain | 16 of 16 chains, 26,121 scan flops | r12 (scan check) |
| Release throughput | >= 1000 words per 1000 cycles | 1000 | bench run workload |
| Cells | about 50,000 planned | 97,462 synthesized at 8 queues; 116,711 routed | r07, r12 |

## RTL freeze

The RTL is frozen at commit 030226a (the `rtl/` folder has not changed
since). Later RTL changes need a reason from a report, a review finding or
a failing test. The frozen outline, which the locked limits hold as the
goal `die_area_um2` (at most 62,499):

| Figure | Value |
|---|---|
| die width | 316.224 um |
| die height | 197.640 um |
| die_area_um2 | 62,498.5 |
| SRAM keep-out of the clock synthesizer | 79.056 x 59.400 um at the south-west corner |
| starting utilization, cells and macros over the core less the keep-out | 52.76 % (target 53 %) |

## Sign-off and the project's own checks

`make signoff` builds every stage, streams the GDS, runs
`signoff run signoff/calendula_rly.toml` and then `make project-checks`,
which runs the checks that the command does not make and leaves one line
each in `build/calendula_rly/reports/project_checks.txt`: utilization at
the floorplan and on the final database, SLVT share, core_clk insertion
and skew (`scripts/clock_tree.tcl`, on the final stage's SPEF), transit
latency, the switching simulation on the RTL and on the routed clock path
with SDF at SS and FF, the four-state reset simulation and the scan shift
through every chain. Each was seen to fail on a bad input. A miss of one
of them stands in `signoff/pending` under a key without a colon.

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
`build/calendula_rly/`; `make signoff` rebuilds every stage and runs the
full sign-off with the project's own checks. Detailed routing peaked at
45.6 GB at eight threads in r12 (45.5 GB in r10, 32.1 GB in r09), so nothing else may run
beside it on a 47 GB machine.

## Bench coverage and surviving mutants

The bench reaches 99.4 % of the RTL's lines and 98.5 % of its branches, and
catches 28 of 30 drawn mutants and 15 of 20 in control logic (the bars are 26
and 14). Of the seven survivors, four are equivalent to the design for every
reset that the specification allows (20, 92, 99, 105) and three stay because
no check at the ports can see them (22, 102, 104). `doc/mutants.rst` gives
each one's place, the argument or reason, and the runs that catch 15 and 100.
