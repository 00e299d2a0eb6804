repair-10: placement and repair with the rank and look-ahead paths registered
=============================================================================

The run is ``make repair FLOW_DIR=build/flowc2 THREADS=3`` in a fresh
build folder on commit 355d224, which differs from repair-9's RTL only by
a register before the rank's rate product and a registered look-ahead
mask (repair-9 record).

::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -521.117 |   -37168.6 |  -133699.0 |    902 | mod
        final |      97 |    1392 |      424 |     35 |   151 |    +0.1% | -175.566 |    -2689.6 |    -2050.6 |     19 | dq_data\[26\]$_DFF_P_/D
    tns max -8927.3
    wns max -172.2
    Design area 57280 um^2 48% utilization.

The worst path runs inside ``cmd_xform``, from ``candidate[0][0]`` to
``dq_data[26]``, and ends in a wire of 190.7 ps with 575.6 ps of slew at
the register, which placement put far from its logic. The next ones are
in the transform engine (-121.3 ps) and in ``cmd_neighbor``'s gather into
``ring_t`` (-111.6 ps), logic that neither commit changed and that met
timing in repair-9 (``cmd_neighbor`` +172.6 ps). The two added registers
changed the global placement, not the paths that fail.

========================  ==========  ==========  ==========
Figure                    flow-19     repair-9    repair-10
========================  ==========  ==========  ==========
WNS after repair (ps)     -47.6       -38.0       -172.2
TNS after repair (ns)     -0.57       -0.26       -8.93
Area after repair (um2)   n/a         57,141      57,280
========================  ==========  ==========  ==========

The next commit returns to repair-9's RTL, whose placement meets the
limit of -48 ps, and leaves the rank's -0.3 ps path to a later pass with
the placement held. Nothing after the repair stage was run.
