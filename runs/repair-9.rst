repair-9: placement and repair with look-ahead costing
======================================================

The run is ``make repair FLOW_DIR=build/flowc THREADS=3`` in a fresh build
folder on the RTL of commit 09d4cc6 (look-ahead costing, three passes in
flight a lane, the shorter rank), with the flow of main. Timing is at SS
with ideal clocks and placement parasitics, as for the other repair runs.

::

    floorplan: die 412.398 x 294.570 um, cells 34129.4 um2, macros 19662.7 um2, utilization 52.1% of the core less the keep-out
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -541.189 |   -63391.4 |  -147539.8 |    955 | models\[355\]$_DFF_P_/D
        final |     109 |    1822 |      779 |     51 |   225 |    +0.1% |  -26.925 |    -1374.4 |      -74.1 |      6 | u_xform.r3_product\[1\]\[21\]$_DFF_P_/D
    tns max -264.8
    wns max -38.0
    Design area 57141 um^2 48% utilization.

Synthesis gives 209,481 cells and 50,004.2 um2, and sign-off's ``size``
item counts 209,426 logic cells with buffers and ties aside (flow-19:
209,537), since the shorter rank drops more registers than the look-ahead
adds. The five worst endpoints after repair are all in ``cmd_xform``. A
report of the worst path into each changed unit on the repaired database
gives these slacks:

=================  ============================================  ==========
Unit               Worst endpoint                                Slack (ps)
=================  ============================================  ==========
``cmd_ctrl``       ``cost_mask[4]``                              +4.3
``cmd_rank``       ``head_rate[0][19]``                          -0.3
``cmd_lane``       ``g_lane[0].u_lane.cand[0]``                  +2.8
``cmd_model``      ``fourth_product[13]``                        +0.5
``cmd_neighbor``   ``commit_right_cr[23]``                       +172.6
=================  ============================================  ==========

The rank path runs from the candidate queue through the mode-bit select
into the rate product in one cycle, and the look-ahead mask from both
descriptors through the overlap compares into ``cost_mask``. Commit
355d224 registered the head's mode bits and the mask, and its placement
missed by far more on unchanged logic (repair-10), so this RTL is kept.

========================  ==========  ==========
Figure                    flow-19     repair-9
========================  ==========  ==========
WNS after repair (ps)     -47.6       -38.0
TNS after repair (ns)     -0.57       -0.26
Logic cells (synthesis)   209,537     209,426
========================  ==========  ==========

Synthesis of commit 716e105, which keeps this RTL with changed comments,
writes the same netlist byte for byte, so these figures hold for it.
Nothing after the repair stage was run.
