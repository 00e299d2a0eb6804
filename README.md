# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Routed and filled layout with placement density, run flow-8](runs/flow-8.png)

**Status: not signed off.** flow-8 is the first pass to a routed
database, a GDS and a run of every sign-off check: the detailed route of
the frozen RTL's database (freeze-1) ended with 892 violations, all but
three in one dense square, and the run passes lock, design, bench,
coverage, mutants, equivalence, structure, crossings, placement,
antenna, gate-level simulation, parasitics, corners, constrained,
exceptions, power, grid and macros, and the project's scan shift simulation, reset simulation
and floorplan check on the final netlist. It fails on setup at SS
(-213.5 ps), hold at every corner (-109 to -120 ps), port-register skew
and clock-pin slew, IR drop (5.65%), slew on the tie nets and long routes, the route's
shorts and spacing markers in that square, the rtl comparison, the size
bar, and a missing budget for the scan ports in the sign-off
configuration (added since). The next pass (flow-9), with the clock-gate enable RTL, the
frozen outline and scan chains ordered by tree leaf, thins the square
and halves the hold misses before repair, and stands at the global route
ready for its detailed route. The throughput budgets are missed by three
to seven times, and the design is 1.4 times the size bar. The open items
are listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS, `func`, after placement and repair | 0.952 ns, WNS no worse than -0.048 ns | WNS -0.031 ns, TNS -0.88 ns (clock-gate RTL); -0.032 ns on the frozen RTL | flow-9, repair-7 |
| Core clock, SS, routed, sign-off | 0.952 ns, met | WNS -0.214 ns, 589 endpoints, TNS -21.5 ns; met at TT (+0.015) and FF (+0.120) | flow-8 |
| Hold, routed, sign-off | met at every corner | WNS -0.120 ns at SS, -0.110 at TT, -0.109 at FF (5,055 endpoints) | flow-8 |
| Core clock, SS, after the tree stages | as above | WNS -0.096 ns with placement parasitics, -0.202 ns with the global route's (clock-gate RTL); -0.200 and -0.215 ns on the frozen RTL | flow-9, flow-6 |
| Hold, FF, after the tree stages | met | WNS -0.095 ns after 19,685 hold buffers (15,664 endpoints missed before repair, 30,329 on the frozen RTL) | flow-9 |
| Register clock, SS, `func` | 1.904 ns, met | +0.345 ns | repair-7 |
| 8x8 pair, longest interval | 192 cycles | 585 (mean 528) | bench-7 |
| 16x16 pair, longest interval | 768 cycles | 2,818 (mean 2,689.6) | bench-7 |
| 32x32 pair, longest interval | 3,072 cycles | 21,869 (mean 21,356) | bench-7 |
| Testbench, 11 runs against the model | all pass | all pass, and all 22 gate-level runs on the final netlist | bench-7, flow-8 |
| Line and branch coverage | 90% each | 99.97% and 99.79% | bench-7 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | bench-7 |
| Instances | about 50,000 (locked size bar 150,000) | about 209,200 in the final netlist, buffers and ties aside | flow-8 |
| Macros | 22, 19,663 um2 | 22, 19,663 um2 | flow-8 |
| Utilization, cells and macros over core less keep-out | 52% at the floorplan | 52.0% (frozen RTL), 52.1% (clock-gate RTL) | flow-8, flow-9 |
| Outline | 1.4:1, long side east-west | 412.398 x 294.570 um, 1.400, fixed since the freeze | flow-8, flow-9 |
| Keep-out, north-east corner | 14% of the outline, cells and M1 to M5 | 14.0% | flow-8 |
| Static IR drop per rail | 2.5% | 5.65% on VDD, 4.87% on VSS, edge-fed from the strap ends (hand estimate 2.42%) | flow-8 |
| Grid share of M7 and M6 tracks | 25% and 15% | 22.0% and 12.6% | flow-8 |
| SLVT share | 32% of cells | 1.0% of the final cells | flow-8 |
| Scan | 16 chains, each in one clock domain, shift through every chain | 15 chains of up to 3,084 flops on `clk`, one of 171 on `clk_reg`; shift simulation passes on the final netlist (3,184 cycles) | flow-8 |
| Clock trees | built, balanced between `clk` and `clk_reg` | mean arrival 680.5 and 682.3 ps at SS; register arrivals 550 to 800 ps | flow-9 |
| Global route | no overflow | 102 on 101 edges, and 19 edges that single clock nets fill (3,568) | flow-9 |
| Detailed route, M2 to M7 | no violation, no open | 892 violations after iteration 10, all but three in one 25 um square; antenna clean | flow-8 |
| DRC, LVS | clean | 79 judged DRC markers in nine rules and 70 shorts, all in that square | flow-8 |
| RTL freeze | declared, coverage in CI | RTL of 57dd776 (freeze-1); changed after it for the clock-gate enables and the unit count (bench-7) | freeze-1, bench-7 |
| No shape on M8, M9 or their vias | none | the stack has no such layers | flow-8 |

