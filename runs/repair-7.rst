repair-7: lanes built for their candidate sets
==============================================

The run is ``make repair FLOW_DIR=build/flow6`` on commit c584ccc, the
RTL of repair-6 with the lanes built for the candidates that the costing
plan gives them (28bbb4d to 47ed79f), on the same floorplan scripts. Four
threads. The same run continues into the clock tree stages.

::

    209242 4.99E+04 cells
    floorplan: die 412.398 x 294.570 um, cells 34062.4 um2, macros 19662.7 um2, utilization 52.0% of the core less the keep-out
    scan: 46418 flops swapped for scan twins, 4 synchronizer stages kept
    [INFO RSZ-0038] Inserted 14560 buffers in 3230 nets.
        final | ... |  -27.384 |    -1247.4 |      -68.7 |      3 | u_xform.r2_error\[1\]\[1\]$_DFF_P_/D
    tns max -348.6
    wns max -31.7
    Design area 56782 um^2 47% utilization.

==========================  ==========  ==========
Figure                      repair-6    repair-7
==========================  ==========  ==========
Cells after synthesis       232,066     209,242
Scan flops                  51,001      46,418
Die                         426.0 x     412.4 x
                            304.3 um    294.6 um
WNS after repair            -12.3 ps    -31.7 ps
TNS after repair            -0.044 ns   -0.349 ns
Register clock              +332.0 ps   +344.5 ps
Cells after repair          248,259     224,044
==========================  ==========  ==========

The placed margin holds on a second RTL and placement. The worst paths
now run from the transform's registered bank selects to ``r2_error``
(-31.7 ps). The floorplan check passes nine of its ten items; the power
sources in the sign-off configuration still list the straps of repair-6's
outline, so that item fails until they are copied for this outline. 771
of 224,044 cells are SLVT (0.3%).

.. image:: repair-7.png
