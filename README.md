# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Routed and filled layout with placement density, run flow-24](runs/flow-24.png)

**Status: not signed off.** flow-24 is the newest layout and the newest
whole sign-off: main's RTL (cff3cc7), with sign-off's supply sources at
the two ends of every M7 strap only, taken from flow-23's routed database
through the ECO stage's repair and route of every net (`ECO_REPAIR = 1`
in `flow/config.mk`) and the flavour swaps. Its verdict is SIGNOFF OPEN
with 20 checks passed, among them bench, coverage, mutants, every
gate-level run, equiv, crossings, routing, LVS, power, sdc, constrained
and exceptions. Open, and on `signoff/pending`: size, rtl, ir (5.82% on
VDD and 5.63% on VSS from the strap ends), drc (8 markers of V1.S.2),
slack (setup met at every corner, +5.0 ps at SS, hold -13.0 ps at FF on
4 endpoints), clocks (port skew over on 2 port registers, clock-pin slew
at 54 pins), electrical (332 slew pins at SS) and the throughput goals
(runs/flow-24.rst, runs/signoff.csv).

flow-23 is the same layout before the ECO stage, built with its repair
off, and signed off with the same verdict; its figures stand beside
flow-24's in the table below. flow-21 (af4d91a's older RTL) is the
earlier whole sign-off with the ECO stage's repair. The closing ECO stage
passes the database on, since its route of the changed nets alone stopped
on pins without an access point (eco-11). The hand-off views of flow-23
and flow-24 pass the project's read-back check (182 items).

