=========================
r14 Shift balance
=========================

This run rebuilt the tree, routing, final and GDS stages with ``make`` on
r10's synthesis, floorplan and placement (their keys are unchanged), at
eight threads. The tree and routing stages ran at commit 39ec565, the
final stage at 97fd6a2. Against r12 it carries every leaf driver at its
root's full depth (8e79a3a), the shift hold repair over the port and
ring inputs (1163b05), the ECO's hold guard (1b4cc28), the scan clock
balance and shift hold repair on the tree's own clock wire estimate
(39ec565) and the ECO's slew swaps (97fd6a2). Sign-off ran in full at
commit 70e1246, whose flow files are those of 97fd6a2.

Run r13, the same tree stage at 1b4cc28, was stopped in global routing
once the cause in section 1 was found; nothing of it was kept.

1 Shift balance on the tree's wire estimate
===========================================

r12's shift hold misses (-83.9 ps at SS on 198 endpoints) all ended in
the port, ring and configuration domains or came from ``scan_in``. The
path from ``scan_in[1]`` to ``u_ring_slave.reg_addr[0]`` SI, read on
r12's database with three parasitic sources, at SS without derates
(``Reference`` is the register whose clock arrival shift's port budget
takes, the mean of the scan clock's registers):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Reference clock (ps)
     - Capture clock (ps)
     - Capture less reference (ps)
     - Data from the port (ps)
     - Hold slack (ps)
   * - tree stage, platform clock wire figure
     - 515.4
     - 662.3
     - 146.9
     - 185.3
     - +31.8
   * - tree stage, clock wires on M5
     - 419.9
     - 615.2
     - 195.3
     - 185.3
     - -16.5
   * - global route
     - 430.9
     - 635.5
     - 204.6
     - 189.6
     - -21.7
   * - extracted (final SPEF)
     - 384.9
     - 585.2
     - 200.3
     - 161.4
     - -46.8

The tree is built and judged with clock wires on M5 (``clock.tcl``), but
the scan clock balance (``shift.tcl``) and the shift hold repair
(``shift_hold.tcl``) kept the platform's clock wire figure, which has
three times M5's resistance. The core tree with its trunk then read
about 160 ps late against its extracted arrival, while the short port
and register trees read close to theirs, so the balance delayed every
other domain by about 200 ps past the core registers. Commit 39ec565
gives both sessions the tree's estimate; the capture-to-reference offset
then reads 195 ps against 200 ps extracted.

The scan clock balance of r14 at the tree stage:

::

   scan_clk mean arrival in shift, before
   domain registers    SS (ps)    FF (ps)
   core      20936      447.4      308.1
   rxe        1244      314.4      206.9
   rxw        1244      316.9      205.7
   tx          384      366.5      253.1
   cfg        2323      329.2      210.4

   scan_clk mean arrival in shift, after
   core      20936      447.5      308.2
   rxe        1244      467.0      299.6
   rxw        1244      455.7      290.4
   tx          384      443.4      299.8
   cfg        2323      466.0      293.2

The chains have 10, 9, 5 and 9 stages (r12: 14, 15, 11 and 16). The
shift hold repair found 93 endpoints and added 115 buffers, to +5.1 ps
(r13 on the old estimate: 1,876 endpoints and 2,503 buffers). The final
database holds 10,804 hold buffers (r12: 11,955).

2 Routing
=========

Global routing left no overflow (24.37 % of the tracks, 1,133,805 um;
r12 24.47 %, 1,139,756 um). Before the stage's repair setup read
-111.0 ps (r12 -116.0 ps). Design repair with the 25 % slew margin
inserted 932 buffers in 488 nets. Setup repair then left -3.6 ps
(TNS -6.3 ps; r12 -33.1 ps) and hold repair +14.1 ps. On the
global-route estimate, shift hold read -3.6 ps at SS and -6.6 ps at FF
on 2 endpoints (r12's routing: -66.0 ps at FF on 196).

Detailed routing left 0 markers in 46.7 minutes at a peak of 45.2 GB:

::

   [INFO DRT-0267] cpu time = 05:42:33, elapsed time = 00:46:40, memory = 42227.34 (MB), peak = 45170.03 (MB)

3 ECO
=====

Extracted, the routed database read -29.2 ps of setup (TNS -193.6 ps)
and -0.7 ps of hold at FF. The ECO's 112 threshold swaps for setup and
6 for slew left no pin within 5 % of the slew limit, and the hold guard
found no swap to undo:

::

   eco: 6 threshold swaps for slew; 0 pins left over 304.0 ps
   eco: 0 swaps undone for hold, 0 kept for setup
   final    func25  SS  setup  wns      24.6 ps  tns         0.0 ps
   final    func25  SS  hold   wns      25.2 ps  tns         0.0 ps
   final    func25  FF  hold   wns      -1.3 ps  tns        -2.7 ps

The FF hold miss was there before the swaps; it is on the write data
inputs of two release buffers (section 4).

The ECO's slew swaps were first tried alone on r12's routed database
(trial r12s, the final stage at 97fd6a2 with sign-off's ``slack`` and
``electrical`` checks alone): 3 swaps, no slew pin over the limit, and
setup and hold met in func25 and func10 at SS, TT and FF.

4 Sign-off
==========

``signoff run signoff/calendula_rly.toml -D build=build/r14`` ran in
func25, func10 and shift at SS, TT and FF, and the project checks ran
with ``make project-checks``. Against r12:

.. list-table::
   :header-rows: 1

   * - Item
     - r12
     - r14
   * - setup, every mode and corner
     - met
     - met
   * - hold, func25 and func10 at FF
     - -4.1 ps, 1 endpoint
     - -1.3 ps, 4 endpoints
   * - hold, shift
     - -83.9 ps at SS, 198 endpoints
     - -14.9 ps at SS on 11, -8.3 ps at TT on 23, -7.7 ps at FF on 37
   * - slew at SS
     - 3 pins, worst 324.3 ps
     - none over the limit
   * - DRC beyond stock
     - 1 V1.S.2
     - 2 V1.S.2
   * - core_clk insertion, skew at SS in func25
     - 378.6 ps, 125.7 ps
     - 383.5 ps, 119.4 ps
   * - switching, routed clock path at SS
     - 424 ps, tree 399 ps
     - 424 ps, tree 398 ps
   * - SLVT share
     - 3.43 %
     - 3.41 %
   * - final utilization
     - 57.98 %
     - 57.82 %

Lock, size, structure, design, bench, equiv, coverage, grid, crossings,
mutants, lvs, gatesim, placement, rtl, macros, power, parasitics,
electrical, corners, ir, constrained, clocks, sdc, exceptions, routing
and goals pass. Static IR drop is 2.00 % on VDD and 1.67 % on VSS, clock
slew 52.6 ps at TT, routing 915,607 um with 0 router markers, and the
worst setup slack +23.1 ps at SS in func25. Every check that does not
pass fails only under its row in ``signoff/pending``, so the verdict is
open rather than failed (r12: failed on grid and slack):

::

   SIGNOFF OPEN calendula_rly (not signed off): 26 passed; open: drc, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks: utilization, SLVT share, transit latency, switching
on the RTL, four-state reset and scan shift pass; clock-tree and
switch-netlist fail as listed above.

The shift hold misses by start and end (sign-off's endpoint table):

::

   SS  rxe_ctrl -> D            1   worst  -1.3 ps
       rxe_data -> D            8   worst  -6.2 ps
       scan_in -> SI            2   worst -14.9 ps
   TT  rxe_ctrl -> D            1   worst  -1.4 ps
       rxe_data -> D           21   worst  -8.3 ps
       scan_in -> SI            1   worst  -4.5 ps
   FF  addw_data -> D           1   worst  -0.8 ps
       rxe_ctrl -> D            2   worst  -3.9 ps
       rxe_data -> D           30   worst  -7.7 ps
       release buffer wd_in     4   worst  -1.3 ps

They are what the shift hold repair left at +5.1 ps on the tree's
estimate and extraction took back: the estimate reads data wires slower
than extraction does (185.3 ps against 161.4 ps on the path in section
1), which is optimistic for hold. In func25 and func10 the four misses
at FF are ``u_rel_path.u_banks.g_bank[0]`` and ``g_bank[1]`` write data
bits 1 and 2, driven from ``g_bank[0].u_sram.mem_wdata[1]`` and
``[2]`` through one inverter. The release buffers' clock pins sit 61 ps
later than those registers at FF, and the macros' typical-only model
asks 50 ps of hold, so the paths need about 103 ps; the global route's
repair left them at +14.1 ps and extraction took about 15 ps. Threshold
swaps cannot slow these paths (their cells are already at the slowest
flavour), so both classes need hold buffers on the routed database, or
a shift hold repair on global-route parasitics.

The two ``V1.S.2`` markers, at (121.71, 73.61) and (94.07, 111.07), are
the router's V1 on the M1 part of an ICGx8DC clock gate's ``CLK`` pin,
on a core leaf clock net, within 23 nm corner to corner of the pin's own
V1. The marker at (94.07, 111.07) is where r12's was: the placement is
r10's in both. The router's LEF carries no V1 corner rule, so it cannot
see this.

5 Hold buffers on the routed database (trial r14h)
==================================================

The final stage ran on r14's routed database from a scratch copy of the
flow whose ECO, after the swaps and the hold guard, repairs func25 hold
with buffers (margin 3 ps) and reroutes the changed nets with the ECO's
existing reroute (new global route of the block, then detailed routing).
Nothing of it is in the flow.

::

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 4 nets changed, 2 wires removed

Global routing and the router's pin access passed, and detailed routing
started without the connectivity stop (DRT-0206) that r08's reroute hit.
Its first iteration works over the whole die, as in a full route, and
takes more memory than r14's own detailed routing (45.2 GB peak):

- at four threads it reached 20 % in 5.4 minutes at 39.9 GB, and the
  kernel ended it for memory at 46 GB when a CI check started beside it;
- run again alone at eight threads, it reached 80 % of the first
  iteration in 11.6 minutes with 51 violations at 47.4 GB, and the kernel
  ended it for memory at 49 GB.

Whether the reroute converges is not known. On this 47 GB machine a
rerouting ECO of the whole block does not fit; hold has to be repaired
before detailed routing, or the reroute held to the changed nets'
surroundings.
