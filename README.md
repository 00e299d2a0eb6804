# Blackbuck-CMD

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs eleven
chroma candidates on both planes with a Hadamard cost, keeps the best two,
transforms, quantizes and reconstructs both, and sends the winner's levels,
reconstruction and decision east. It is one flat level, `blackbuck_cmd`, in
ASAP7 on a seven-layer stack (M1 to M7), with 22 SRAM macros, for 1,050 MHz
at the SS corner.

![Routed and filled layout with placement density, run flow-16](runs/flow-16.png)

**Status: not signed off.** flow-16 routed the next pass (clock gates
copied beside their registers, the coefficient queue, wires estimated on
M2; built by make from synthesis) with no violation in 53 minutes and ran
`make signoff` on it to the end, with `--record`. Routing, DRC on the
windows drawn, LVS, structure, equivalence, crossings, all 22 gate-level
runs, power (185.1 mW), IR drop (1.76% and 1.81% from the plan's feed
points), the scan shift simulation and every other check pass, except the
open ones: setup at SS misses by 119.2 ps on 157 endpoints inside
`cmd_xform` (TT and FF meet), hold by 44 to 83 ps (the ECO stage was off),
3,021 pins exceed the slew limit at SS (the worst, 3.34 ns, on one
unbuffered scan enable net of the copied clock gates), clock-pin slew at TT reaches 99.8 ps against
60, four port registers at SS sit more than 47.6 ps from the mean
arrival, the
rtl comparison fails on names that synthesis changes, the design is 1.4
times the size bar, and the throughput budgets are missed by three to
seven times. Every open item stands in `signoff/pending`; the checks that
the run lists as failed failed only on rows of that file that nothing
failed under any more, which are removed (the run was not repeated with
the new file). The ECO stage's repair on a copy of the routed database reads setup
-53.7 ps and hold +10.0 ps before its route (flow-17, the stage's own
extraction, not sign-off); its route of the changed nets stopped three
times on unchanged pins without an access point, so the stage stays off.

Runs are described in `runs/`, one record each, with the commit they ran
on. The targets that a later run replaced are kept in the records.

## What is open

- Setup at SS misses by 119.2 ps on 157 endpoints, TNS -4.6 ns, on paths
  inside `cmd_xform` (flow-16, sign-off); TT and FF meet. The ECO stage
  does not repair setup: on flow-10's database its setup repair stopped
  with GRT-0703 in the incremental global route (eco-1).
- Hold misses by 83 ps at SS, 59 ps at TT and 44 ps at FF (581 endpoints
  at FF), the worst from `scan_in[15]` (flow-16). The ECO stage repairs
  hold and slew on the routed database with its extracted parasitics
  (eco-1, flow-17); it is off in the configuration that flow-16 ran.
- Electrical: 3,021 pins over the slew limit at SS, the worst 3.34 ns at
  the scan enable of the clock gate copies, which the tree stage hangs on
  one net that repair skipped under the functional case analysis (now
  lifted in the tree's setup stage and the ECO stage, not yet in a routed
  pass); two pins over capacitance; 181 ports meet logic with no buffer,
  and the flow buffers no port.
- Clocks: clock-pin slew at TT reaches 99.8 ps against 60 at 1,284 of
  46,502 pins; four port registers at SS and one at TT sit more than
  47.6 ps from the mean arrival (flow-16).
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
- `make signoff` has not run from a clean checkout in one go. flow-16's
  database was built by make from synthesis in one session and routed and
  signed off by make in the next, with every earlier stage's stamp
  unchanged. From the floorplan to the global route takes about one and a
  half hours, the route about one, sign-off about three. The stamp script
  now stamps whole settings groups (it had skipped every line after a
  group's first comment), so folders stamped before rebuild from the
  floorplan.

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
(detailed route and fill), `eco` (the routed wires extracted with the kit's rules,
repair_design with scan_en's case analysis lifted and hold repair in
rounds on those parasitics; then, in a session of its own, every net
loses its wires and is routed again on its guide, and the result is
extracted and reported; on in main since flow-18, off in flow-16 and in
the clean checkout's run that passed the routed database on),
`final` (views and the merged GDS). `make signoff` rebuilds all of them and runs the project's own
checks (scan shift simulation on the final netlist, four-state simulation,
floorplan, grid share and SLVT share) beside every check of
`signoff run signoff/blackbuck_cmd.toml`, which reads the build folder
given as `FLOW_DIR` (`-D flow=...`); `SIGNOFF_FLAGS=--record` writes the
run's figures to `runs/signoff.csv`. `make scan`, `make scan-cases`,
`make check-floorplan` and `make ir-estimate` run single checks.

The detailed route (`make route`) took 53 minutes at fourteen threads
and 30.7 GB at its peak on the next pass (flow-16; flow-10's crowded
database took three and a quarter hours), so it needs a machine of at
least 48 GB with nothing large beside it; the stages before it take about
one and a half hours at four threads (flow-12), the final views and GDS
three minutes, and sign-off with six slots 2 h 46 min (flow-16), its
python process near 19.3 GB, so nothing large may run beside it: an ECO
route beside it was stopped twice by a memory guard when
sign-off's IR and routing checks peaked. Two builds may run side by side:
the stack stage writes the platform beside the old one and keeps the old
one when nothing changed.

The block is flat, so no flat-timing script across levels is needed. The
SDC sets no clock slew limit, so no own clock-slew check is needed either.
