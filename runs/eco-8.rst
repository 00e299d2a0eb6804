eco-8: the ECO stage with a route of the changed nets alone
===========================================================

The ECO stage of flow-20's design on a copy of flow-20's routed database
(stages up to the route copied with their stamps), with the repair run
without the incremental global route, a whole global route of the
repaired netlist for the guides, and only the changed nets' wires
destroyed before the detailed route (a trial setting, ``ECO_ROUTE_NETS =
changed``, on commit 348d470; not committed). The route ran at eight
threads. It was stopped after 91 minutes.

Why
---

flow-20's ECO repair reached -0.5 ps of setup and +10.0 ps of hold on the
routed wires' extraction, but its route of every net gave -76.9 ps and
-14.5 ps. With the changed nets alone routed again, every other net keeps
the wires and parasitics that the repair worked on. eco-7 had shown that
the incremental global route stops setup repair with GRT-0703, so the
repair ran without it and a whole global route gave the guides.

Result
------

The repair was the same as flow-20's (setup -112.8 to -0.5 ps, hold -75.3
to +10.0 ps, 4,583 instances new, moved or resized). Then::

    eco: 4583 instances new, moved or resized; 8502 nets changed, 4145 of them lose their wires
    [ERROR DRT-1231] Pin u_xform.u_engine.buffer\[39\]\[9\]$_DFF_P_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 61366.
    [INFO DRT-0199]   Number of violations = 28386.
    [ERROR DRT-1231] Pin u_xform.u_engine.s0_coefficient\[63\]$_DFF_P_/SE does not have access point

The router stopped once in its first pass on an unchanged register's scan
enable pin, and the stage's retry (that net's wires destroyed, the route
run again) restarted it from the start. The second route left 61,366
markers after its first pass and 28,386 after its second, where flow-20's
route of every net had 0 after its ninth, and it stopped again on another
unchanged scan enable pin. Each pass took 10 to 16 minutes, so the route
would not have ended in the session, and it was stopped in the third
attempt's first pass.

Each stop falls on a scan enable pin, where the repair's buffers on the
``scan_en`` tree changed the nets around unchanged registers. A route of
the changed nets alone is not pursued; the last misses after the ECO
stage are repaired by flavour swaps, which need no route (eco-9).
