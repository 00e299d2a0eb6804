# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Routed and filled layout with placement density, run flow-19](runs/flow-19.png)

**Status: not signed off.** flow-19 ran `make signoff` from a clean
checkout to the end in one make (4 h 43 min, ECO stage off): synthesis,
every stage to GDS and all of sign-off, with `--record`. Sign-off reads
OPEN: 22 checks pass (routing with no violation, DRC on the windows
drawn, LVS, equivalence, structure, crossings, all 22 gate-level runs,
power 185.1 mW, IR drop 1.81%, coverage, mutants and the rest), and all
that fails stands in `signoff/pending`: setup at SS misses by 98.4 ps on
166 endpoints (TT and FF meet), hold by 43 to 80 ps, 1,863 pins exceed
the slew limit at SS (worst 519 ps), 181 outputs have no port buffer,
clock-pin slew at TT reaches 98.9 ps against 60, five port registers at
SS sit more than 47.6 ps from the mean arrival, the rtl comparison fails
on names that synthesis changes, the design is 1.4 times the size bar,
and the throughput budgets are missed by three to seven times. The ECO
stage now repairs slew, setup and hold on the routed wires' extraction,
buffers every output and routes every net again (flow-18, eco-2 to
eco-6): on a copy of flow-19's routed database it reads -43.9 ps and
+10.0 ps before its route, the rest being the skew between registers
behind clock gates and free ones. The tree stage now delays the free
registers' leaves by one buffer (cts-1: -107.0 ps against -119.8 at the
global route, a sixth of the hold buffers); that database is the next
pass's start and has not been routed.

Runs are described in `runs/`, one record each, with the commit they ran
on. The targets that a later run replaced are kept in the records.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS, `func`, after placement and repair | 0.952 ns, WNS no worse than -0.048 ns | WNS -0.048 ns, TNS -0.57 ns | flow-19 |
| Core clock, SS, routed, sign-off | 0.952 ns, met | WNS -0.098 ns on 166 endpoints, TNS -4.7 ns (`u_xform.half_log2[0]` to `rec_block[1]`); met at TT and FF | flow-19 |
| Hold, routed, sign-off | met at every corner | WNS -0.080 ns at SS, -0.058 at TT, -0.043 at FF (240 endpoints), the worst from `scan_in[15]` | flow-19 |
| Core clock and hold after the ECO stage's repair (its own extraction, before its route) | met | setup -43.9 ps on three `head_pass` registers, hold +10.0 ps; not routed | eco-6 |
| Core clock, SS, after the tree stages, global route | as above | WNS -0.120 ns, TNS -3.4 ns; -0.107 ns and -3.0 ns with free register leaves delayed | flow-19, cts-1 |
| Hold after the tree stages, global route | met | -14.6 ps (11,280 hold buffers in the tree's repair); -14.3 ps with 1,765 | flow-19, cts-1 |
| Register clock, SS, `func` | 1.904 ns, met | setup met at SS (+0.352 ns on the `clk_reg` group); hold -0.080 ns on `scan_in[15]`, the chain input of `u_regs` | flow-19 |
| 8x8 pair, longest interval | 192 cycles | 585 (mean 528) | flow-19 (bench-7 the same) |
| 16x16 pair, longest interval | 768 cycles | 2,818 (mean 2,689.6) | flow-19 (bench-7 the same) |
| 32x32 pair, longest interval | 3,072 cycles | 21,869 (mean 21,356) | flow-19 (bench-7 the same) |
| Testbench, 11 runs against the model | all pass | all pass; all 22 gate-level runs pass on the synthesized and the final netlist | flow-19 |
| Line and branch coverage | 90% each | 99.97% and 99.79% | flow-19 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | flow-19 |
| Instances | about 50,000 (locked size bar 150,000) | 209,537 logic cells in the synthesized netlist, buffers and ties aside; 243,405 placed cells | flow-19 |
| Macros | 22, 19,663 um2 | 22, 19,663 um2 | flow-19 |
| Utilization, cells and macros over core less keep-out | 52% at the floorplan | 52.1% | flow-19 |
| Outline | 1.4:1, long side east-west | 412.40 x 294.57 um, 121,480 um2 (the die_area_um2 goal, met), 1.400, fixed since the freeze | flow-19 |
| Keep-out, north-east corner | 14% of the outline, cells and M1 to M5 | 14.00% | flow-19 |
| Power, workload run, TT | none set | 185.1 mW (macros 118.2, clock 23.3) | flow-19 |
| Static IR drop per rail | 2.5% | 1.76% on VDD and 1.81% on VSS from the plan's four feed points | flow-19 |
| Grid share of M7 and M6 tracks | 25% and 15% | 22.0% and 12.6% | flow-19 |
| SLVT share | 32% of cells | 1.0% (2,489 of 243,405 cells) | flow-19 |
| Scan | 16 chains, each in one clock domain, shift through every chain | 15 chains on `clk`, one of 171 flops on `clk_reg`, 171 to 3,089 flops; the shift simulation passes on the final netlist (3,189 cycles) | flow-19 |
| Clock trees | built, balanced between `clk` and `clk_reg` | mean register arrival 515.3 ps (`clk`) and 581.7 ps (`clk_reg`) at SS; 5 of 861 port registers at SS more than 47.6 ps from the mean (73.7 ps); clock-pin slew at TT 98.9 ps against 60 | flow-19 |
| Global route | no overflow | 207 congestion entries | flow-19 |
| Detailed route, M2 to M7 | no violation, no open | 0 violations after iteration 9 (51 min, 30.8 GB); sign-off: 0 violations, 0 opens, 0 shorts of 245,481 nets; antenna clean | flow-19 |
| DRC, LVS | clean | no judged DRC marker on the 252 windows of 1,260 that sign-off draws; LVS by tracing, 0 shorts and 0 opens | flow-19 |
| RTL freeze | declared, coverage in CI | RTL of 57dd776 (freeze-1); changed after it for the clock-gate enables and the unit count (bench-7) and for the coefficient stream's queue (flow-12) | freeze-1, bench-7, flow-12 |
| No shape on M8, M9 or their vias | none | the stack has no such layers | flow-19 |
| `make signoff` from a clean checkout | runs end to end | ran end to end in one make, 4 h 43 min (ECO stage off) | flow-19 |

## What is open

- Setup at SS misses by 98.4 ps on 166 endpoints, TNS -4.7 ns, on paths
  inside `cmd_xform` and the lanes (flow-19, sign-off); TT and FF meet.
  The ECO stage's repair, with setup repair now on, reads -43.9 ps on
  three `head_pass` registers before its route (eco-6), where a gated
  register launches 159.7 ps after the free one that captures; cts-1
  narrows that skew. Neither has been routed and signed off.
- Hold misses by 80 ps at SS, 58 ps at TT and 43 ps at FF (240 endpoints
  at FF), the worst from `scan_in[15]` (flow-19, ECO stage off). The ECO
  stage's repair reads +10.0 ps before its route (eco-6); its route of
  every net kept that within 11 ps on flow-17's repair (flow-18: -1.1 ps
  at FF).
