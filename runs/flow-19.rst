flow-19: make signoff from a clean checkout
===========================================

``make signoff FLOW_DIR=build/flow21 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` in a fresh worktree of commit d5e0683 with an empty build
folder: synthesis, every stage to GDS and sign-off in one make, the ECO
stage off (it passes the routed database on, as in flow-16). Started at
15:05; the route began at 16:16 and sign-off at 17:25. Beside it ran the
trials flow-18 and eco-2 to eco-5 (their own folders), and the route was
held for eight minutes (16:16 to 16:24) at its start while flow-18's
route finished, so that both did not hold 30 GB at once.

Build
-----

Against flow-15/16 (commit 0421583, the same RTL and floorplan), this
build carries the stamp fix (every stage rebuilt) and the tree stage's
repair_design with the scan enable's case analysis lifted (827cc5b): it
found 308 slew violations against 261 and put 889 buffers on 308 nets
against 802 on 261.

=====================  ==========  =================  ===========  ==========
Stage                  Ended       Setup SS (ps)      TNS (ns)     Hold (ps)
=====================  ==========  =================  ===========  ==========
synthesis              15:09       n/a                n/a          n/a
placement              15:16       -5,834.9           -10,576      not run
repair                 15:31       -47.6              -0.57        not run
tree                   15:44       -619.9             n/a          n/a
tree, setup repair     16:05       -83.8              -1.5         n/a
tree, hold repair      16:10       -79.3              -1.3         +7.4
global route           16:16       -119.8             -3.4         -14.6
=====================  ==========  =================  ===========  ==========

(The placement row is before any repair and the tree row before the
tree's repair; hold is the worse of the two corners. Stage figures use the flow's own parasitics: placement
estimates on M2, then the global route's.) The global route's congestion
report holds 207 entries (flow-15: 183).

The detailed route at fourteen threads ended after iteration 9 with no
violation (50 min 59 s of routing, peak 30.8 GB); markers by iteration
112,533, 26,273, 22,873, 1,593, 167, 33, 13, 12, 12, 0. Wires 2,381,917
um (M2 451,862, M3 775,794, M4 598,600, M5 244,918, M6 235,095, M7
75,644), 2,993,867 vias, no antenna violation, 1,212,166 fill cells.

.. image:: flow-19.png
   :alt: flow-19's routed and filled layout with placement density

The whole make took 4 h 42 min 40 s (peak 31.5 GB, exit status 0): 4
minutes of synthesis, 67 minutes to the global route, 63 of route
(eight of them held), 6 for the ECO stage's pass-through, the views and
the GDS, and 2 h 22 min of sign-off at six slots.

Own checks
----------

::

    XPROP PASS: 64 cycles after reset with every control output known
    SCAN PASS: 16 chains shifted for 3189 cycles
    PASS  scan         16 scan_in, 16 scan_out and scan_en present, 46498 scan flops, 4 plain flops (synchronizers), 0 flops and 0 clock gates off scan_en, chains of 171 to 3089 flops
    PASS  grid         M7 22.0% of tracks in 128 straps, M6 12.6% of tracks in 82 straps, M5 42.9% of tracks in 153 straps
    PASS  sources      sign-off feeds every M7 strap at both ends and at most 105 um apart
    PASS  flavours     2489 of 243405 cells SLVT (1.0%)
    PASS  utilization  52.1% of the core less the keep-out at the floorplan (44.8% of the whole core)

The floorplan check passed every item on the final database, and each
bad input failed its check.

Sign-off
--------

The last line::

    SIGNOFF OPEN blackbuck_cmd (not signed off): 22 passed; open: size, rtl, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

All that fails is on ``signoff/pending``. Passed: lock, design, bench (15
items), coverage (lines 99.97%, branches 99.79%), mutants (28 of 30, 18 of
20 in control logic), gatesim (all 22 runs on the synthesized and the
final netlist), equiv, structure, crossings, placement, macros, grid,
routing (0 violations, 0 opens, 0 shorts of 245,481 signal nets), ir
(1.81% on VSS, 1.76% on VDD), drc (258 rules on 252 of the die's 1,260
windows), lvs (traced, 0 shorts, 0 opens), power (185.1 mW on the
workload run at TT), corners, parasitics, sdc, constrained, exceptions;
goals passes die and macro area. ``record`` wrote 21 figures to
``runs/signoff.csv``. The failing items::

    setup/func/SS: -0.098394 ns (at least 0), u_xform.half_log2[0]$_DFF_P_/QN to u_xform.rec_block[1]$_DFFE_PP_/D; 166 of 98548 endpoints miss, by 4.693 ns in all
    hold/func/SS: -0.079983 ns (at least 0), scan_in[15] to u_regs.write_data[10]$_DFF_P_/SI; 25 of 98546 endpoints miss, by 0.3019 ns in all
    hold/func/TT: -0.057893 ns (at least 0), scan_in[15] to u_regs.write_data[10]$_DFF_P_/SI; 48 of 98546 endpoints miss, by 0.355 ns in all
    hold/func/FF: -0.042844 ns (at least 0), scan_in[15] to u_regs.write_data[10]$_DFF_P_/SI; 240 of 98546 endpoints miss, by 1.001 ns in all
    port_skew/func/SS/clk: 0.073696 ns (at most 0.0476), g_lane[1].u_lane.g_dc_unit.u_dc.pair_plane$_DFF_P_/CLK at 0.4416, mean 0.5153; 5 of 861 port registers over
    port_skew/func/TT/clk: 0.052042 ns (at most 0.0476); 2 of 861 port registers over
    port_skew/func/FF/clk: 0.048174 ns (at most 0.0476); 1 of 861 port registers over
    slew/func/TT (clocks): 98.943 ps (at most 60), g_lane[2].u_lane.g_side[0].ring[564]$_DFF_P_/CLK; 1239 of 46502 pins over
    slew/func/SS: 1863 pins over; worst _289275_/B2 0.5191 ns (at most 0.32)
    slew/func/TT: 59 pins over; worst _352946__split_4/SE 0.3816 ns (at most 0.32)
    capacitance/func/FF: 2 pins over; worst _207209_/Y 28.59 fF (at most 23.04)
    port_buffers: 181 ports meet logic with no buffer or pad between: coef_data[0], coef_data[10] and 179 more
    cells: 2.0954e+05 cells (at most 1.5e+05), buffers and ties aside
    rtl: 17 of 239 outputs, 9919 of 46606 registers' next states, 304 of 2034 macro inputs differ from the RTL
    bench_pair8_cycles: 585 (at most 192); bench_pair16_cycles: 2818 (at most 768); bench_pair32_cycles: 21869 (at most 3072)

The shift mode repeats the functional hold, slew and capacitance items
and meets setup. Against flow-16 (the same RTL and floorplan, routed
from a global route built before the stamp fix), setup at SS is 20.8 ps
better (-98.4 against -119.2, 166 endpoints against 157), hold within 3
ps at each corner with fewer endpoints (240 at FF against 581), slew at
SS over at 1,863 pins against 3,021 with the worst at 519 ps instead of
3.34 ns (the scan enable nets of the clock gate copies are buffered now),
the clock-pin slew and the port-register skew about the same. The
register arrivals at SS, read by ``scripts/clock_arrivals.py`` from this
run's sink list and final netlist::

    clk      free     9553 registers, mean  486.2 ps, least  441.6, greatest  520.1
    clk      gated   36776 registers, mean  522.8 ps, least  463.6, greatest  581.7
    clk_reg  free       11 registers, mean  568.4 ps, least  568.2, greatest  568.6
    clk_reg  gated     162 registers, mean  582.6 ps, least  567.2, greatest  594.2

Decided
-------

``make signoff`` runs from a clean checkout to the end in one make
(4 h 43 min with the ECO stage off). The ECO stage's repair of this
routed database was run on a copy (eco-6), and the tree stage's delay of
free register leaves on its repaired database (cts-1), which main takes;
the next pass routes cts-1's global-route database (``build/flow24``),
runs the ECO stage on it and signs it off.
