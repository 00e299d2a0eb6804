# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Routed and filled layout with placement density, run flow-21](runs/flow-21.png)

**Status: not signed off.** eco-9 is the last sign-off run of every check. It ran on
flow-20's database (a clean-checkout build of 348d470 with the ECO stage
on and cts-1's tree) after the new flavour swap stage, which repairs
setup and hold by changing cells to a faster or slower flavour of the
same cell and so keeps every wire. Its clocks, routing, sdc, constrained
and exceptions items had not reported when the session ended, so it has
no verdict line; the rest reads OPEN: setup -24.6 ps
at SS on two endpoints (flow-20: -76.9 ps on 53) and met at TT and FF,
hold met at SS and -2.9 ps at TT and -10.7 ps at FF (flow-20: -4.2, -9.1
and -14.5 ps), 216 pins over the slew limit at SS and none over
capacitance. The function, logic and layout groups pass (bench,
coverage, mutants, all 22 gate-level runs, equivalence, crossings, DRC
on the windows drawn, LVS, power, IR drop and the rest), and all that
fails stands in `signoff/pending`. flow-19 (ECO stage off) is the last
run with a verdict line, OPEN. Main's RTL now has look-ahead costing,
the first unit of a CTU included (repair-11: placed WNS -35.2 ps;
repair-9 without that unit: -38.0 ps), which eco-9's database does not.
flow-21 built look-ahead costing without the first unit of a CTU, with
the cts-2 tree (the gates `ICGx8DC`, the free leaves `BUFx8`), from an
empty build folder: its first route ended with no violation and read
-59.3 ps of setup at SS on its extraction (flow-20: -112.8 ps), and the
ECO stage, after its route of every net, reads -20.0 ps of setup at SS
and -7.9 ps of hold at FF on its own extraction (flow-20: -76.9 and
-14.5 ps), with one M2 marker left at an SRAM, and after the flavour
swap stage -2.5 ps and +1.6 ps. It reached GDS; its sign-off has not
run yet.