- Electrical: 1,863 pins over the slew limit at SS (worst 519 ps), 59 at
  TT and 26 at FF (the scan enable pins of one gate's copies); two pins
  over capacitance; 181 outputs meet logic with no buffer. The ECO stage
  buffers every output and runs repair_design on the extracted
  parasitics (eco-4 to eco-6), not yet signed off.
- Clocks: clock-pin slew at TT reaches 98.9 ps against 60 at 1,239 of
  46,502 pins; five port registers at SS, two at TT and one at FF sit more
  than 47.6 ps from the mean arrival (flow-19). The tree stage now gives
  the gates `ICGx8DC` and the free leaves `BUFx8` (cts-2): with placement
  parasitics one clock pin is over 60 ps against 1,351, for 2.6% more cell
  area and 10 ps less setup at the global route; not routed. One register
  on a `clk_reg` tree net, 69 um from its driver, stays at 81 ps.
- The ECO stage's route stopped with 44 markers after iteration 10 on
  flow-17's repair (flow-18); it now runs to iteration 30, which has not
  been run.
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
- DRC ran on 252 of the die's 1,260 windows, as sign-off draws them.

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
registers and driving them as an `ICGx8DC`, at most five gates to a tree cluster, trees on the two clock ports' nets, SRAM
clocks on the register tree, one `BUFx8` after each leaf that drives
registers alone, the `clk_reg` tree balanced to `clk` and
chains restitched by clock arrival and tree leaf, a stop on any open
clock pin, then electrical and setup repair with the tree at the slow
corner, then hold repair at both corners in rounds), `grt` (a tie cell for each constant load,
global route; repair on its parasitics behind `GRT_REPAIR`), `route`
(detailed route and fill), `eco` (the routed wires extracted with the kit's rules; a
buffer at every output port, repair_design with scan_en's case analysis
lifted, setup repair and hold repair in rounds on those parasitics, a
legalization of the new cells and a whole global route with the wires
taken off; then, in a session of its own, every net is routed again on
its guide, and the result is extracted and reported; on in main since
flow-18, off in flow-16 and flow-19, which passed the routed database on),
`final` (views and the merged GDS). `make signoff` rebuilds all of them and runs the project's own
checks (scan shift simulation on the final netlist, four-state simulation,
floorplan, grid share and SLVT share) beside every check of
`signoff run signoff/blackbuck_cmd.toml`, which reads the build folder
given as `FLOW_DIR` (`-D flow=...`); `SIGNOFF_FLAGS=--record` writes the
run's figures to `runs/signoff.csv`. `make scan`, `make scan-cases`,
`make check-floorplan` and `make ir-estimate` run single checks;
`make clock-pin-slew` measures the clock-pin slew at TT on a database
before routing (the tree stage's by default), for judging tree trials.

`make signoff` from a clean checkout took 4 h 43 min at its peak of
31.5 GB with the ECO stage off (flow-19): synthesis 4 minutes, the stages
to the global route 67 at four threads, the detailed route 51 at
fourteen threads and 30.8 GB, the views and GDS a few, and sign-off with
six slots 2 h 22 min. The ECO stage adds about 15 minutes of repair
(10.8 GB, eco-6) and a route of every net of about the first route's
time (flow-18: 66 minutes at eleven threads beside another run), so a
pass with it runs about six hours; it needs a machine of at least 48 GB
with no second route or sign-off beside a route. Two builds may run side by side:
the stack stage writes the platform beside the old one and keeps the old
one when nothing changed.

The block is flat, so no flat-timing script across levels is needed. The
SDC sets no clock slew limit, so no own clock-slew check is needed either.
