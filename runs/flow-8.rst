flow-8: first routed database, GDS and sign-off run
===================================================

The pass takes flow-6's global-route database (``build/flow8``, RTL of
freeze-1) through the detailed route, the ECO stage (passing the
database on, both repairs off), the final views, the GDS and
``make signoff FLOW_DIR=build/flow8 SIGNOFF_FLAGS=--record``, on main at
commit 91c05dd. Make compared the content of every stage's inputs and
reran the route and the stages after it. This is the design's first
routed database, its first GDS and its first run of every sign-off
check on a final database. The block is not signed off.

Route, views and GDS
--------------------

The detailed route ran at fourteen threads to iteration 10 and repeated
flow-7's counts exactly (136,715 violations after the first iteration,
892 after the last; 2:58:33, peak 33.7 GB). The wires are 2,363,154 um
long with 3,142,936 vias, and check_antennas found no violation. The fill
placed 1,166,629 fillers of all three implants, the supplies were joined
again, and the stage wrote ``10_route.odb`` after 3 h 4 min. The final
views and the merged GDS (KLayout, no orphan cell, the SRAMs as empty
abstracts) took three minutes.

Own checks
----------

::

    SCAN PASS: 16 chains shifted for 3184 cycles
    XPROP PASS: 64 cycles after reset with every control output known
    PASS  scan         16 scan_in, 16 scan_out and scan_en present, 46418 scan flops, 4 plain flops (synchronizers), 0 flops and 0 clock gates off scan_en, chains of 171 to 3084 flops
    PASS  grid         M7 22.0% of tracks in 128 straps, M6 12.6% of tracks in 82 straps, M5 42.9% of tracks in 153 straps
    PASS  sources      sign-off feeds every M7 strap at its north and south ends
    PASS  flavours     2551 of 266131 cells SLVT (1.0%)

The scan shift simulation ran through all 16 chains of the final netlist,
and the floorplan check passed every item on the final database.

Sign-off
--------

``signoff run`` with ``-j 4``. Its lines are shortened; "pending row
only" marks a check whose own items all passed and whose one failure is
the pending row that still stood for it (the run asks for the row to be
removed, which this commit does)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     10 of 10 items passed
    OPEN  size         1 of 2 items passed        cells 2.0919e+05 (at most 1.5e+05)
    FAIL  antenna      0 of 1 items passed        pending row only
    FAIL  structure    7 of 8 items passed        pending row only
    FAIL  equiv        6 of 7 items passed        pending row only
    FAIL  crossings    4 of 5 items passed        pending row only
    FAIL  placement    4 of 5 items passed        pending row only
    FAIL  gatesim      22 of 23 items passed      pending row only
    FAIL  parasitics   3 of 4 items passed        pending row only
    FAIL  corners      11 of 12 items passed      pending row only
    OPEN  rtl          3 of 6 items passed        outputs, next states, macro inputs
    OPEN  lvs          6 of 7 items passed        70 shorts
    OPEN  slack        29 of 36 items passed      setup at SS, hold at every corner
    OPEN  electrical   0 of 13 items passed       slew and capacitance
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 12 items passed       79 markers in nine rules
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    OPEN  clocks       11 of 16 items passed      port skew, clock-pin slew at TT
    FAIL  sdc          21 of 23 items passed      no func budget for the scan ports in the toml
    FAIL  power        4 of 5 items passed        pending row only
    FAIL  grid         7 of 8 items passed        pending row only
    OPEN  ir           0 of 2 items passed        VDD 5.65%, VSS 4.87% (at most 2.5%)
    FAIL  macros       11 of 12 items passed      pending row only

Sign-off's antenna check has no rule to apply in this kit (its note),
so its only item was the pending row; the router's own antenna check
found no violation.

Slack, from the run's timing views (ns):

=========  ================================  ============================
Corner     Setup, ``func``                   Hold, ``func``
=========  ================================  ============================
SS         -0.214, 589 endpoints, -21.46     -0.120, 2,011 endpoints
TT         +0.015                            -0.110, 3,186 endpoints
FF         +0.120                            -0.109, 5,055, -81.79 total
=========  ================================  ============================

The worst setup path runs from ``g_lane[0].u_lane.pass_kind[1]`` to
``g_lane[0].u_lane.b_near[3]``, the worst hold at FF from
``u_xform.readout_left[1][44]`` to a scan input of the transform engine,
and at SS from the port ``scan_in[15]`` to ``u_regs.wready``. Setup at
SS is within a picosecond of flow-6's global-route estimate (-214.9 ps),
and hold 11 ps better (-120.0 ps).

The electrical check fails at every corner on slew (3,975 pins at SS,
227 at FF) and capacitance (3 to 5 pins). The worst slews, 11 ns, are on
the nets of the two tie cells: synthesis maps every constant to one tie
(``hilomap -singleton``), and repair leaves constant nets alone, so one
TIELO drives 29 port buffers and flop inputs across the core. The next
slews (1.6 ns at ``models[*]``) are on nets that the route made longer
than the estimate repair worked on. LVS traced the GDS to the cells' pins
(the kit has no LVS deck) and found 70 shorts, the route's remaining
violations. The rtl check failed as on flow-6's global-route netlist
(synth-1 gives the cause and a fix).

The clocks check holds the registers on port paths to 5% of the
period or 30 ps of the mean arrival: at SS 281 of 772 miss, the worst by
130 ps (a lane-1 DC ring register at 739 ps against a mean of 609 ps),
and clock-pin slew at TT reaches 258 ps against 60 ps at 605 pins. The
sdc check found no budget in ``signoff/blackbuck_cmd.toml`` for
``scan_in`` and ``scan_out`` in ``func``, where the SDC gives them 0.4 ns;
the entry was added after the run and has not been judged yet.

Static IR drop with the 128 strap ends of ``power.sources`` as ideal
supplies reads 5.65% on VDD (39.5 mV, at a delay buffer at x 360 um,
y 151 um) and 4.87% on VSS, against 2.5%; the plan's hand estimate of
the edge-fed straps (2.42%, place-1) was half of that, so the grid needs
more metal or more feed points.

DRC
---

The run's DRC shared four slots with the other checks and took
6,339 s for its 252 windows. A DRC-only run on the same GDS with eight
slots (``--only drc -j 8``, its own folder) took 1,423 s and gave the
same verdict::

    OPEN  drc          3 of 12 items passed
    fail rule/M2.S.6: 14 ... at (172.43, 202.94), (172.75, 202.13), (156.30, 219.57) and 11 more
    fail rule/M3.S.6: 20 ...
    fail rule/M4.S.2: 20 ...
    note: the deck ran on 252 of the die's 1260 windows; --seed draws others
    note: 176085 markers lie in 19 rules that stock blocks break too, and are not judged

Every judged marker (79 in nine rules) lies in the dense square between
x 150 and 175 um and y 200 and 225 um, where the route left its
violations; flow-9 thins that square.

Not run or not finished
-----------------------

The run was stopped after 2 h 22 min so that the session could land:
routing (its tile checks were still running), goals, faults, levels,
rebuilt and record had not printed a verdict, so there is no
``report.json`` and no ``runs/signoff.csv``. Not run at all: the ECO
stage's repairs (off) and a DRC of the other 1,008 windows.

.. image:: flow-8.png
   :alt: The routed and filled layout of flow-8, placement density
