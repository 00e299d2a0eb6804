# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Placed layout, run place-1](runs/place-1.png)

**Status: not signed off.** The RTL is complete at full size and passes
every testbench run against the reference model. The design has been
synthesized and placed on its floorplan. It has not been routed, and the
transform path misses the cycle budgets by about six times. The open items
are listed below and in `signoff/pending` and `tb/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS, `func` | 0.952 ns, WNS >= 0 | WNS -1.517 ns after placement, before repair | place-1 |
| 8x8 pair, longest interval | 192 cycles | 1,282 | bench-1 |
| 16x16 pair, longest interval | 768 cycles | 3,730 | bench-1 |
| 32x32 pair, longest interval | 3,072 cycles | 22,463 | bench-1 |
| Instances | about 50,000 (locked size bar 150,000) | 211,035 after synthesis | place-1 |
| Macros | 22, 19,663 um2 | 22, 19,663 um2 | place-1 |
| Utilization, cells and macros over core less keep-out | 52% at the floorplan | 52.0% | place-1 |
| Outline | 1.4:1, long side east-west | 396.1 x 283.0 um, 1.400 | place-1 |
| Keep-out, north-east corner | 14% of the outline, cells and M1 to M5 | 14.0% | place-1 |
| Static IR drop per rail | 2.5% | 2.42%, hand estimate of the M5 and M7 straps, edge-fed | place-1 |
| Grid share of M7 and M6 tracks | 25% and 15% | 22.0% and 12.5% | place-1 |
| SLVT share | 32% of cells | 0% (no repair has run) | place-1 |
| No shape on M8, M9 or their vias | none | the stack has no such layers; no GDS yet | place-1 |
| Testbench, 11 runs against the model | all pass | all pass | bench-1 |

Runs are described in `runs/`. place-1 is `make place` in a CI run on a
clean clone of commit 31d1d63; bench-1 is `signoff run
signoff/blackbuck_cmd.toml --only lock,design,bench,mutants` on commit
959cae1, with the same RTL.

## What is open

- The transform path uses one shared one-dimensional engine of 16
  multipliers for all four passes of all four blocks of a unit, so a unit's
  transform takes 1,100 cycles at 8x8 against about 100 in the budget. It
  is also about 52,000 cells. It needs a new structure.
- The design is about four times the planned instance count. Each
  cross-component lane evaluates the linear model on 32 full-resolution
  luma samples a cycle, about 21,000 cells a lane, and `cmd_neighbor` keeps
  about 9,000 flip-flops of stores and rings.
- Placement has not had timing repair in a finished run. The worst paths
  after placement are the fan-out of the core reset to every synchronous
  reset and to the gated handshake outputs.
- Clock trees, routing, GDS, the full sign-off run, the scan shift
  simulation and the hand-off views are not built yet.
- Look-ahead costing is not built; units run strictly one after another.

## Repository

| Path | Content |
| --- | --- |
| `doc/` | specification (function, interface, microarchitecture, plan), integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test cases and bad floorplans for the checks |
| `tests/unit/` | unit testbenches |
| `tests/xprop/` | four-state reset simulation in Icarus |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/`, `Makefile` | Yosys and OpenROAD flow, stack set-up and checks |
| `signoff/` | sign-off configuration and open items |
| `runs/` | run table, run records and layout pictures |

## Tools and use

The project needs the installed tools of this machine: `signoff` (the
project's sign-off), Yosys with `read_slang`, OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Verilator, Icarus Verilog, KLayout
and Python 3 with pytest.

The test command is `bash .ci/run`, which runs `make ci`: the model's
self-checks, the testbench and its mutants through `signoff`, the flow
through placement, the floorplan and scan check with its bad inputs, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `macros`, `pins`, `pdn`, `place`
(each stage writes a database under `build/flow` and reruns only when the
content of its inputs changes), `make repair` (scan stitching and timing
repair), `make check-floorplan` and `make ir-estimate`. `bash
tests/xprop/run.sh` runs the four-state reset simulation. `make model`-level
checks are `python3 -m pytest model/test_model.py` and
`python3 model/gen_cases.py --check`.

The block is flat, so no flat-timing script across levels is needed.
