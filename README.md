# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Routed and filled layout with placement density, run flow-10](runs/flow-10.png)

**Status: not signed off.** flow-10 routed the database of flow-9 and ran
sign-off on it, until the out-of-memory handler stopped the run in its
routing check (routing, power, goals and record did not finish). Its detailed route ended with 1,239 violations, all
but six in one square of 60 x 50 um, which leave 20 judged DRC markers
and 78 LVS shorts. Its tree stage had left one clock gate's clock pin
open, so 20 registers take no clock in the final netlist: the scan
simulation, structure, equivalence, crossings, gate-level simulation and
the rtl comparison fail on them, and the IR check could not run its
workload. Setup at SS misses by 229.2 ps and hold by 83 to 113 ps. The
run passes lock, design, bench, coverage, mutants, placement, grid,
macros, parasitics and corners, and the project's reset simulation and
floorplan check. The next pass is built and judged at the global route
(flow-11 to flow-15): clock gates copied beside their registers and
driving them (1,090 clock buffers instead of 5,922, register arrivals
within about 100 ps, no dense square), the coefficient stream sent from a
two-entry queue (an RTL change after the freeze, for the worst setup
paths) and wires estimated on M2 before routing. Built by make from
synthesis (flow-15, `build/flow19`), its global route reads setup
-137.7 ps, TNS -3.8 ns and hold -23.0 ps, and it is the database to route
next. Static IR drop from the
plan's four feed points on every strap meets the limit on flow-8's
routed database (1.78% on VDD, 1.80% on VSS, ir-2). The throughput budgets are missed
by three to seven times, and the design is 1.4 times the size bar. The
open items are listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS, `func`, after placement and repair | 0.952 ns, WNS no worse than -0.048 ns | WNS -0.029 ns, TNS -0.33 ns (coefficient queue RTL); -0.048 ns with wires estimated on M2 | flow-12, flow-14 |
| Core clock, SS, routed, sign-off | 0.952 ns, met | WNS -0.229 ns, 844 endpoints, TNS -48.4 ns; -0.039 ns at TT (41 endpoints, `coef_ready`), met at FF | flow-10 |
| Hold, routed, sign-off | met at every corner | WNS -0.113 ns at SS, -0.090 at TT, -0.083 at FF (3,537 endpoints) | flow-10 |
| Core clock, SS, after the tree stages | as above | WNS -0.079 ns with M2 estimates, -0.138 ns and TNS -3.8 ns with the global route's parasitics | flow-15 |
| Hold, FF, after the tree stages | met | +0.007 ns after 11,281 hold buffers in two rounds; -0.023 ns with the global route's parasitics | flow-15 |
| Register clock, SS, `func` | 1.904 ns, met | +0.345 ns | repair-7 |
| 8x8 pair, longest interval | 192 cycles | 585 (mean 528) | bench-7 |
| 16x16 pair, longest interval | 768 cycles | 2,818 (mean 2,689.6) | bench-7 |
| 32x32 pair, longest interval | 3,072 cycles | 21,869 (mean 21,356) | bench-7 |
| Testbench, 11 runs against the model | all pass | all pass; all 22 gate-level runs pass on flow-8's final netlist, 16 on flow-10's (20 unclocked registers) | bench-7, flow-8, flow-10 |
| Line and branch coverage | 90% each | 99.97% and 99.79% | bench-7 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | bench-7 |
| Instances | about 50,000 (locked size bar 150,000) | about 209,300 in the final netlist, buffers and ties aside | flow-10 |
| Macros | 22, 19,663 um2 | 22, 19,663 um2 | flow-8 |
| Utilization, cells and macros over core less keep-out | 52% at the floorplan | 52.0% (frozen RTL), 52.1% (clock-gate RTL and coefficient queue) | flow-8, flow-9, flow-12 |
| Outline | 1.4:1, long side east-west | 412.398 x 294.570 um, 1.400, fixed since the freeze | flow-8, flow-9 |
| Keep-out, north-east corner | 14% of the outline, cells and M1 to M5 | 14.0% | flow-8 |
| Static IR drop per rail | 2.5% | 1.78% on VDD and 1.80% on VSS from the plan's four feed points on flow-8's routed database (flow-10's workload run failed); 2.86% and 2.95% from three, 5.65% and 4.87% from the strap ends | ir-2, ir-1, flow-8 |
| Grid share of M7 and M6 tracks | 25% and 15% | 22.0% and 12.6% | flow-10 |
| SLVT share | 32% of cells | 0.7% of the final cells | flow-10 |
| Scan | 16 chains, each in one clock domain, shift through every chain | 15 chains of up to 3,084 flops on `clk`, one of 171 on `clk_reg`; the shift simulation passes on flow-8's final netlist and fails on flow-10's on 20 unclocked registers | flow-8, flow-10 |
| Clock trees | built, balanced between `clk` and `clk_reg` | 1,090 buffers; mean arrival 570.0 and 574.1 ps at SS; register arrivals 500 to 650 ps | flow-13 |
| Global route | no overflow | 193 on 183 edges | flow-15 |
| Detailed route, M2 to M7 | no violation, no open | 1,239 violations after iteration 10, all but six in one 60 x 50 um square; antenna clean | flow-10 |
| DRC, LVS | clean | 20 judged DRC markers in four rules and 78 shorts, all in that square | flow-10 |
| RTL freeze | declared, coverage in CI | RTL of 57dd776 (freeze-1); changed after it for the clock-gate enables and the unit count (bench-7) and for the coefficient stream's queue (flow-12) | freeze-1, bench-7, flow-12 |
| No shape on M8, M9 or their vias | none | the stack has no such layers | flow-10 |

Runs are described in `runs/`, one record each, with the commit they ran
on. The targets that a later run replaced are kept in the records.

## What is open

- Route. flow-10's detailed route (3 h 15 min at fourteen threads, 32.9
  GB) ended at 1,239 violations, 1,233 of them in the square at x 140 to
  200 um and y 190 to 240 um, where the subtrees of several clock gates
  crowd M2 to M4; flow-8's route left its 892 in the same square. They
  leave 20 judged DRC markers and 78 LVS shorts. The next pass copies
  each clock gate beside its registers and lets it drive them (flow-13),
  which takes the clock trees from 5,922 buffers to 1,090 and moves the
  densest bins away from the square; it is built to the global route
  (flow-15) but not routed. DRC ran on 252 of the die's 1,260 windows.
