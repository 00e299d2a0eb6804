flow-17: the ECO stage on flow-16's routed database
===================================================

The ECO stage run by hand on a copy of flow-16's routed database
(``build/flow20``, its stamps rewritten to the new folder) in a worktree
whose configuration turns the stage on (``ECO_REPAIR_DESIGN=1``,
``ECO_HOLD_ITERATIONS=5000``), stage scripts as main has them at each
step below. Sign-off was not run on the result; the figures are the
stage's own, from its extraction with the kit's rules.

Repair
------

The extraction session (``eco_extract.tcl``, 3 min) writes the routed
database's SPEF; the repair session reads it for both corners::

    worst slack max -119.2
    worst slack min -67.2
    tns max -4649.2
    [INFO RSZ-0034] Found 832 slew violations.
    [INFO RSZ-0036] Found 6 capacitance violations.
    [INFO RSZ-0038] Inserted 1381 buffers in 823 nets.
    [INFO RSZ-0046] Found 2074 endpoints with hold violations.
        final |       0 |     700 |            0 |    +0.3% |  10.001 |   0.000 | g_lane[0].u_lane.g_dc_unit.u_dc.ring_cb[110]$_DFF_P_/D
    worst slack max -53.7
    worst slack min 10.0
    tns max -1776.1
    eco: 3991 instances new, moved or resized; 7182 nets changed, 0 of them lose their wires
    eco: 241824 unchanged nets lose their guides

The setup figure before repair equals sign-off's at SS on the same
database (-119.2 ps); the hold figure (-67.2 ps, the worse of the flow's
two corners) is not sign-off's (-82.7 ps at SS on ``scan_in[15]``), since
the flow's SDC and sign-off's port budgets differ on the scan inputs. With
the functional case analysis lifted, repair_design buffered the scan
enable net of the clock gate copies among its 823 nets. After repair,
setup reads -53.7 ps and hold +10.0 ps, on extracted parasitics for
unchanged nets and placement estimates for the 7,182 changed ones. The
repair itself finds no wire to destroy: the resizer has already taken
the wires off every net it changed.

Route
-----

Three attempts, each a fix of the one before:

1. Repair and route in one session, every net with a guide from the
   stage's global route: the router laid new wires over the old ones
   (9.6 million markers at 80% of the first iteration) and was stopped
   by the out-of-memory handler at 49 GB (on ``build/flow19``, before
   the copy).
2. Route in a session of its own, only the changed nets with guides
   (97,650 guides): the first iteration reached 3.0 million markers at
   20% with 34 GB and was stopped. The repaired database had been written
   after the extraction in the same session, and extract_parasitics drops
   the router's patches, so the unchanged wires lost them. The extraction
   now runs in a session that writes no database.
3. The same, from a database written without an extraction in its
   session: no marker at 10% of the first iteration, but the router
   stopped at its start with ``[ERROR DRT-1231] Pin
   g_lane\[0\].u_lane.g_cross.u_cross.previous\[1\]\[28\]$_DFF_P_/D does
   not have access point``. The router had computed access points for
   the 3,454 pins of added and resized cells only. A probe of the repaired
   database shows the register unchanged and its D net
   (``u_cross.column[6]``) untouched by the repair, with its wire, no
   guide, and one stored access point on each of its pins. The stage's
   retry found no net name in the error's text, which holds only the
   message code.
4. ``pin_access`` before the route: it computed the same 3,454 pins and
   the router stopped on the same pin. The change was taken back
   (99721a6).
5. Every net keeps its guide (the router's source, as read, leaves nets
   that already have wires alone in its first three iterations), and a pin without
   an access point, read from the router's own messages, has its net's
   wire destroyed so that the net is routed again on its guide; the
   route then runs once more (abdf710).

Attempt 5 is the one that ran last. Its first route stopped on the same
D pin; that net lost its wire and the second route passed the start of
the first iteration (12,591 markers at 20%, 15,989 at 30%) until the
router stopped on another unchanged pin, ``pass_map\[0\]\[10\]$_DFF_P_/SE``
in the same unit; the stage destroyed that net's wire too and began its
third and last route. The pins come one at a time, each costing a reread
of the design (about four minutes) and part of an iteration, and the
markers carried into each new route. The third route reached 42,499
markers at 40% of its first iteration (28,580 at 20%) and stopped on a
third pin in another unit, ``u_xform.u_engine.buffer\[17\]\[1\]$_DFF_P_/SE``,
and the stage ended as written::

    Error: eco_route.tcl, 55 eco: pins without an access point after three routes: {u_xform.u_engine.buffer\[17\]\[1\]$_DFF_P_/SE}

No ECO database, fill or closing extraction exists; the stage stays off.

For a next trial: find every pin whose stored access point the router
rejects before the route rather than one per route (the three seen are
scan-flop D and SE pins in two units), or let the router compute
access points for every pin; and judge the route by its markers per
iteration against the full route's (flow-16: 113,164 after iteration 0).
