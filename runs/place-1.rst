place-1: first synthesis and placement of the full design
=========================================================

The run is ``make place`` on commit 959cae1: Yosys synthesis at the SS
corner, floorplan with scan replacement, macro and pin placement, power
grid, wire-length global placement and detailed placement. Timing repair
and scan stitching belong to the repair stage, which did not take part.

Synthesis and floorplan
-----------------------

::

    211054  4.7E+04 cells
    Chip area for module '\blackbuck_cmd': 46969.774700
      of which used for sequential elements: 8576.539200 (18.26%)
    scan: 29408 flops swapped for scan twins, 4 synchronizer stages kept
    scan: 524 clock gates given scan_en
    "die": [0,0,396.144,282.96], "utilization": 0.5200

==============================================  ==================  ====================
Figure                                          Plan                place-1
==============================================  ==================  ====================
Instances after synthesis                       about 50,000        211,054
Standard-cell area after scan replacement       about 8,000 um2     29,850 um2
Macro area                                      19,663 um2          19,663 um2
Outline                                         294 x 210 um        396.1 x 283.0 um
Utilization over core less keep-out             52%                 52.0%
Utilization over the whole core, placed         about 45%           45%
==============================================  ==================  ====================

The block is about four times its planned size. In unit-level Yosys
mappings made during development (not a ``make`` target), a lane with the
cross-component path is about 50,000 cells, 21,000 of them the model
evaluated on 32 full-resolution luma samples a cycle; the lane without it
is about 28,000; ``cmd_xform`` is about 52,000; ``cmd_neighbor`` about
21,000 with 9,000 flip-flops of stores and rings; ``cmd_model`` about
10,000. The size is recorded as it is: no function was cut to reach the
plan's figure.

Grid
----

``scripts/ir_estimate.py`` gives 2.42% of edge-fed drop per rail with M5
straps beside the M7 straps, against 6.94% with M7 alone. The grid takes
22.0% of the M7 tracks and 12.5% of the M6 tracks, and the extra M5 straps
take 43% of M5. The estimate is by hand from strap widths and the kit's
sheet resistances; sign-off's ``ir`` check needs a routed database.

Timing after placement
----------------------

::

    tns max -974847.8
    wns max -1568.5

The worst paths start at the core reset synchronizer, whose output reaches
every synchronous reset and the gating of the handshake outputs through an
unrepaired buffer chain:

::

    u_core_reset.u_stage2/QN (DFFHQNx1_ASAP7_75t_R)   220.9  220.9 v
    _199763_/Y (BUFx2_ASAP7_75t_L)                      112.9  548.1 ^
    _199764_/Y (BUFx2_ASAP7_75t_L)                      264.5  812.6 ^
    _200052_/Y (BUFx2_ASAP7_75t_L)                      387.3 1199.9 ^
    _200893_/Y (BUFx2_ASAP7_75t_L)                      295.0 1494.8 ^
    _374167_/Y (NOR2x1_ASAP7_75t_L)                     444.8 1939.6 v
    coef_valid (out)                                     76.0 2015.5 v
    slack (VIOLATED)                                        -1568.5

The placed stage has no repair, so these figures say little about the
logic depth. The fix that follows from the path is in the RTL: register
the synchronized reset once more near each unit and near each port group,
so that no reset net spans the block in one cycle, and gate the handshake
outputs from those local copies. The repair stage (``make repair``) ran for
over an hour on an earlier netlist without finishing; it was stopped.

Not run
-------

Timing repair, scan stitching, the congestion global route (stopped after
more than 20 minutes; it now runs in the repair stage), clock trees,
routing and every layout check of sign-off.
