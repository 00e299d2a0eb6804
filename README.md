# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Placement density after repair, run repair-7](runs/repair-7.png)

**Status: not signed off.** The RTL is complete at full size, passes
every testbench run against the reference model with 99.97% line and
99.79% branch coverage, and is frozen (freeze-1). The design is
synthesized, placed on its floorplan and repaired; placed timing at the SS
corner was within the 5% margin on repair-7 (WNS -31.7 ps) and is not on
the latest placement (flow-6, -107.9 ps). The clock tree stages and
global route run through, and flow-6 is the first pass whose detailed
route runs on past its first iteration: the router no longer stops at the
SRAM pins, which now sit on the routing grid. flow-7 took that route to
892 violations in three hours, all but three of them in one patch of
about 25 um square where the cells are densest; the fill then stopped the
stage before the database was written (fixed), so there is still no
routed database, GDS or full sign-off run. The
throughput budgets are missed by three to seven times, and the design is
1.4 times the size bar. The open items are listed below and in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS, `func`, after placement and repair | 0.952 ns, WNS no worse than -0.048 ns | WNS -0.032 ns, TNS -0.35 ns (current RTL); WNS -0.108 ns, TNS -3.8 ns on the placement of the macros on the track grid; WNS -0.012 ns on the RTL before | repair-7, flow-6, repair-6 |
| Register clock, SS, `func` | 1.904 ns, met | +0.345 ns | repair-7 |
| Core clock, SS, after the clock tree and its repair | as above | WNS -0.200 ns, TNS -4.4 ns, placement parasitics; WNS -0.215 ns, TNS -21.2 ns with the global route's | flow-6 |
| Hold, FF, after the clock tree and its repair | met | WNS -0.077 ns, placement parasitics; -0.120 ns with the global route's | flow-6 |
| 8x8 pair, longest interval | 192 cycles | 585 (mean 528) | bench-3 |
| 16x16 pair, longest interval | 768 cycles | 2,818 (mean 2,689.6) | bench-3 |
| 32x32 pair, longest interval | 3,072 cycles | 21,869 (mean 21,356) | bench-3 |
| Testbench, 11 runs against the model | all pass | all pass | bench-4 |
| Line and branch coverage | 90% each | 99.97% and 99.79% | bench-5 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | bench-5 |
| Instances | about 50,000 (locked size bar 150,000) | 209,242 after synthesis | repair-7 |
| Macros | 22, 19,663 um2 | 22, 19,663 um2 | repair-7 |
| Utilization, cells and macros over core less keep-out | 52% at the floorplan | 52.0% | repair-7 |
| Outline | 1.4:1, long side east-west | 412.4 x 294.6 um, 1.400 | repair-7 |
| Keep-out, north-east corner | 14% of the outline, cells and M1 to M5 | 14.0% | repair-7 |
| Static IR drop per rail | 2.5% | 2.42%, hand estimate of the M5 and M7 straps, edge-fed | place-1 |
| Grid share of M7 and M6 tracks | 25% and 15% | 22.0% and 12.6% | repair-7 |
| SLVT share | 32% of cells | 0.3% after repair | repair-7 |
| Scan | 16 chains, each in one clock domain | 15 chains of up to 3,084 flops on `clk`, one of 171 on `clk_reg` | repair-7 |
| Clock trees | built, balanced between `clk` and `clk_reg` | mean arrival 666.8 and 670.0 ps at SS | flow-6 |
| Global route | no overflow | 672 on 263 edges after three congestion iterations, mostly single clock nets whose wider rule the router dropped | flow-6 |
| Detailed route, M2 to M7 | no violation, no open | 892 violations after iteration 10 (136,715 after the first), all but three in one 25 um square; the database was lost when the fill stopped the stage | flow-7 |
| RTL freeze | declared, coverage in CI | RTL of 57dd776; outline 412.398 x 294.570 um (121,480 um2) as a goal | freeze-1 |
| No shape on M8, M9 or their vias | none | the stack has no such layers; no GDS yet | flow-1 |

