flow-18: the ECO stage's route of every net on its guide
========================================================

The route session of the ECO stage (``eco_route.tcl``) run by hand on
flow-17's repaired database (``build/flow20/11_eco_repaired.odb``: flow-16's
routed database after repair_design and hold repair, 1,381 and 700
buffers), with ``ECO_REROUTE=1`` as main has it after this run and eleven
router threads (``ROUTE_THREADS=11``; the configuration's fourteen were
not free, as the clean checkout's run of ``make signoff`` ran beside it).
Sign-off was not run on the result; the figures are the stage's own, from
its extraction with the kit's rules, as in eco-1 and flow-17.

What changed
------------

flow-17's route took up only the nets that the repair changed, and three
routes stopped on unchanged pins without an access point (DRT-1231). Here
every signal and clock net loses its wires before the route and is routed
again on its guide (the repaired nets on the incremental global route's),
so that no stored access point of the routed database is used::

    eco: 241820 nets lose their wires and are routed again on their guides

Route
-----

The router computed pin access afresh (501 unique instance patterns) and
ran iterations 0 to 10 without a stop::

    [INFO DRT-0199]   Number of violations = 123408.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 32275.      (1)
    [INFO DRT-0199]   Number of violations = 27769.      (2)
    [INFO DRT-0199]   Number of violations = 3575.       (3)
    [INFO DRT-0199]   Number of violations = 1112.       (4)
    [INFO DRT-0199]   Number of violations = 44.         (10)
    [INFO DRT-0267] cpu time = 10:00:14, elapsed time = 01:06:13, memory = 25239.08 (MB), peak = 29985.27 (MB)
    [INFO ANT-0002] Found 0 net violations.

flow-16's first route of the same design reached 0 markers at iteration
9, whose passes 6 to 8 ran on guide tiles and 9 on stubborn tiles; this
route ran optimization passes to the end (iteration 10) and stopped with
44 markers: 16 shorts, 15 end-of-line keep-outs, 5 end-of-line
spacings, 4 metal spacings, 3 corner spacings and 1 cut spacing. The
stage's route now runs to ``ECO_ROUTE_ITERATIONS`` (30), which has not
been run.

Timing and electrical after the route
-------------------------------------

From the stage's own extraction of the routed result, both corners::

    worst slack max -59.4
    worst slack min -1.1
    tns max -2064.7
    Design area 59711 um^2 50% utilization.

Setup at SS reads -59.4 ps (flow-16 at sign-off: -119.2 ps), 5.7 ps worse
than the repair's estimate before the route (-53.7 ps); the worst paths
are spread: ``u_xform.u_engine.chunk[0]`` to ``s0_low[2][4]`` (-59.4 ps),
a DC unit's ``above_plane`` to ``pair_above[0][32]`` (-51.9 ps),
``u_xform`` bank to ``r2_error[1][7]`` (-50.3 ps). Hold reads -1.1 ps at
FF on one endpoint (``g_lane[0].u_lane.b_weight[2]`` to a ``c_weight``
register) and +9.6 ps at SS; ``scan_in[15]`` to ``u_regs.write_data[10]``,
sign-off's worst hold path on flow-16, reads +3.0 ps at FF and +10.5 ps
at SS. Slew is over at 25 pins at SS, 24 of them scan enable pins of
clock gate copies in ``u_neighbor`` and of ``_352946_`` (worst 509 ps
against 320), since flow-16's tree stage had left them on one net; the
clean checkout's run buffers that net in the tree stage.

Decided
-------

The route of every net serves the ECO stage: it runs without a stop, in
66 minutes at eleven threads beside another run (flow-16's first route:
53 at fourteen), and keeps the repair's hold and nearly
all of its setup gain. The stage is on in main with ``ECO_REROUTE=1`` and
a longer route (``ECO_ROUTE_ITERATIONS=30``); neither the longer route nor
sign-off on the stage's result has run. Setup repair in the stage stays
off (``ECO_SETUP_ITERATIONS=0``); its call now leaves out pin swaps and
gate clones, the moves that put a net on another pin of a placed cell,
as a cause of eco-1's GRT-0703 that has not been tried.
