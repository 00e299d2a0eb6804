eco-1: repair on a routed database with its extracted parasitics
================================================================

The ECO stage (``flow/eco.tcl``) run by hand on flow-10's routed database
(``build/flow10/10_route.odb``, the route of flow-9) with
``ECO_STOP_BEFORE_ROUTE=1``, so that it stops after the repair and its
reports, without legalization or routing, at two threads beside flow-16's
detailed route: a probe script for the parasitics, then two runs of the
stage as commit a622faa has it (the second with setup repair on).

Extraction
----------

The stage extracts the routed wires with the kit's rules
(``rcx_patterns.rules``, 2 min 11 s, 252,818 nets) and reads the file for
both corners. Its slack then equals sign-off's on the same database:

==========================================  ==========  ==========  ===========
Parasitics                                  Setup (ps)  Hold (ps)   TNS (ns)
==========================================  ==========  ==========  ===========
Extracted, read for both corners            -229.2      -116.5      -45.4
Sign-off, flow-10 (SS; hold worst at SS)    -229.2      -112.7      -48.4
``estimate_parasitics -global_routing``     +48.3       -305.0      0.0
==========================================  ==========  ==========  ===========

The global-route estimate on the routed database gives a picture unlike
either (no setup miss, 305 ps of hold), so the stage no longer calls it
after the extraction; nets that the repair changes are estimated from their
placement (``est::set_parasitics_src placement``, signal wires on M2) and
every other net keeps its extracted figures.

Repair
------

::

    [INFO RSZ-0034] Found 1045 slew violations.
    [INFO RSZ-0036] Found 12 capacitance violations.
    [INFO RSZ-0038] Inserted 1783 buffers in 1045 nets.
    [INFO RSZ-0046] Found 6659 endpoints with hold violations.
        final |       0 |     959 |            0 |    +1.4% | -55.336 | -4783.980 | u_xform.reader_beat[2]$_DFF_P_/SI
    [INFO RSZ-0046] Found 825 endpoints with hold violations.
        final |       0 |      59 |            0 |    +0.2% |  -2.516 |  -2.516 | u_xform.request_address[2][7]$_DFF_P_/D
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
        final |       0 |      17 |            0 |    +0.0% |  10.002 |   0.000 | u_neighbor.left_cb[1][37]$_DFF_P_/SI
    worst slack max -151.8
    worst slack min 10.0

repair_design (10% slew and capacitance margin) and three rounds of hold
repair (10 ps margin) took 14 minutes and brought hold from -116.5 ps to
+10.0 ps with 1,035 buffers, and setup from -229.2 to -151.8 ps with the
slew repair, both on the mixed parasitics above: the changed nets are
estimates until they are routed and extracted again. Area 59,650 to
60,864 um2.

A third run with setup repair (``ECO_SETUP_ITERATIONS=1000``, ahead of hold)
stopped in its first iteration with ``[ERROR GRT-0703] No segment was found
in the routing that connects to the pin position`` from the incremental
global route, so setup repair stays off in the stage.

Decided: the ECO stage repairs slew, capacitance and hold on extracted
parasitics and reports from extraction before and after (a622faa). Its
run on flow-16's routed database is recorded in flow-17.