Runs are described in `runs/`, one record each, with the commit they ran
on. The targets that a later run replaced are kept in the records.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS, `func`, after placement and repair | 0.952 ns, WNS no worse than -0.048 ns | WNS -0.012 ns, TNS -0.054 ns on main's RTL (the 8x8 transform of xform-2, the decision with `win_valid`, desc-1's cuts, the winner rule registered); -0.055 ns before that rule was registered; -0.035 ns before both branches | repair-12, repair-11 |
| Core clock, SS, routed, sign-off | 0.952 ns, met | met, +0.005 ns, with the ECO stage's repair; WNS -0.058 ns on 99 endpoints (`u_xform.u_engine` operand slots), met at TT (+0.151 ns) and FF, with it off; -0.0025 ns on one endpoint and -0.010 ns on two outputs in flow-21 | flow-24, flow-23, flow-21 |
| Hold, routed, sign-off | met at every corner | met at SS (+0.008 ns) and TT (+0.001 ns), -0.013 ns at FF on 4 endpoints (lane scan inputs) in both modes, with the ECO stage's repair; -0.029 ns at SS, -0.024 ns at TT and -0.018 ns at FF (22 endpoints, `u_east.units_sent` to `s_axi_rdata`) with it off; -0.010 ns at FF on 8 endpoints in flow-21 | flow-24, flow-23, flow-21 |
| Electrical, every corner and mode | no pin over its slew or capacitance limit, a buffer between every port and the logic | slew over at 332 pins at SS, 23 at TT and 23 at FF (the worst the lanes' DC ring registers, 492 ps against 320), no pin over capacitance and every port buffered, with the ECO stage's repair; 3,141 slew pins at SS (627 ps), capacitance over at 2 to 3 pins and 179 ports with no buffer with it off; 234 slew pins at SS and 14 unbuffered inputs in flow-21 | flow-24, flow-23, flow-21 |
| Core clock and hold after the ECO stage's repair (its own extraction, before its route), not run in flow-23 | met | setup +0.3 ps, hold +10.0 ps on main's RTL from -116.8 ps and -45.0 ps on the first route's extraction, -38.1 ps and -23.0 ps after its route of every net, +5.0 ps and -13.0 ps after the flavour swaps (flow-24); setup 0.0 ps, hold +10.0 ps on flow-21's tree and look-ahead RTL, from -59.3 ps and -51.3 ps on the first route's extraction, and -20.0 ps and -7.9 ps after its route of every net; setup -0.5 ps, hold +10.0 ps before, and after its route of every net -76.9 ps and -14.5 ps; after the flavour swaps -24.6 ps and -10.7 ps (-1.7 ps with registers swapped too, eco-10) | flow-24, flow-21, flow-20, eco-9, eco-10 |
| Core clock, SS, after the tree stages, global route | as above | WNS -0.064 ns, TNS -6.0 ns with the cts-2 tree and look-ahead costing; -0.100 ns and -3.0 ns with free register leaves delayed (cts-1); -0.111 ns and -3.4 ns in cts-2's trial | flow-21, flow-20, cts-2 |
| Hold after the tree stages, global route | met | -39.1 ps with 14,048 hold buffers in the tree's repair (flow-21); -15.1 ps with 1,765 (flow-20); -14.2 ps with 741 (cts-2) | flow-21, flow-20, cts-2 |
| Register clock, SS, `func` | 1.904 ns, met | setup met at SS (+0.352 ns on the `clk_reg` group); hold -0.080 ns on `scan_in[15]`, the chain input of `u_regs` | flow-19 |
| Longest interval, units of 64 samples a plane and below (`bench_pair8_cycles`) | 192 cycles | 628 (16x4 in the third quadrant of a CTU; 4x16 622, 8x8 460, 8x4 304, 4x8 297, 4x4 222), every shape of the class measured; sign-off's one-quadrant workload case reads 627; 460 (8x8 only) in bench-14 | bench-16, bench-15 |
| Longest interval, 128 samples (`bench_class128_cycles`) | 384 cycles | 1,617 (32x4; 4x32 1,606, 8x16 1,098, 16x8 1,080) | bench-15, bench-16 |
| Longest interval, 256 samples (`bench_pair16_cycles`) | 768 cycles | 3,103 (8x32; 32x8 3,072, 16x16 2,487); 2,487 (16x16 only) in bench-14 | bench-15 |
| Longest interval, 512 samples (`bench_class512_cycles`) | 1,536 cycles | 7,983 (16x32; 32x16 7,855) | bench-15 |
| Longest interval, 1,024 samples (`bench_pair32_cycles`) | 3,072 cycles | 21,022 (32x32) | bench-15 |
| Testbench, 11 runs against the model | all pass, under 40 s together | all pass, 34.2 s together (32.3 s in bench-11, 72.8 s before the cut cases); every gate-level run passes on the synthesized and the final netlist with the whole cases | flow-23, bench-11 |
| Line and branch coverage | 90% each | 99.85% and 99.48% on main's RTL (a second-candidate win meeting a full record queue is reached only by the unit bench); 99.97% and 99.80% on flow-21's RTL | bench-14, flow-21 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 on main's RTL; 27 of 30 and 18 of 20 on flow-21's | bench-14, flow-21 |
| Instances | about 50,000 (locked size bar 150,000) | 215,327 logic cells in the synthesized netlist, buffers and ties aside, 47,361 registers (209,402 before the 8x8 transform and desc-1's copies); 254,859 placed cells (251,237 before the ECO stage) | flow-24, flow-23, repair-11 |
| Macros | 22, 19,663 um2 | 22, 19,663 um2 | flow-19 |
| Utilization, cells and macros over core less keep-out | 52% at the floorplan | 52.9% on main's RTL (the floorplan check allows 51 to 53) | repair-12 |
| Outline | 1.4:1, long side east-west | 412.40 x 294.57 um, 121,480 um2 (the die_area_um2 goal, met), 1.400, fixed since the freeze | flow-19 |
| Keep-out, north-east corner | 14% of the outline, cells and M1 to M5 | 14.00% | flow-19 |
| Power, workload run, TT | none set | 198.7 mW (macros 118.4, clock 38.3); 198.6 mW in flow-23 | flow-24, flow-23 |
| Static IR drop per rail | 2.5%, fed at the north and south ends of the M7 straps | not met: 5.81% on VDD and 5.59% on VSS at 199 mW fed at the strap ends (flow-24: 5.82% and 5.63%); 5.65% on VDD and 4.87% on VSS at 184 mW on flow-8's database; the flow's estimate gives 6.61% of 0.63 V, and 2.8% of 0.7 V even with all of M5 as grid (`make ir-estimate`, a listed miss); three grids with M7 and M6 at their shares and M5 at 43%, 86% and 100% read 5.33%, 3.64% and 3.16% on VDD in OpenROAD's grid analysis scaled to sign-off | flow-23, flow-24, flow-8, ir-3 |
| Grid share of M7 and M6 tracks | 25% and 15% | 22.0% and 12.6% | flow-23 |
| SLVT share | 32% of cells | 1.0% (2,499 of 251,237 cells) | flow-23 |
| Scan | 16 chains, each in one clock domain, shift through every chain | 15 chains on `clk` of 3,142 to 3,146 flops, one of 171 flops on `clk_reg`; the shift simulation passes on the final netlist (3,246 cycles) | flow-23 |
| Clock trees | built; the two trees need not match, since the paths between them are timed through both, but the chip drives the `clk` and `clk_reg` ports within 20 ps of each other | mean register arrival 519.2 ps (`clk`) and 577.0 ps (`clk_reg`) at SS, so the block's insertion delays differ by 57.8 ps and the chip must drive the two ports within 20 ps of each other regardless; 192 of 861 port registers at SS more than 47.6 ps from the mean (70.6 ps), 7 at TT (49.3 ps), none at FF; clock-pin slew at TT 86.6 ps against 60 at 33 of 47,361 pins; after the ECO stage's repair (flow-24) 2 port registers at SS (68.6 ps), none at TT, and 54 slew pins at 118.4 ps (flow-21: 47 port registers at SS, 60.3 ps, and 76 slew pins at 114.4 ps) | flow-23, flow-24, flow-21 |
| Global route | no overflow | 691 congestion entries (216 in flow-21) | flow-23, flow-21 |
| Detailed route, M2 to M7 | no violation, no open | first route 0 violations (62.6 min, 31.4 GB); sign-off: 0 rule violations, 0 opens and 0 shorts of 253,313 nets; the ECO stage's route of every net ended with one M2 marker at an SRAM after 30 iterations (70 min) in flow-21 | flow-23, flow-21 |
| DRC, LVS | clean | 8 judged markers of V1.S.2 in flow-24 and 5 in flow-23, in the 252 of 1,260 windows that the deck ran on (the 174,438 markers of the 17 rules that stock blocks break too are not judged; flow-21: 9 on the whole die); LVS by tracing, 0 shorts and 0 opens, in both | flow-24, flow-23, flow-21 |
| RTL freeze | declared, coverage in CI | RTL of 57dd776 (freeze-1); changed after it for the clock-gate enables and the unit count (bench-7) and for the coefficient stream's queue (flow-12) | freeze-1, bench-7, flow-12 |
| No shape on M8, M9 or their vias | none | the stack has no such layers | flow-19 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make handoff` (13 min on flow-21's database); with derated models, early models for hold, `pg_pin` groups and the keep-out open in the abstract, they pass `check_views.py` (182 items); the views before that fail 136 items | flow-24, flow-23, views-2, views-1 |
| `make signoff` from a clean checkout | runs end to end | to GDS from an empty build folder in 2 h 37 min with the ECO stage's repair off, then sign-off on the same build folder in 3 h 31 min, most of it the routing check (flow-23); the ECO stage on that build folder 2 h 5 min to GDS and its sign-off 2 h 55 min (flow-24); end to end in one make in 4 h 43 min (flow-19) | flow-23, flow-24, flow-19 |

## What is open

- Static IR drop: the chip's M7 meets the block's M7 straps only at their
  north and south ends, since the product has no layer above M7, and
  sign-off's sources are those ends alone. Fed that way the grid drops
  more than twice the 2.5% limit (table above). Both strap layers are at
  the widest width of their width tables and M7 at 24% of its tracks, and
  even a grid of all of M5 beside M7 at its 25% share would drop 2.8% of
  0.7 V along the straps alone at 284 mA (plan, Power grid). Three grids
  within the track shares, the last with all of M5, read 5.33%, 3.64% and
  3.16% on VDD (ir-3). The target stays open on `signoff/pending` and the
  block is not signed off.
- Hold after the route: -13.0 ps at FF on 4 lane scan inputs in flow-24,
  whose setup is met at every corner (+5.0 ps at SS). flow-23, with the
  ECO stage's repair off, read setup -57.8 ps at SS on 99 endpoints in
  `u_xform.u_engine` and hold -29.2 ps at SS. The closing ECO
  stage (`make close`) passes the database on, since its route of the
  changed nets alone stopped on scan pins of unchanged registers without
  an access point (eco-11), also with the new cells padded.
- Electrical: 332 slew pins at SS, 23 at TT and 23 at FF in flow-24
  (3,141 at SS in flow-23 without the ECO stage's repair_design), the
  worst on the lanes' DC ring registers at SS and the scan enables of
  clock gate copies at FF.
- Clocks: port skew at SS 68.6 ps against 47.6 on 2 of 861 port
  registers in flow-24 (192 in flow-23), and clock-pin slew at TT
  118.4 ps against 60 at 54 pins (33 at 86.6 ps in flow-23).
- DRC: 8 markers of V1.S.2 (corner-to-corner spacing of two V1 cuts with
  M2 end-caps) in flow-24 and 5 in flow-23, a rule that the router does not model; in
  flow-21 each of its 9 markers lay on an `ICGx8DC` clock gate copy, the
  tree stage's gate cell since cts-2, often where two or three abut. No
  repair is written.
- The rtl check fails on registers that synthesis merges, packs or
  replaces by constants. A synthesis that keeps every register passes it
  on a synthesized netlist (synth-2, branch `rtl-synth`), for 1.7% more
  area, which would take the frozen outline past the floorplan check's
  53%; it is not in main.
- Throughput: the longest interval of every class misses its budget
  (bench-15 and bench-16, every unit shape measured): 628, 1,617, 3,103, 7,983 and
  21,022 cycles for 64, 128, 256, 512 and 1,024 samples a plane against
  192, 384, 768, 1,536 and 3,072. The transform engine multiplies whole
  matrices, so a W x H block costs N (W + H) products and a non-square
  unit takes longer than a square one of its samples (1,280 products for
  16x4 against 1,024 for 8x8). An 8x8 unit's transform path takes about
  356 cycles on one engine of 16 multipliers, whose sixteen passes alone
  need 256; costing takes 86 cycles of the chain with part of the unit
  costed ahead (52 for the first unit of a CTU). An engine of 32
  multipliers (xform-1, not in main) took the 16x16 and 32x32 pairs to
  2,193 and 14,057 cycles, for 16,000 more cells and -219.5 ps after
  placement.
- Size: 215,327 logic cells against the locked bar of 150,000 and the
  plan's 50,000. The lanes' extra stages, ring copies and select copies,
  added to meet the clock, keep lane 0 at about 66,000 cells.
- flow-21's tree stage inserted 14,048 hold buffers in two rounds against
  1,765 in flow-20. Before the repair both had about 6,500 endpoints
  missing hold by up to 104 ps (the worst the AXI inputs into `u_regs`,
  whose gated leaf reaches its clock 92 ps after the inputs' reference
  register); why the rounds differ was not found.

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
| `tests/capacity/` | units finished while one east stream is held, in Verilator |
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
self-checks, the four-state reset simulation, the east buffer capacity
test with its bad table, the scan check on its good and bad cases, the view check's bad cases, the testbench, its mutants and its coverage through
`signoff`, the flow
through placement, the floorplan and scan check with its bad inputs, the
listed misses (`make listed-misses`), and `signoff run --early` on the
placed database.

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
its guide, and the result is extracted and reported; on in main (`ECO_REPAIR`), off in flow-16, flow-19 and flow-23, which passed
the routed database on with its extraction),
`close` (the closing ECO: the ECO stage's scripts once more on its
routed database with the `closing eco` settings, a buffer at each input
that reaches logic unbuffered, repair_design without the scan_en tree,
hold repair, new cells a site from their neighbours, and a route of the
changed nets alone), `eco-swap` (setup and hold repair on the closing ECO's extraction by
changing cells to a faster or slower flavour of the same cell, which
keeps every wire; it checks that nothing else changed), `final` (views
and the merged GDS), `handoff` (the views for the chip in
`FLOW_DIR/handoff`: GDS, netlist, abstract LEF, the routed wires'
SPEF, the `func` and `shift` constraints with every port budget written
as a number, and Liberty timing models at SS and FF, each corner in a
session of its own so that the fast model cannot take the slow corner's
clock arrivals, with the block's derated arcs (the chip sets a derate of
1.0 on the block), early models for `read_liberty -min`, `pg_pin` groups
and the corner's operating conditions; `make check-views` reads them back
against the final database, `make check-views-cases` shows that its bad
cases fail, and `doc/integration.rst` gives the conventions). `make signoff` rebuilds all of them and runs the project's own
checks (scan shift simulation on the final netlist, four-state simulation,
floorplan, grid share and SLVT share) beside every check of
`signoff run signoff/blackbuck_cmd.toml`, which reads the build folder
given as `FLOW_DIR` (`-D flow=...`); `SIGNOFF_FLAGS=--record` writes the
run's figures to `runs/signoff.csv`. `make scan`, `make scan-cases`,
`make check-floorplan` and `make ir-estimate` run single checks, and
`make listed-misses` runs the checks that `tests/listed_misses.tsv` lists
as failing today (the IR estimate), passing only while each fails with its
listed line;
`make clock-pin-slew` measures the clock-pin slew at TT on a database
before routing (the tree stage's by default), for judging tree trials.

`make signoff` from a clean checkout took 4 h 43 min at its peak of
31.5 GB with the ECO stage off (flow-19): synthesis 4 minutes, the stages
to the global route 67 at four threads, the detailed route 51 at
fourteen threads and 30.8 GB, the views and GDS a few, and sign-off with
six slots 2 h 22 min. With the ECO stage (flow-20), the GDS took 4 h
29 min: the stages to the global route 91 minutes beside four-thread
trials, the first route 66, the ECO stage's extraction and repair 21,
its route of every net 80 (72.5 of routing at fourteen threads, 30.7 GB), the views
and GDS 11; with sign-off a pass runs about seven hours, so it needs a
machine of at least 48 GB with no second route or sign-off beside a route. Two builds may run side by side:
the stack stage writes the platform beside the old one and keeps the old
one when nothing changed.

The block is flat, so no flat-timing script across levels is needed. The
SDC sets no clock slew limit, so no own clock-slew check is needed either.
