repair-11: placement and repair with the first unit of a CTU costed ahead
=========================================================================

The run is ``make repair FLOW_DIR=build/flowc THREADS=3`` in a fresh build
folder on the RTL of commit 5af0fad, in which ``cmd_neighbor`` keeps the
owed groups of a look-ahead CTU switch and ``cmd_ctrl`` no longer leaves
the first unit of a CTU out of the look-ahead. The flow is that of main.
Timing is at SS with ideal clocks and placement parasitics, as for the
other repair runs.

::

    floorplan: die 412.398 x 294.570 um, cells 34142.7 um2, macros 19662.7 um2, utilization 52.1% of the core less the keep-out
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -817.459 |   -74922.9 |  -200813.8 |   1040 | models\[355\]$_DFF_P_/D
        final |     136 |    1671 |      907 |     54 |   228 |    +0.2% |  -27.380 |    -1472.4 |     -107.8 |      7 | u_xform.u_engine.s1_operand\[0\]\[32\]$_DFF_P_/D
    tns max -303.2
    wns max -35.2
    Design area 57154 um^2 48% utilization.

Synthesis gives 209,457 cells and 50,011.3 um2 (repair-9: 209,481 and
50,004.2 um2). Without the 31 buffers, the two tie cells and the 22
macros that leaves 209,402 logic cells, as sign-off's ``size`` item
counts them on this netlist (``signoff run signoff/blackbuck_cmd.toml
--only size -D flow=build/flowc``, still open against 150,000, with 46,605
registers), against repair-9's 209,426.

The ten worst endpoints after repair are all in ``cmd_xform``'s engine and
rate product, as in repair-9. A report of the worst path into each unit
on the repaired database gives these slacks:

=================  ================================================  ==========  ==========
Unit               Worst endpoint                                    repair-9    repair-11
=================  ================================================  ==========  ==========
``cmd_neighbor``   ``owed_reached`` (``commit_right_cr[23]`` before)  +172.6      +16.8
``cmd_ctrl``       ``cost_mask[4]``                                  +4.3        +1.8
``cmd_rank``       ``head_rate[0][55]`` (``[0][19]`` before)          -0.3        -1.2
``cmd_model``      ``fourth_product[15]`` (``[13]`` before)           +0.5        -1.1
``cmd_luma_fetch`` ``sum_columns[53]``                               not read    +125.0
``cmd_xform``      ``u_engine.s2_high[2][20]``                       -38.0       -35.2
=================  ================================================  ==========  ==========

The new worst path of ``cmd_neighbor`` decides, at a look-ahead CTU
switch, whether the unit's own gather must write the owed groups back: it
runs from the registered descriptor through the above range and its
compare with the owed groups into one register, which only that later
gather reads. ``cmd_ctrl``'s look-ahead condition lost a term, and the
mask path through the two descriptors is the one of main. The changes of
``cmd_rank`` and ``cmd_model`` are placement, since neither unit changed.

========================  ==========  ==========  ==========
Figure                    flow-19     repair-9    repair-11
========================  ==========  ==========  ==========
WNS after repair (ps)     -47.6       -38.0       -35.2
TNS after repair (ns)     -0.57       -0.26       -0.30
Area after repair (um2)   n/a         57,141      57,154
Logic cells (synthesis)   209,537     209,426     209,402
========================  ==========  ==========  ==========

Nothing after the repair stage was run.
