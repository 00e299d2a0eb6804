flow-20: make signoff from a clean checkout with the ECO stage and cts-1's tree
===============================================================================

``make signoff FLOW_DIR=build/flow25 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` in a fresh worktree of commit 348d470 on a new machine
whose build folder was empty (the build folder's name ``flow25`` stands
in the tool lines below): synthesis, every stage to GDS, with the ECO
stage on (repair on the routed wires' extraction, a buffer at every
output, every net routed again) and the tree stage of cts-1 (one buffer
after each leaf of free registers). Started at 20:37; the GDS was written at 01:06, 4 h 29 min
later. The make was then stopped as it began sign-off, since the whole
sign-off (2 h 22 min in flow-19) would not have ended within the
session: in its place ran ``signoff run signoff/blackbuck_cmd.toml -D
flow=build/flow25 --only timing,routing,antenna,placement,macros,grid -j
8`` (a partial run, which signs nothing off and records no figures) and
the project's own checks on the final database (``make -k -j 3 scan
xprop check-final``). The function, logic, power, IR, DRC and LVS checks
of sign-off did not run on this database.
Beside it ran the tree trials of cts-2 (their own folders, four threads,
up to 23:00) and a CI rehearsal (23:16 to 23:45).

Build
-----

=====================  ==========  =================  ===========  ==========
Stage                  Ended       Setup SS (ps)      TNS (ns)     Hold (ps)
=====================  ==========  =================  ===========  ==========
synthesis              20:41       n/a                n/a          n/a
placement              20:51       -5,834.9           -10,576      not run
repair                 21:07       -47.6              -0.57        not run
tree                   21:27       -627.4             n/a          n/a
tree, setup repair     21:55       -95.3              -2.6         n/a
tree, hold repair      22:02       -88.4              -2.2         +4.7
global route           22:08       -100.4             -3.0         -15.1
detailed route         23:14       n/a                n/a          n/a
ECO, before repair     23:22       -112.8             -5.0         -75.3
ECO, repaired          23:31       -0.5               -0.0005      +10.0
ECO, routed again      00:55       -76.9              -0.88        -14.5
=====================  ==========  =================  ===========  ==========

(The placement row is before any repair and the tree row before the
tree's repair; hold is the worse of the two corners. Placement and the
tree stages estimate wires (signal wires on M2), the global route uses
its own parasitics, and the ECO rows the routed wires' extraction with
the kit's rules.) The global route's congestion report holds 266 entries
(flow-19: 207, cts-1: 240), the ECO stage's whole global route 201.

The first detailed route at fourteen threads ended after iteration 8
with no violation (60 min 21 s, peak 31.0 GB); markers by iteration
110,746, 25,349, 22,786, 1,656, 217, 33, 16, 16, 0; no antenna
violation, 1,205,566 fill cells. The ECO stage added or changed 4,583
instances on 8,502 nets (area 59,951 um2 against 59,535 at the global
route) and routed every net again.

The route of every net lost what the repair had won: on the stage's own
extraction, setup at SS went from -0.5 to -76.9 ps (TNS -0.88 ns) and hold
from +10.0 to -14.5 ps at FF. The worst setup path,
``u_xform.g_port_kind[0].kind[0]`` to ``request_address[0][6]``, has an
``AO32x1`` driving 27.7 fF at 355 ps of slew (160.5 ps of delay) and a
launch clock 109.9 ps later than the capture clock (561.6 against 451.7
ps); the worst hold misses are ``cw_data`` registers into the
coefficient SRAMs. 218 lines of the stage's slew and capacitance report
remain (1,649 before the repair), the worst on the scan enable pins of
the copies of clock gate ``_352946_`` (524 ps at SS).

.. image:: flow-20.png
   :alt: flow-20's routed and filled layout with placement density

Beside it: eco-7
----------------

To keep the repaired wires, the ECO stage was run again on a copy of
this run's routed database with ``ECO_REROUTE=0`` (the changed nets alone
routed again, on an incremental global route), from 01:08. Its setup
repair stopped at 01:22 with GRT-0703 in the incremental global route
(``flow/eco.tcl`` line 99), as eco-2 did on flow-17's database; it
routed nothing.

Own checks
----------

On the final database, by ``make -k -j 3 scan xprop check-final``::

    XPROP PASS: 64 cycles after reset with every control output known
    SCAN PASS: 16 chains shifted for 3189 cycles
    PASS  scan         16 scan_in, 16 scan_out and scan_en present, 46498 scan flops, 4 plain flops (synchronizers), 0 flops and 0 clock gates off scan_en, chains of 171 to 3089 flops
    PASS  grid         M7 22.0% of tracks in 128 straps, M6 12.6% of tracks in 82 straps, M5 42.9% of tracks in 153 straps
    PASS  sources      sign-off feeds every M7 strap at both ends and at most 105 um apart
    PASS  flavours     3070 of 250153 cells SLVT (1.2%)
    PASS  utilization  52.1% of the core less the keep-out at the floorplan (44.8% of the whole core)

Every other item of the floorplan check (outline, keep-out, pins,
macros, layers) passed as well. The first make's bad-input target
(``check-floorplan-bad``) ended before the make was stopped, and each bad
input failed its check.

Sign-off, timing and layout groups
----------------------------------

Started at 01:07 at eight slots; at 02:35, when the session had to
land, it had reported these groups (the tool's lines, each item's pending
reason cut)::

    PASS  placement    4 of 4 items passed, 1861 s
    OPEN  electrical   6 of 13 items passed, 4621 s
            fail slew/func/SS: 217 pins over; worst _352946__split_3/SE 0.5243 ns (at most 0.32), _352946_/SE 0.4976 ns (at most 0.32)
            fail slew/func/TT: 26 pins over; worst _352946__split_3/SE 0.5151 ns (at most 0.32), _352946_/SE 0.4881 ns (at most 0.32)
            fail slew/func/FF: 27 pins over; worst _352946__split_3/SE 0.5134 ns (at most 0.32), _352946_/SE 0.486 ns (at most 0.32)
            fail port_buffers: 14 ports meet logic with no buffer or pad between: dec_ready, reg_rst_n, rst_n, s_axi_araddr[0], s_axi_araddr[10] and 9 more
    PASS  parasitics   3 of 3 items passed, 4634 s
    OPEN  slack        29 of 36 items passed, 4643 s
            fail setup/func/SS: -0.076891 ns (at least 0), u_xform.g_port_kind[0].kind[0]$_DFF_P_/QN to u_xform.request_address[0][6]$_DFF_P_/D; 53 of 98548 endpoints miss, by 0.882 ns in all
            fail hold/func/SS: -0.004167 ns (at least 0), u_xform.engine_out_segment[1]$_DFF_P_/QN to u_xform.u_quant.s0_segment[1]$_DFF_P_/D; 1 of 98546 endpoints miss, by 0.004167 ns in all
            fail hold/func/TT: -0.009124 ns (at least 0), u_xform.engine_out_segment[1]$_DFF_P_/QN to u_xform.u_quant.s0_segment[1]$_DFF_P_/D; 8 of 98546 endpoints miss, by 0.02215 ns in all
            fail hold/func/FF: -0.014462 ns (at least 0), cw_data[19]$_DFF_P_/QN to u_east.u_coef1.u_macro/wd_in[19]; 118 of 98546 endpoints miss, by 0.4723 ns in all
    PASS  corners      11 of 11 items passed, 4643 s
    PASS  grid         7 of 7 items passed, 4806 s

The shift mode repeats the functional slew and hold items (the same
figures) and meets setup; capacitance is met at every corner. The items
of routing, macros, clocks (clock-pin slew, port-register skew), sdc,
constrained and exceptions had not reported; the run was stopped with
the session, so this record has no figure of them for flow-20. Against
flow-19's whole sign-off: setup -76.9 ps on 53 endpoints (TNS -0.88 ns)
against -98.4 ps on 166 (-4.7 ns), hold -4.2, -9.1 and -14.5 ps at SS, TT
and FF against -80.0, -57.9 and -42.8, slew over at 217, 26 and 27 pins
against 1,863, 59 and 26, no pin over capacitance against two, and 14
ports without a buffer (inputs now, the outputs buffered) against 181.

Decided
-------

The ECO stage gains most of what it aims at (hold within 15 ps, slew
and capacitance misses down by nine tenths, every output buffered), but
its route of every net gives back 76 ps of the setup that its repair
won, and its repair's own buffer leaves the scan enable nets of two gate
copies at 524 ps. The next pass needs a route that keeps the repaired
wires or a second repair that adds no net; eco-7 shows that the
incremental global route inside setup repair still stops.