- flow-10's tree stage left the clock pin of one clock gate open, so 20
  registers of `u_neighbor.top_entries` take no clock in its final
  netlist; the scan simulation, structure, equivalence, crossings,
  gate-level simulation, the rtl comparison and the IR check's workload
  fail on them. The tree stage now stops on an open clock pin.
- Setup at SS misses by 229.2 ps on flow-10's routed database, and by
  39.3 ps at TT on the `coef_ready` port. The coefficient stream now
  leaves from a two-entry queue (flow-12), and the stages before routing
  estimate wires on M2 (flow-14), which leaves -137.7 ps and -3.8 ns at
  the global route of the next pass (flow-15), on paths inside
  `cmd_xform`.
- Hold misses by 83 to 113 ps at every corner (flow-10). Hold repair now
  runs in rounds and closes at the tree stage (flow-11); with the global
  route's parasitics the next pass reads -23.0 ps (flow-15). The ECO stage's
  repairs on the routed database are written but off; its detailed route
  has not run.
- IR drop: from the plan's four feed points on every strap, flow-8's
  routed database drops 1.78% on VDD and 1.80% on VSS (ir-2), within
  2.5%; flow-10's run could not compute a drop because its workload
  failed. The block draws 184 mW in the workload, where the plan counted
  73 mW.
- Electrical: 3,923 pins over the slew limit at SS (flow-10), the worst
  0.596 ns on long routes in `cmd_xform`; the tie nets are clean since
  each constant load got its own tie.
- The rtl check fails on names that synthesis changes. Synthesis that
  keeps every register passes it (synth-1), but its 1.7% more area fills
  53.0% of the frozen outline, outside the plan's 52% by more than the
  floorplan check's point, so it is not in main.
