# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Placement density after repair, run repair-7](runs/repair-7.png)

**Status: not signed off.** The RTL is complete at full size and passes
every testbench run against the reference model. The design is
synthesized, placed on its floorplan and repaired, and its placed timing
at the SS corner is within the 5% margin on the current RTL (WNS -31.7 ps,
repair-7) and on the one before it (-12.3 ps, repair-6). The throughput
budgets are missed by three to seven times, and the design is 1.4 times
the size bar. The clock tree stages and global route have run on four
databases (flow-2 to flow-5). The first two found causes of routing
overflow that the later ones remove, and flow-5 brought the overflow of a
one-iteration global route from 27,460 to 3,042. There is no detailed
route, GDS or full sign-off run yet. The open items are listed below and in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS, `func`, after placement and repair | 0.952 ns, WNS no worse than -0.048 ns | WNS -0.032 ns, TNS -0.35 ns (current RTL); WNS -0.012 ns, TNS -0.044 ns on the RTL before | repair-7, repair-6 |
| Register clock, SS, `func` | 1.904 ns, met | +0.345 ns | repair-7 |
| Core clock, SS, after the clock tree and its repair | as above | WNS -0.093 ns, TNS -3.6 ns, placement parasitics | flow-5 |
| Hold, FF, after the clock tree and its repair | met | WNS -0.102 ns, placement parasitics | flow-5 |
| 8x8 pair, longest interval | 192 cycles | 585 (mean 528) | bench-3 |
| 16x16 pair, longest interval | 768 cycles | 2,818 (mean 2,689.6) | bench-3 |
| 32x32 pair, longest interval | 3,072 cycles | 21,869 (mean 21,356) | bench-3 |
| Testbench, 11 runs against the model | all pass | all pass | bench-4 |
| Line and branch coverage | 90% each | 99.97% and 99.78% on the RTL of cfd0fe5, not run since | bench-2 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | bench-4 |
| Instances | about 50,000 (locked size bar 150,000) | 209,242 after synthesis | repair-7 |
| Macros | 22, 19,663 um2 | 22, 19,663 um2 | repair-7 |
| Utilization, cells and macros over core less keep-out | 52% at the floorplan | 52.0% | repair-7 |
| Outline | 1.4:1, long side east-west | 412.4 x 294.6 um, 1.400 | repair-7 |
| Keep-out, north-east corner | 14% of the outline, cells and M1 to M5 | 14.0% | repair-7 |
| Static IR drop per rail | 2.5% | 2.42%, hand estimate of the M5 and M7 straps, edge-fed | place-1 |
| Grid share of M7 and M6 tracks | 25% and 15% | 22.0% and 12.6% | repair-7 |
| SLVT share | 32% of cells | 0.3% after repair | repair-7 |
| Scan | 16 chains, each in one clock domain | 15 chains of up to 3,084 flops on `clk`, one of 171 on `clk_reg` | repair-7 |
| Clock trees | built, balanced between `clk` and `clk_reg` | mean arrival 658.2 and 661.5 ps at SS | flow-5 |
| No shape on M8, M9 or their vias | none | the stack has no such layers; no GDS yet | flow-1 |

Runs are described in `runs/`, one record each, with the commit they ran
on. The targets that a later run replaced are kept in the records.

## What is open

- No detailed route, GDS or full sign-off run exists. flow-2 found the
  macro columns at mid-width blocking the flow from the lanes to the
  transform, and the macros moved. flow-3 found M3 blocked under every M5
  strap by the grid's full via stacks, and the stacks are now two cuts
  wide, which cut the overflow of a placed database from 6,987 to 1,106.
  flow-5 runs on both fixes; what overflow is left lies mostly south of the
  above-row buffers and west of the keep-out.
- Hold at the FF corner still fails after the tree's hold repair
  (-101.7 ps in flow-5), on paths between branches of the clock tree. The
  clock gates' branches arrive over about 200 ps at the slow corner, and
  the free registers are on a separate branch.
- The transform path still takes about 410 cycles of an 8x8 unit against
  the 100 that the budget leaves it: sixteen passes on one engine of 16
  multipliers need 256 cycles alone. Costing takes about 110 cycles
  against the plan's 60, because the lanes' pipelines grew to meet the
  clock. A 32x32 unit takes four feed passes.
- The design is about 4.2 times the planned instance count. The lanes'
  extra stages, ring copies and select copies, added to meet the clock,
  keep lane 0 at about 66,000 cells; lanes 1 and 2 are now built for their
  candidates only.
- Look-ahead costing is not built; units run strictly one after another.
- The RTL is not frozen, and coverage has not run on the current RTL.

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
and bad cases, the testbench and its mutants through `signoff`, the flow
through placement, the floorplan and scan check with its bad inputs, and
`signoff run --early` on the placed database.

Each stage writes a database under `build/flow` (or `FLOW_DIR`) and reruns
only when the content of its inputs changes: `make synth`, `floorplan`,
`macros`, `pins`, `pdn`, `place`, `repair` (scan stitching, electrical and
setup repair), `cts` (clock trees, SRAM clocks on the register tree, the
`clk_reg` tree balanced to `clk` and chains restitched by clock arrival,
then electrical and setup repair with the tree at the slow corner, then
hold repair at both corners), `grt` (global route; repair on its
parasitics behind `GRT_REPAIR`), `route` (detailed route and fill), `final` (views and the
merged GDS). `make signoff` rebuilds all of them and runs the project's own
checks (scan shift simulation on the final netlist, four-state simulation,
floorplan, grid share and SLVT share) and then every check of
`signoff run signoff/blackbuck_cmd.toml`. `make scan`, `make scan-cases`,
`make check-floorplan` and `make ir-estimate` run single checks.

The block is flat, so no flat-timing script across levels is needed. The
SDC sets no clock slew limit, so no own clock-slew check is needed either.