Runs are described in `runs/`, one record each, with the commit they ran
on. The targets that a later run replaced are kept in the records.

## What is open

- Route. flow-8's detailed route (three hours at fourteen threads, 33.7
  GB) ended at 892 violations in one square at x 150 to 175 um and y 200
  to 225 um, which leave 79 judged DRC markers and 70 LVS shorts. The
  square filled up in the hold repair, where buffers on scan links
  between different clock-tree leaves took 91 to 94% of 10 um bins. The
  restitch now keeps each leaf's flops together (flow-9: densest bin
  79.4%, global-route overflow 102 against 293); flow-9's database has not
  been routed yet. DRC ran on 252 of the die's 1,260 windows.
- Setup at SS misses by 213.5 ps on flow-8's routed database. The
  clock-gate enable RTL (bench-7) brings the tree stages from -199.7 to
  -95.7 ps with placement parasitics, but the global route's parasitics
  still read -202.0 ps (flow-9): its worst paths carry nets much longer
  than repair estimated (a NAND2x1 at 410 ps slew). Repair on the global
  route's parasitics is off; a trial of its electrical pass on flow-9
  stopped in the incremental route on congestion (GRT-0232).
- Hold misses by 109 to 120 ps at every corner (flow-8). Register
  arrivals at SS spread from 550 to 800 ps, and hold repair stops at
  about -95 ps on endpoints whose setup has no room. The ECO stage's
  repairs on the routed database are written but off; its detailed route
  has not run. The tree builder's `-balance_levels` changed nothing.
- IR drop reads 5.65% on VDD and 4.87% on VSS against 2.5% (flow-8),
  twice the hand estimate of the edge-fed straps, so the grid needs more
  metal or more feed points, which moves the grid and its sources.
- Electrical: 3,975 pins over the slew limit at SS, the worst on the two
  tie cells' nets (11 ns), which now get a tie per load before the
  global route; the rest on routes longer than repair's estimate.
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
- flow-8's sign-off run was stopped after 2 h 22 min to land the
  session, before its routing, goals and record checks had finished, so
  it wrote no report or `runs/signoff.csv`.
- `make signoff` from a clean checkout takes about eight hours (two to
  the global route, three for the route, two for sign-off, whose DRC
  shares four slots with the other checks), so it has run only from a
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
only when the content of its inputs changes: `make synth`, `floorplan`,
`macros`, `pins`, `pdn`, `place`, `repair` (scan stitching, electrical and
setup repair), `cts` (clock trees, SRAM clocks on the register tree, the
`clk_reg` tree balanced to `clk` and chains restitched by clock arrival
and tree leaf, then electrical and setup repair with the tree at the slow corner, then
hold repair at both corners), `grt` (a tie cell for each constant load,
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

The detailed route (`make route`) takes about three hours at fourteen
threads and 33.7 GB at its peak (flow-8), so it needs a machine of at
least 48 GB with nothing large beside it; the stages before it take about
two hours at two to four threads (flow-6, flow-9), the final views and
GDS three minutes, and sign-off with four slots more than two and a
half hours (flow-8's run was stopped at 2 h 22 min, its DRC alone took
1 h 46 min).

The block is flat, so no flat-timing script across levels is needed. The
SDC sets no clock slew limit, so no own clock-slew check is needed either.