- The transform path still takes about 410 cycles of an 8x8 unit against
  the 100 that the budget leaves it: sixteen passes on one engine of 16
  multipliers need 256 cycles alone. Costing takes about 110 cycles
  against the plan's 60, because the lanes' pipelines grew to meet the
  clock. A 32x32 unit takes four feed passes.
- The design is about 4.2 times the planned instance count. The lanes'
  extra stages, ring copies and select copies, added to meet the clock,
  keep lane 0 at about 66,000 cells; lanes 1 and 2 are built for their
  candidates only.
- Look-ahead costing (DR-1) is not built; units run strictly one after
  another.
- flow-10's sign-off run was killed by the out-of-memory handler after
  2 h 6 min, in its routing check, because a CI rehearsal and a global
  route ran beside its 19.5 GB process; routing, power, goals and record
  did not finish, so there is no report or `runs/signoff.csv`.
- `make signoff` from a clean checkout takes about seven hours (one and a
  half to the global route, a little over three for the route, two for
  sign-off), longer than a working session, so it has run only from a
  build folder with the stages before the route in place.

## Repository

| Path | Content |
| --- | --- |
| `doc/` | specification (function, interface, microarchitecture, plan), integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test cases, bad floorplans and scan netlists for the checks |
| `tests/unit/` | unit testbenches |
| `tests/xprop/` | four-state reset simulation in Icarus |
| `tests/scan/` | scan shift simulation through every chain |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/`, `Makefile` | Yosys and OpenROAD flow, stack set-up and checks |
| `signoff/` | sign-off configuration, coverage exclusions and open items |
| `runs/` | run table, run records and layout pictures |

## Tools and use

The project needs the installed tools of this machine: `signoff` (the
project's sign-off; only its SIGNOFF PASS signs the block off), Yosys with
`read_slang`, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest.

The test command is `bash .ci/run`, which runs `make ci`: the model's
self-checks, the four-state reset simulation, the scan check on its good
and bad cases, the testbench, its mutants and its coverage through
`signoff`, the flow
through placement, the floorplan and scan check with its bad inputs, and
`signoff run --early` on the placed database.

Each stage writes a database under `build/flow` (or `FLOW_DIR`) and reruns
only when the content of its inputs changes. The stages before routing
estimate every signal wire on M2. `make synth`, `floorplan`,
`macros`, `pins`, `pdn`, `place`, `repair` (scan stitching, electrical and
setup repair), `cts` (each clock gate copied beside every group of up to 20 of its
registers and driving them, trees on the two clock ports' nets, SRAM
clocks on the register tree, the `clk_reg` tree balanced to `clk` and
chains restitched by clock arrival and tree leaf, a stop on any open
clock pin, then electrical and setup repair with the tree at the slow
corner, then hold repair at both corners in rounds), `grt` (a tie cell for each constant load,
global route; repair on its parasitics behind `GRT_REPAIR`), `route`
(detailed route and fill), `eco` (hold and setup repair on the routed
database, changed nets routed again; off in flow-8, which passed the
routed database on),
`final` (views and the merged GDS). `make signoff` rebuilds all of them and runs the project's own
checks (scan shift simulation on the final netlist, four-state simulation,
floorplan, grid share and SLVT share) beside every check of
`signoff run signoff/blackbuck_cmd.toml`, which reads the build folder
given as `FLOW_DIR` (`-D flow=...`); `SIGNOFF_FLAGS=--record` writes the
run's figures to `runs/signoff.csv`. `make scan`, `make scan-cases`,
`make check-floorplan` and `make ir-estimate` run single checks.

The detailed route (`make route`) takes about three and a quarter hours
at fourteen threads and 32.9 GB at its peak (flow-10), so it needs a
machine of at least 48 GB with nothing large beside it; the stages before
it take about one and a half hours at four threads (flow-12), the final
views and GDS three minutes, and sign-off with six slots about two hours
(flow-10), its python process near 20 GB, so nothing large may run
beside it. Two builds may run side by side:
the stack stage writes the platform beside the old one and keeps the old
one when nothing changed.

The block is flat, so no flat-timing script across levels is needed. The
SDC sets no clock slew limit, so no own clock-slew check is needed either.
