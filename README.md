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

The picture shows the floorplan of run r14, drawn from its final DEF over
the dimmed signal routing on M2 to M7. The die is 316.2 x 197.6 um. The
clock synthesizer's keep-out (79.1 x 59.4 um, with no cells and no routing
on M1 to M7) is hatched at the south-west corner, and the five clock entry
pins lie on its east edge. The eight release buffers (256x128) stand in
four mirrored pairs along the south edge. Each direction's transit hold
buffer (256x64) and sequence table (256x32) sit beside its transmit edge.
Bars outside the outline mark the other 796 pins by interface.
`scripts/layout_image.py` draws it, with the pin groups taken from the pin
table in `flow/calendula_rly/setup.tcl`.

**Status: not signed off.** Run r14 is the current layout: the tree,
routing, final and GDS stages rebuilt with `make` on r10's placement (tree
and routing at commit 39ec565, final stage at 97fd6a2), and sign-off run
in full on it in `func25`, `func10` and `shift` at SS, TT and FF at
commit 70e1246 (record `runs/r14_shift_balance.rst`). Against r12 the
scan clock balance and the shift hold repair now estimate clock wires as
the tree does, which takes shift hold from -83.9 ps on 198 endpoints to
-14.9 ps on 11 at SS; the ECO's threshold swaps clear every slew pin; and
setup stays met in every mode and corner. Still open, each in
`signoff/pending` with its figure and cause: hold at FF in `func25` and
`func10`, -1.3 ps on the write data of two release buffers; shift hold on
11 to 37 endpoints by corner (receive inputs to D and two scan inputs to
the first flop of their chains), both needing hold buffers on the routed
database; two `V1.S.2` markers at clock gate pins; core_clk insertion
(383.5 ps against 350 ps) and skew (119.4 ps against 80 ps), missed by
three recorded attempts (`runs/r12_core_clock_tree.rst`); and the
switching check on the routed clock path.

## Targets and results

Each figure names the run and the commit whose files built it (see
`runs/index.rst`). Timing is sign-off's, with extracted parasitics and 5 %
OCV.

| Target | Limit | Result | Run (commit) |
|---|---|---|---|
| Setup, every mode, SS and FF | >= 0 ps | met in every mode and corner (worst +23.1 ps, SS func25) | r14 (97fd6a2) |
| Hold, func25 and func10 | >= 0 ps | met at SS and TT; -1.3 ps at FF on 4 endpoints, the write data of two release buffers | r14 (97fd6a2) |
| Hold, shift | >= 0 ps | -14.9 ps at SS on 11 endpoints, -8.3 ps at TT on 23, -7.7 ps at FF on 37: receive inputs to D and two scan inputs to the first flop of their chains, and at FF also one add input and the release buffers' write data; output hold met | r14 (97fd6a2) |
| Slew, capacitance, fanout | Liberty and SDC | met; every port buffered | r14 (97fd6a2) |
| Clock slew at the registers | <= 60 ps at TT | 52.6 ps worst at TT | r14 (97fd6a2) |
| DRC | no rule beyond a stock block's | 2 markers of V1.S.2 in the sampled windows, at clock gate pins; V1.S.3 cleared | r14 (97fd6a2) |
| LVS, routing, placement, macros, parasitics, corners, crossings, structure, equiv, rtl, gatesim, clocks, constraints | pass | pass (routing 915,607 um of wire, 0 router markers) | r14 (97fd6a2) |
| Power grid | every supply pin on its net | pass | r14 (97fd6a2) |
| Static IR drop | <= 3 % per rail | 2.00 % on VDD, 1.67 % on VSS | r14 (97fd6a2) |
| Starting utilization | 53 % | 52.76 % of the core less the keep-out; 57.82 % final, all cells but fill | r14 (97fd6a2) |
| SLVT share | <= 32 % of cells | 3.41 % of 115,506 cells | r14 (97fd6a2) |
| core_clk insertion | <= 350 ps | 383.5 ps at SS in func25 (381.8 ps in func10), on the final SPEF; three attempts recorded | r14 (97fd6a2) |
| core_clk skew | <= 80 ps | 119.4 ps at SS in func25 (118.5 ps in func10) | r14 (97fd6a2) |
| Transit latency | <= 15 core cycles | 14 cycles worst word | r14 (latency check) |
| Switching simulation, RTL with the kit's clock cells | no phase < 427 ps, no frame lost | 427 ps shortest phase, 40 switches, no frame lost or changed | r14 (switch check) |
| Switching simulation, routed clock path with SDF | no phase < 427 ps | 424 ps at the switch output and core_clk_out, 398 ps at the worst tree net at SS | r14 (switch-netlist check) |
| Four-state reset | no control output unknown | none unknown after the resets, on the final netlist | r14 (reset-x check) |
| Scan shift | every chain | 16 of 16 chains, 26,121 scan flops | r14 (scan check) |
| Release throughput | >= 1000 words per 1000 cycles | 1000 | bench run workload |
| Cells | about 50,000 planned | 97,462 synthesized at 8 queues; 115,506 routed | r07, r14 |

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
45.2 GB at eight threads in r14 (45.6 GB in r12, 32.1 GB in r09), so
nothing else may run beside it on a 47 GB machine.

## Bench coverage and surviving mutants

The bench reaches 99.4 % of the RTL's lines and 98.5 % of its branches, and
catches 28 of 30 drawn mutants and 15 of 20 in control logic (the bars are 26
and 14). Of the seven survivors, four are equivalent to the design for every
reset that the specification allows (20, 92, 99, 105) and three stay because
no check at the ports can see them (22, 102, 104). `doc/mutants.rst` gives
each one's place, the argument or reason, and the runs that catch 15 and 100.
