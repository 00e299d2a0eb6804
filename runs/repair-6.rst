repair-6: the current RTL on the new floorplan
==============================================

The run is ``make route FLOW_DIR=build/flow5`` on commit df4a724, up to
and including the repair stage: the RTL after the timing changes to the
transform, lanes, model, neighbour, control and east units (commits
0983339 to 459a020), and the floorplan with the above-row buffers on the
north edge and the CTU chroma buffers in the south-east group (4f7ec81).
Four threads. The same run continues into the clock tree (flow-3).

The first try stopped at the placement check: ten clock gates had an enable
that synthesis had reduced to a constant 1 after the gate was placed, and
the timer passes no edge through a gate whose enable is held at 1, so 76
registers of ``u_xform.r3_square`` were unconstrained. The floorplan stage
now takes such gates out and clocks their registers directly.

::

    232066 5.32E+04 cells
    clock gates: 10 with the enable tied high taken out
    scan: 51001 flops swapped for scan twins, 4 synchronizer stages kept
    [INFO RSZ-0038] Inserted 15943 buffers in 3589 nets.
       0* | ... | -595.235 |   -48010.1 |  -141374.0 |    870 | u_xform.u_engine.s0_low\[1\]\[7\]$_DFF_P_/D
    final | ... |    0.021 |    -1200.0 |        0.0 |      0 | u_xform.request_address\[3\]\[7\]$_DFF_P_/D
    tns max -44.2
    wns max -12.3
    Design area 60619 um^2 47% utilization.

The repair's last line counts with its own margin, and the stage report
after legalization gives WNS -12.3 ps and TNS -44.2 ps. The register clock
has 332.0 ps to spare. The floorplan check on the repaired database passes
all ten items (grid 21.9% of the M7 and 12.6% of the M6 tracks, 743 of
248,259 cells SLVT).

The worst paths:

=======  ==============================================================
Slack    Path
=======  ==============================================================
-12.3    ``u_xform.split`` to ``r2_rec[5]``
-6.9     ``u_xform.split`` to ``r2_rec[0]``
-5.7     ``u_xform.r2_elements[50]`` to ``r3_product[3][22]``
=======  ==============================================================

================================  ==========  ==========
Figure                            repair-5    repair-6
================================  ==========  ==========
WNS after repair                  -231.3 ps   -12.3 ps
TNS after repair                  -74.1 ns    -0.044 ns
Cells after synthesis             234,038     232,066
Cells after repair                252,016     248,259
================================  ==========  ==========

The placed timing is within the 5% margin (-48 ps) with the register
domain met. Whether it holds for another placement is not known yet.
repair-4 and repair-5 differed by 190 ps, but the transform's controls now
leave registers through copies, and the move of the macros also shortened
the paths between the lanes and the transform.

.. image:: repair-6.png
