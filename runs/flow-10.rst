flow-10: flow-9's database routed and signed off
================================================

The pass takes flow-9's global-route database (``build/flow10``, clock-gate
enable RTL) through the detailed route, the ECO stage (passing the
database on), the final views, the GDS and
``make signoff FLOW_DIR=build/flow10 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6``, on commit 4483b8d (the route stage's inputs unchanged
since 401e7b4, so make reran only the route and the stages after it). The
sources of sign-off's drop analysis are the plan's four feed points on
every strap. The kernel's out-of-memory handler killed the sign-off run
after 2 h 6 min, in its routing check, when a CI rehearsal and a global
route ran beside its 19.5 GB process, so the routing, power, goals and
record checks did not finish and no report or ``runs/signoff.csv`` was
written. The block is not signed off.

Route, views and GDS
--------------------

The detailed route ran at fourteen threads to iteration 10 in 3:14:58
(peak 32.9 GB) and ended with 1,239 violations, against flow-8's 892.
1,233 of them lie in the square at x 140 to 200 um and y 200 to 240 um,
the square where flow-8's route left its own: 383 end-of-line keep-outs,
297 spacing, 245 shorts and 138 corner spacing, on M3 (425), M2 (354) and
M4 (261). The square holds the subtrees of several clock gates
(``clknet_0__189612_`` and ``clknet_0__189620_`` among the nets at the
markers). Thinning its hold buffers (flow-9) did not clear it. The wires
are 2,394,296 um long with 3,098,613 vias, check_antennas found no
violation, and the fill placed 1,204,397 cells.

A defect of the tree stage
--------------------------

``make signoff``'s scan simulation stopped on 20 registers of
``u_neighbor.top_entries`` clocked from an open pin. The tree stage of
flow-9 had left the clock pin of their clock gate ``_352664_`` on no net
(it was on ``clk`` in the repaired database and open in every database
from the tree stage on). Sign-off found the same pin (``structure``:
undriven ``_352664_.CLK``), and every check that needs those registers
fails on it: ``equiv`` and ``rtl`` (20 registers' clocks), ``crossings``
(20 registers that take no clock of the SDC), ``gatesim`` (6 of 22 runs,
wrong decisions), and ``ir``, whose workload run on the final netlist
failed before any drop was computed. The tree stage now stops on such a
pin (flow-13 record). No drop figure with the four feed points exists for
a routed database yet; ir-1 measured 2.86% with three.

Own checks
----------

::

    SCAN FAIL: 20 faults between build/flow10/reports/scan_chains_cts.txt and build/flow10/final.v
    XPROP PASS: 64 cycles after reset with every control output known
    PASS  scan         16 scan_in, 16 scan_out and scan_en present, 46417 scan flops, 4 plain flops (synchronizers), 0 flops and 0 clock gates off scan_en, chains of 171 to 3084 flops
    PASS  grid         M7 22.0% of tracks in 128 straps, M6 12.6% of tracks in 82 straps, M5 42.9% of tracks in 153 straps
    PASS  sources      sign-off feeds every M7 strap at both ends and at most 105 um apart
    PASS  flavours     1699 of 250742 cells SLVT (0.7%)

The floorplan check passed all ten items on the final database, and each
bad input failed its check.

Sign-off
--------

``signoff run`` with ``-j 6``. Its lines are shortened::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed        cells 2.0927e+05 (at most 1.5e+05)
    PASS  design       14 of 14 items passed
    FAIL  structure    6 of 7 items passed        undriven _352664_.CLK
    PASS  bench        15 of 15 items passed
    PASS  coverage     10 of 10 items passed
    FAIL  equiv        5 of 6 items passed        20 of 46421 registers' clocks and edges differ
    FAIL  gatesim      16 of 22 items passed      6 runs with wrong decisions
    OPEN  rtl          2 of 6 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  ir           0 of 1 items passed        the workload test=workload fails on the final netlist
    FAIL  crossings    3 of 4 items passed        20 registers take no clock of the SDC
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    OPEN  drc          3 of 7 items passed        20 markers in four rules, 252 of 1260 windows
    OPEN  lvs          6 of 7 items passed        78 shorts
    PASS  macros       11 of 11 items passed
    OPEN  electrical   0 of 13 items passed       3923 slew pins at SS, worst 0.5956 ns
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        28 of 36 items passed
    PASS  corners      11 of 11 items passed
    N/A   antenna      the kit has no antenna rules

    fail setup/func/SS: -0.22924 ns (at least 0), u_xform.g_word[1].g_lane[3].bank[0]$_DFF_P_/QN to u_xform.r2_error[2][3]$_DFF_P_/D; 844 of 95354 endpoints miss, by 48.44 ns in all
    fail setup/func/TT: -0.039345 ns (at least 0), coef_ready to u_east.coef_word[14]$_DFF_P_/D; 41 of 95354 endpoints miss, by 1.263 ns in all
    fail hold/func/SS: -0.11268 ns (at least 0), g_lane[1].u_lane.early_vertical$_DFF_P_/QN to g_lane[1].u_lane.index_vertical$_DFF_P_/D; 1144 of 95352 endpoints miss, by 20.66 ns in all
    fail hold/func/FF: -0.082652 ns (at least 0), g_lane[2].u_lane.early_vertical$_DFF_P_/QN to g_lane[2].u_lane.index_vertical$_DFF_P_/D; 3537 of 95352 endpoints miss, by 54.7 ns in all

Against flow-8, setup at SS is 15.7 ps worse with 255 more endpoints,
setup at TT now misses on the ``coef_ready`` port (the queue of flow-12
removes that path), and hold is 8 to 26 ps better at every corner with
1,518 fewer endpoints at FF. The slew misses fell from 3,975 pins to
3,923 and their worst from 11 ns to 0.6 ns, since the tie nets are clean.
DRC judged 20 markers in four rules on the same 252 windows (flow-8: 79
in nine), and LVS found 78 shorts (flow-8: 70), all in the square.

The timing audit, after the lines above::

    PASS  exceptions   3 of 3 items passed
    OPEN  clocks       11 of 16 items passed
    FAIL  constrained  14 of 19 items passed      20 register clock pins have no clock
    FAIL  sdc          23 of 24 items passed      pending row only

    fail port_skew/func/SS/clk: 0.086216 ns (at most 0.0476), g_lane[2].u_lane.pass_below[4]$_DFF_P_/CLK at 0.5556, mean 0.6418; 207 of 934 port registers over
    fail slew/func/TT: 184.19 ps (at most 60), g_lane[0].u_lane.ring_cr[829]$_DFF_P_/CLK; 560 of 46401 pins over

The scan ports' budget added to the configuration after flow-8 passes
``sdc``, whose pending row goes. Port-register skew fell from 130 to 86 ps
at SS, and the clock-pin slew at TT from 258 to 184 ps; with placement
parasitics no clock pin was over 60 ps at SS, so the routed clock wires
make the slew.
