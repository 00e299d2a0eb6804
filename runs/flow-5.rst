flow-5: both routing fixes and per-SRAM clock buffers
=====================================================

The pass takes the netlist, floorplan, macros and pins of repair-7 and
reruns from the grid stage with the two-cut via stacks (commit 0ea3942 for
the stages that ran): ``make grt FLOW_DIR=build/flow7``. Placement and
repair gave exactly the figures of repair-7 (WNS -31.7 ps, TNS -0.35 ns),
since the grid's vias do not enter placement. The clock tree stage now
gives each SRAM a clock buffer of its own. Four threads.

The first try of the tree stage stopped at once: the make run had been
started before ``CTS_MACRO_BUFFER`` was added to the settings, so the
stage script did not find it. The second try ran through.

Clock trees, repair and hold
----------------------------

::

    cts: mean arrival clk 658.2 ps, clk_reg 190.9 ps at the slow corner
    cts: 20 balance buffers, mean arrival clk 658.2 ps, clk_reg 661.5 ps
    worst slack max -282.7
    worst slack max -102.3
    tns max -856.8
    [INFO RSZ-0046] Found 31070 endpoints with hold violations.
        0 | ... | -162.453 | -299112.688 | g_lane[0].u_lane.u_satd.operand_index[1]$_DFF_P_/D
    final | ... | -104.021 |  -43589.340 | u_ctrl.remaining[6]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 12091 hold buffers.
    worst slack max -92.6
    worst slack min -101.7
    tns max -3648.5
    Design area 60780 um^2 51% utilization.

=================================  ==========  ==========
Figure after the tree stages       flow-4      flow-5
=================================  ==========  ==========
Setup WNS at SS                    -87.6 ps    -92.6 ps
Setup TNS at SS                    -2.2 ns     -3.6 ns
Hold WNS at FF                     -167.6 ps   -101.7 ps
Hold buffers                       3,334       12,091
=================================  ==========  ==========

The SRAM write data no longer lead the hold misses. The worst left are
paths between branches of the clock tree, such as the engine's
``s3b_tag`` to ``s4_tag`` (-79.5 ps) and ``u_ctrl.plan_mask`` to
``remaining`` (-72.1 ps). flow-4's hold repair reports 3,334 buffers for
about the same growth in area (+4.7% against +4.5%); why the counts differ
so much has not been looked into.

Global route
------------

One congestion iteration on the database after the tree stages, as a
trial beside the stage (33 s):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2093190        982313           46.93%             3 /  0 / 621
    M3             2925229       1282997           43.86%             0 /  2 /  3
    M4             2253210        873337           38.76%             8 /  2 / 1861
    M5             1524150        386634           25.37%             0 /  2 / 150
    M6             2048986        401810           19.61%             2 /  0 / 343
    M7             1827735        118724            6.50%             0 /  2 / 64
    Total         12672500       4045815           31.93%            13 /  8 / 3042

Against 27,460 for the same trial on flow-3, the overflow fell ninefold, and
M3 is clear. What is left lies mostly in the north-middle of the core,
south of the above-row buffers and west of the keep-out (x = 140 to 220 um,
y = 180 to 260 um). The stage's own global route, with ten congestion
iterations, was still running at the end of the session and was stopped,
so detailed routing was not started.