Runs are described in `runs/`, one record each, with the commit they ran
on. The targets that a later run replaced are kept in the records.

## What is open

- No pass has written a routed database, so there is no GDS, final
  netlist or full sign-off run, and `make signoff` has not run end to end.
  flow-7's detailed route ended at 892 violations, nearly all in one
  patch at x 150 to 175 um and y 200 to 225 um, where cells fill 76% of
  the area with about 170 clock-tree buffers among them; the fill then stopped
  on a missing SLVT filler (the fillers of all
  three implants are now listed) before the database
  was written, and the route stage now saves the wires ahead of the fill.
  The detailed route takes three hours at fourteen threads and 33 GB, so
  a pass from a clean checkout to sign-off does not yet fit in one
  session.
  flow-2 and flow-3 found causes of global route overflow (macro columns at
  mid-width, full via stacks under the M5 straps), both fixed. flow-5's
  detailed route stopped at once because no SRAM pin lay on a routing
  track; the macros are now placed on the track grid. flow-6's detailed
  route had 136,715 violations after its first iteration, most of them
  spacing and end-of-line rules on M2 and M3, and 1,206 after its ninth,
  falling by 10 to 30% an iteration, when the session ended; the router
  writes no database before its last iteration, so none was saved.
- Setup at SS after the tree stages misses by about 200 ps (flow-6), on
  clock gate enables: one gate serves all the registers of an enable, its
  enable logic travels across the core, and the gate's clock arrives
  about 180 ps before its registers'. Repair on the global route's
  parasitics (`GRT_REPAIR`) and the ECO stage's setup repair are off.
  An RTL change that keeps the registers behind the latest enables
  ungated and shortens the transform engine's start enable passes the
  bench, coverage and mutants (bench-6), but is not in main: the
  floorplan derives the outline from the synthesized area, so the
  change moved the outline and the power grid's strap ends (the floorplan
  check failed in CI). It stays in the history (ed1b490, taken out by
  7d760f6) for a pass with the outline fixed at the freeze. Placed and
  repaired with ideal clocks it ends at -69.5 ps against flow-6's
  -115.9 ps (repair-8), its worst paths now into the ungated `units_sent`
  count; its effect after the tree is not measured.
- Hold at the FF corner still fails after the tree's hold repair
  (-77.1 ps in flow-6, 15,213 hold buffers). The branches of the clock
  tree, one for each clock gate, arrive over about 180 ps at the slow
  corner while the registers of one branch spread by about 33 ps (flow-5).
  A trial that delayed the early branches (flow-5 record) did not improve
  the worst slack and was not adopted.
- Placement is not stable against small floorplan changes: moving the
  macros by at most 0.05 um took the repaired WNS from -31.7 ps to
  -107.9 ps.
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
  another. It would be an RTL change after the freeze, with DR-1 as its
  reason.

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
`clk_reg` tree balanced to `clk` and chains restitched by clock arrival,
then electrical and setup repair with the tree at the slow corner, then
hold repair at both corners), `grt` (global route; repair on its
parasitics behind `GRT_REPAIR`), `route` (detailed route and fill), `eco`
(hold and setup repair on the routed database, changed nets routed again;
run to its route on flow-6's global-route database, and off in flow-7),
`final` (views and the merged GDS). `make signoff` rebuilds all of them and runs the project's own
checks (scan shift simulation on the final netlist, four-state simulation,
floorplan, grid share and SLVT share) beside every check of
`signoff run signoff/blackbuck_cmd.toml`, which reads the build folder
given as `FLOW_DIR` (`-D flow=...`); `SIGNOFF_FLAGS=--record` writes the
run's figures to `runs/signoff.csv`. `make scan`, `make scan-cases`,
`make check-floorplan` and `make ir-estimate` run single checks.

The detailed route (`make route`) takes about three hours at fourteen
threads and 33 GB at its peak (flow-7), so it needs a machine of at least
48 GB with nothing large beside it; the stages before it take about two
hours at four threads (flow-6).

The block is flat, so no flat-timing script across levels is needed. The
SDC sets no clock slew limit, so no own clock-slew check is needed either.