Runs are described in `runs/`, one record each, with the commit they ran
on. The targets that a later run replaced are kept in the records.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, SS, `func`, after placement and repair | 0.952 ns, WNS no worse than -0.048 ns | WNS -0.035 ns, TNS -0.30 ns with look-ahead costing of every unit (main's RTL); -0.038 ns and -0.27 ns without the first unit of a CTU; -0.048 ns and -0.57 ns before look-ahead costing | repair-11, repair-9, flow-19 |
| Core clock, SS, routed, sign-off | 0.952 ns, met | WNS -0.025 ns on 2 endpoints after the flavour swap stage (`u_xform.pass_candidate` to `request_address[2][6]`, 140 ps of clock skew against it), met at TT and FF; -0.077 ns after the ECO stage alone, -0.098 ns with neither | eco-9, flow-20, flow-19 |
| Hold, routed, sign-off | met at every corner | met at SS (+0.006 ns), -0.003 ns at TT and -0.011 ns at FF in both modes after the flavour swap stage; -0.004, -0.009 and -0.015 ns after the ECO stage alone | eco-9, flow-20 |
| Core clock and hold after the ECO stage's repair (its own extraction, before its route) | met | setup 0.0 ps, hold +10.0 ps on main's tree and look-ahead RTL, from -59.3 ps and -51.3 ps on the first route's extraction, and -20.0 ps and -7.9 ps after its route of every net; setup -0.5 ps, hold +10.0 ps before, and after its route of every net -76.9 ps and -14.5 ps; after the flavour swaps -24.6 ps and -10.7 ps (-1.7 ps with registers swapped too, eco-10) | flow-21, flow-20, eco-9, eco-10 |
| Core clock, SS, after the tree stages, global route | as above | WNS -0.064 ns, TNS -6.0 ns with the cts-2 tree and look-ahead costing; -0.100 ns and -3.0 ns with free register leaves delayed (cts-1); -0.111 ns and -3.4 ns in cts-2's trial | flow-21, flow-20, cts-2 |
| Hold after the tree stages, global route | met | -39.1 ps with 14,048 hold buffers in the tree's repair (flow-21); -15.1 ps with 1,765 (flow-20); -14.2 ps with 741 (cts-2) | flow-21, flow-20, cts-2 |
| Register clock, SS, `func` | 1.904 ns, met | setup met at SS (+0.352 ns on the `clk_reg` group); hold -0.080 ns on `scan_in[15]`, the chain input of `u_regs` | flow-19 |
| 8x8 pair, longest interval | 192 cycles | 538 (mean 496.0) with the first unit of a CTU costed ahead; 574 (mean 496.4) with look-ahead costing of the others; 585 (mean 528) before it | bench-12, bench-8, flow-19 |
| 16x16 pair, longest interval | 768 cycles | 2,751 (mean 2,612.6); 2,751 (mean 2,617.3) and 2,818 (mean 2,689.6) before | bench-12, bench-8, flow-19 |
| 32x32 pair, longest interval | 3,072 cycles | 21,610 (mean 21,180.0); 21,610 (mean 21,133.7) and 21,869 (mean 21,356) before | bench-12, bench-8, flow-19 |
| Testbench, 11 runs against the model | all pass, under 40 s together | all pass, under 40 s together on the cut cases (32.3 s in bench-11, 72.8 s before); all 22 gate-level runs pass on the synthesized and the final netlist with the whole cases | bench-11, flow-19 |
| Line and branch coverage | 90% each | 99.97% and 99.66% with the first unit of a CTU costed ahead (the load retry of `cmd_neighbor` is not reached); 99.97% and 99.79% before | bench-12, flow-19 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 with the first unit of a CTU costed ahead; 27 of 30 and 18 of 20 with look-ahead costing of the others; 28 of 30 and 18 of 20 before it | bench-12, bench-9, flow-19 |
| Instances | about 50,000 (locked size bar 150,000) | 209,402 logic cells in the synthesized netlist, buffers and ties aside (209,426 without the first unit of a CTU costed ahead, 209,537 before look-ahead costing); 243,405 placed cells | repair-11, repair-9, flow-19 |
| Macros | 22, 19,663 um2 | 22, 19,663 um2 | flow-19 |
| Utilization, cells and macros over core less keep-out | 52% at the floorplan | 52.1% | flow-19 |
| Outline | 1.4:1, long side east-west | 412.40 x 294.57 um, 121,480 um2 (the die_area_um2 goal, met), 1.400, fixed since the freeze | flow-19 |
| Keep-out, north-east corner | 14% of the outline, cells and M1 to M5 | 14.00% | flow-19 |
| Power, workload run, TT | none set | 185.1 mW (macros 118.2, clock 23.3) | flow-19 |
| Static IR drop per rail | 2.5% | 1.76% on VDD and 1.81% on VSS from the plan's four feed points | flow-19 |
| Grid share of M7 and M6 tracks | 25% and 15% | 22.0% and 12.6% | flow-19 |
| SLVT share | 32% of cells | 1.5% (3,678 of 250,153 cells) | eco-9 |
| Scan | 16 chains, each in one clock domain, shift through every chain | 15 chains on `clk`, one of 171 flops on `clk_reg`, 171 to 3,089 flops; the shift simulation passes on the final netlist (3,189 cycles) | flow-19 |
| Clock trees | built, balanced between `clk` and `clk_reg` | mean register arrival 515.3 ps (`clk`) and 581.7 ps (`clk_reg`) at SS; 5 of 861 port registers at SS more than 47.6 ps from the mean (73.7 ps); clock-pin slew at TT 98.9 ps against 60 | flow-19 |
| Global route | no overflow | 266 congestion entries (cts-2's tree: 359) | flow-20, cts-2 |
| Detailed route, M2 to M7 | no violation, no open | 0 violations after iteration 8 (60 min, 31.0 GB), and after iteration 9 of the ECO stage's route of every net (72.5 min, 30.7 GB); antenna clean | flow-20 |
| DRC, LVS | clean | no judged DRC marker on the 252 windows of 1,260 that sign-off draws; LVS by tracing, 0 shorts and 0 opens | flow-19 |
| RTL freeze | declared, coverage in CI | RTL of 57dd776 (freeze-1); changed after it for the clock-gate enables and the unit count (bench-7) and for the coefficient stream's queue (flow-12) | freeze-1, bench-7, flow-12 |
| No shape on M8, M9 or their vias | none | the stack has no such layers | flow-19 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all eight written by `make handoff` on flow-20's database in 20 min; not read back into a chip-level run | handoff-1 |
| `make signoff` from a clean checkout | runs end to end | ran end to end in one make, 4 h 43 min (ECO stage off, flow-19); with the ECO stage, 4 h 29 min to GDS, then stopped as sign-off began (flow-20) | flow-19, flow-20 |

## What is open

- Setup at SS misses by 24.6 ps on two endpoints after the flavour swap
  stage (eco-9, sign-off's timing), `u_xform.pass_candidate` and
  `pass_plane` to `request_address`: every cell on them is SL already, and
  their gated launch clock arrives 140 ps after the capture clock. The ECO
  repair reaches -0.5 ps, but its route of every net gives -76.9 ps
  (flow-20), and a route of its changed nets alone did not converge
  (eco-8: 28,386 markers after two passes).
- Hold misses by 2.9 ps at TT and 10.7 ps at FF, in both modes, after
  the flavour swap stage (eco-9): scan shift paths
  with no cell between a register's `QN` and the next `SI`, and `cw_data`
  registers into the coefficient SRAMs. It is met at SS.
- Electrical: 216 pins over the slew limit at SS, 27 at TT and 28 at FF,
  none over capacitance (eco-9, as flow-20). The worst are the scan enable
  pins of the copies of two clock gates (524 ps at SS): each of those nets
  has 25 loads over 66 x 74 um behind one `BUFx12f` that the ECO stage's
  repair inserted, and a flavour swap cannot mend it. 14 input ports
  meet logic with no buffer.
- Clocks: clock-pin slew at TT reaches 98.9 ps against 60 at 1,239 of
  46,502 pins; five port registers at SS, two at TT and one at FF sit more
  than 47.6 ps from the mean arrival (flow-19). The tree stage now gives
  the gates `ICGx8DC` and the free leaves `BUFx8` (cts-2): with placement
  parasitics one clock pin is over 60 ps against 1,351, for 2.6% more cell
  area and 10 ps less setup at the global route; not routed. One register
  on a `clk_reg` tree net, 69 um from its driver, stays at 81 ps.
- The ECO stage's route of every net ended with no violation after
  iteration 9 in 72.5 minutes (flow-20).
- The rtl check fails on names that synthesis changes. Synthesis that
  keeps every register passes it (synth-1), but its 1.7% more area fills
  53.0% of the frozen outline, outside the plan's 52% by more than the
  floorplan check's point, so it is not in main.
- The transform path still takes about 410 cycles of an 8x8 unit against
  the 100 that the budget leaves it: sixteen passes on one engine of 16
  multipliers need 256 cycles alone. Costing takes 86 cycles of the
  chain against the plan's 60 when part of the unit was costed ahead
  (three passes), because the lanes' pipelines grew to meet the clock. The
  first unit of a CTU is now costed ahead like the others and takes 52
  cycles of costing (122 before, bench-10). The longest 8x8 interval, 538
  cycles, follows units won by the second candidate, whose decision
  `cmd_xform` pushes only after copying that candidate's samples into the
  CTU buffer, 42 cycles after `win_valid`. A 32x32 unit takes four feed
  passes.
  An engine of 32 multipliers (xform-1, not in main) took the 16x16 and
  32x32 pairs to 2,193 and 14,057 cycles, but left the 8x8 pair at 587,
  grew the design to 225,400 logic cells (54.4% of the frozen outline)
  and missed the clock by 219.5 ps after placement. Readout and
  reconstruction beside the passes, with a new pass order for units of up
  to 64 samples (xform-2, branch `xform8`, not in main), took an 8x8 unit's
  transform from 399 to 356 cycles in the unit bench and the workload's
  pair8 from 574 to 531 on the RTL before the first unit of a CTU was
  costed ahead; merged with main's RTL it reads pair8 495, for 4,559
  more cells than main, but -176.0 ps after placement and repair.
- flow-21's tree stage inserted 14,048 hold buffers in two rounds against
  1,765 in flow-20 and 741 in cts-2's trial; the cause was not found.
- The design is about 4.2 times the planned instance count. The lanes'
  extra stages, ring copies and select copies, added to meet the clock,
  keep lane 0 at about 66,000 cells; lanes 1 and 2 are built for their
  candidates only.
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
`eco-swap` (setup and hold repair on the ECO stage's extraction by
changing cells to a faster or slower flavour of the same cell, which
keeps every wire; it checks that nothing else changed), `final` (views
and the merged GDS), `handoff` (the views for the chip in
`FLOW_DIR/handoff`: GDS, netlist, abstract LEF, the routed wires'
SPEF, the `func` and `shift` constraints with every port budget written
as a number, and Liberty timing models at SS and FF, each corner in a
session of its own so that the fast model cannot take the slow corner's
clock arrivals). `make signoff` rebuilds all of them and runs the project's own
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
