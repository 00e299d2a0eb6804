# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Placement density after repair, run repair-5](runs/repair-5.png)

**Status: not signed off.** The RTL is complete at full size and passes
every testbench run against the reference model, with 99.97% line and
99.78% branch coverage. The design is synthesized, placed on its floorplan and
repaired at the SS corner. One placement of the RTL of 5bd8f71 met the 5%
margin (WNS -43.2 ps, repair-4); the current RTL misses it at -231 ps
(repair-5), and the throughput budgets are missed by three to seven times. The flow has stages up to the GDS; the first pass
through them (flow-1) reached global routing on an earlier netlist, which
was stopped unfinished, so there is no routed database or GDS yet. The open
items are listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS, `func`, after placement and repair | 0.952 ns, WNS no worse than -0.048 ns | WNS -0.231 ns, TNS -74.1 ns, 876 endpoints (current RTL); WNS -0.043 ns, TNS -2.5 ns, 183 endpoints on 5bd8f71 | repair-5, repair-4 |
| Register clock, SS, `func` | 1.904 ns, met | +0.362 ns | repair-4 |
| 8x8 pair, longest interval | 192 cycles | 581 (mean 524) | bench-2 |
| 16x16 pair, longest interval | 768 cycles | 2,814 (mean 2,685.6) | bench-2 |
| 32x32 pair, longest interval | 3,072 cycles | 21,853 (mean 21,340) | bench-2 |
| Testbench, 11 runs against the model | all pass | all pass | bench-2 |
| Line and branch coverage | 90% each | 99.97% and 99.78% | bench-2 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | bench-2 |
| Instances | about 50,000 (locked size bar 150,000) | 234,038 after synthesis | repair-5 |
| Macros | 22, 19,663 um2 | 22, 19,663 um2 | repair-5 |
| Utilization, cells and macros over core less keep-out | 52% at the floorplan | 52.0% | repair-5 |
| Outline | 1.4:1, long side east-west | 425.6 x 304.0 um, 1.400 | repair-5 |
| Keep-out, north-east corner | 14% of the outline, cells and M1 to M5 | 14.0% | repair-5 |
| Static IR drop per rail | 2.5% | 2.42%, hand estimate of the M5 and M7 straps, edge-fed | place-1 |
| Grid share of M7 and M6 tracks | 25% and 15% | 21.9% and 12.6% | repair-5 |
| SLVT share | 32% of cells | 0.5% after repair | repair-5 |
| Scan | 16 chains, each in one clock domain | 15 chains of 3,019 on `clk`, one of 171 on `clk_reg`; shift simulation passes | flow-1 |
| Clock trees | built, balanced between `clk` and `clk_reg` | mean arrival 739.5 and 732.9 ps at SS | flow-1 |
| No shape on M8, M9 or their vias | none | the stack has no such layers; no GDS yet | flow-1 |

Runs are described in `runs/`, one record each, with the commit they ran
on. The targets that a later run replaced are kept in the records.

## What is open

- Placed timing misses the 5% margin. The remaining paths are spread over
  the transform, the model and the lanes; each is a control register
  reaching many data registers over a large area, or a product or sort
  that needs one more stage. The records of repair-1 to repair-5 list
  them by group. repair-4 and repair-5 differ by 190 ps for RTL that
  differs only in register copies, so the margin is not yet robust to a
  new placement.
- The transform path still takes about 410 cycles of an 8x8 unit against
  the 100 that the budget leaves it: sixteen passes on one engine of 16
  multipliers need 256 cycles alone. Costing takes about 110 cycles
  against the plan's 60, because the lanes' pipelines grew to meet the
  clock. A 32x32 unit takes four feed passes.
- The design is about 4.6 times the planned instance count. The lanes'
  extra stages, ring copies and select copies, added to meet the clock,
  took each lane from about 47,000 to 66,000 cells.
- The first pass through the back end (flow-1) built the clock trees,
  restitched the chains by clock arrival, repaired hold with 45,245
  buffers; its global route, congested by them, was stopped unfinished
  after 70 minutes. Detailed routing, the GDS and the
  full sign-off run have not run. Hold at the fast corner still fails on
  the scan input ports and on SRAM write data.
- Look-ahead costing is not built; units run strictly one after another.
- The RTL is not frozen: the timing paths above still call for changes.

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
