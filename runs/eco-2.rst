eco-2 to eco-6: setup repair in the ECO stage
=============================================

The repair session of the ECO stage (``eco.tcl``) run by hand on
flow-16's routed database (``build/flow22``, whose ``10_route.odb`` and
``10_route.spef`` are flow-17's copy and its extraction), four threads,
beside the clean checkout's detailed route. Each run reads the extracted
parasitics for both corners, runs repair_design, then setup repair
(``ECO_SETUP_ITERATIONS=1000``), then hold repair in rounds. Figures are
the stage's own (extracted parasitics on unchanged nets, placement
estimates on the changed ones), setup at SS and hold at both corners.
eco-2 ran commit 67ba0cd; eco-3 to eco-5 ran the script as the next
commit holds it, built up run by run: eco-3 without the output buffers
and without taking the wires off before the global route, eco-4 without
the latter.

eco-2: setup repair without pin swaps and gate clones
-----------------------------------------------------

eco-1's setup repair had stopped in its first iteration with GRT-0703 in
the incremental global route. With ``-skip_pin_swap -skip_gate_cloning``
(``ECO_STOP_BEFORE_ROUTE=1``, commit 67ba0cd) it stopped the same way::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove BufferMove SplitLoadMove
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -53.703 |    -4094.6 |    -1759.8 |     90 | u_xform.r2_error\[1\]\[7\]$_DFF_P_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

So pin swaps and gate clones are not the cause, and the options are gone
from the call again.

eco-3: repair without the incremental global route
--------------------------------------------------

Since the stage's route now takes up every net (flow-18), the guides can
come from a whole global route after the repair and its legalization, and
the repair can run without ``global_route -start_incremental``. With
``ECO_STOP_BEFORE_ROUTE=1`` (10 min 60 s, peak 7.7 GB)::

    worst slack max -119.2
    worst slack min -67.2
    [INFO RSZ-0038] Inserted 1381 buffers in 823 nets.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -53.703 |    -4094.6 |    -1759.8 |     90 | u_xform.r2_error\[1\]\[7\]$_DFF_P_/D
        final |      25 |     130 |       60 |      3 |    65 |    +0.0% |  -39.884 |    -3153.6 |      -80.1 |      3 | u_xform.head_pass\[1\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 701 hold buffers.
    worst slack max -39.9
    worst slack min 10.0
    tns max -98.5

Setup repair ran to the end: 90 endpoints to 3, -53.7 to -39.9 ps, with
60 buffers, 130 resized cells (108 of them to a faster flavour), 65 pin
swaps and 3 clones; hold repair then took all 2,074 endpoints to +10.0 ps
with 701 buffers. The three endpoints left are ``u_xform.head_pass``
registers, and the worst path is a skew case: its launch register
(``u_xform.ring_loaded[5]``, behind a clock gate) is clocked at 596.2 ps
and ``head_pass[1]`` at 444.6 ps, so 151.6 ps of the 952 ps period go to
the tree's skew; the logic between them is 796 ps.

eco-4: the whole repair session, with output buffers
----------------------------------------------------

The same without ``ECO_STOP_BEFORE_ROUTE``, and with
``buffer_ports -outputs`` (BUFx4, LVT) ahead of repair_design, so that
every output port has a buffer as sign-off's electrical check asks
(flow-16: 181 outputs without one). 12 min 58 s, peak 9.5 GB::

    [INFO RSZ-0028] Inserted 242 BUFx4_ASAP7_75t_L output buffers.
        final |      25 |     130 |       60 |      3 |    65 |    +0.0% |  -39.884 |    -3153.6 |      -80.1 |      3 | u_xform.head_pass\[1\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 701 hold buffers.
    worst slack max -39.9
    worst slack min 10.0
    eco: 243034 unchanged cells locked for the legalization
    Total Placement Failures:          0
    eco: 4418 instances new, moved or resized; 8181 nets changed, 4021 of them lose their wires

The output buffers left setup and hold where eco-3 had them. The whole
global route after the legalization reported 955 congestion entries in
its report, against 207 in the clean checkout's global-route stage on
the same design: the routed wires were still in the database, and the
global router counted them.

eco-5: the wires taken off before the global route
--------------------------------------------------

The same, with every signal wire destroyed before the whole global route
(14 min 22 s, peak 10.7 GB): the congestion report holds 240 entries, and
the timing figures are eco-4's. The repaired database
(``build/flow22/11_eco_repaired.odb``) has not been routed.

Decided
-------

The stage repairs setup (``ECO_SETUP_ITERATIONS=1000``) and buffers every
output port; with ``ECO_REROUTE`` it runs without the incremental global
route, takes the wires off after the legalization and routes globally
from scratch. The remaining setup miss before the route, -39.9 ps on three
``head_pass`` registers, is the tree's skew between a gated launch and an
ungated capture register (151.6 ps), which no repair of the data path
removes.

eco-6: the stage by make on flow-19's routed database
-----------------------------------------------------

``make build/flow23/11_eco_repaired.odb FLOW_DIR=build/flow23`` in a
worktree of commit e3656ed, ``build/flow23`` being a copy of flow-19's
folder (``build/flow21``, its stamps' paths rewritten and every date kept),
beside flow-19's sign-off run. Only the ECO stage's extraction and repair
sessions ran; every earlier stamp was unchanged. 14 min 44 s for the
repair session, peak 10.8 GB::

    worst slack max -98.4
    worst slack min -66.3
    tns max -4693.5
    [INFO RSZ-0028] Inserted 242 BUFx4_ASAP7_75t_L output buffers.
    [INFO RSZ-0038] Inserted 1268 buffers in 771 nets.
        final |      24 |     137 |       57 |      2 |    42 |    +0.0% |  -43.893 |    -3219.8 |      -98.7 |      3 | u_xform.head_pass\[0\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 220 hold buffers.
    worst slack max -43.9
    worst slack min 10.0
    tns max -98.7
    eco: 3832 instances new, moved or resized; 7126 nets changed, 0 of them lose their wires

flow-19's routed database reads -98.4 ps of setup and -66.3 ps of hold on
the stage's extraction (flow-16's: -119.2 and -67.2). After the repair,
setup reads -43.9 ps on three ``head_pass`` registers and hold +10.0 ps,
with 220 hold buffers against eco-5's 701. The stage's global route
reports 168 congestion entries. The repaired database
(``build/flow23/11_eco_repaired.odb``, with its stamp) has not been routed.
