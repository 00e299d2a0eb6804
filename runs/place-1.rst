place-1: first synthesis and placement of the full design
=========================================================

The run is ``make place`` inside ``bash .ci/run`` on a clean clone of
commit 31d1d63 (the RTL of 959cae1), 19 minutes for the whole CI run on
15 cores: Yosys synthesis at the SS
corner, floorplan with scan replacement, macro and pin placement, power
grid, wire-length global placement and detailed placement. Timing repair
and scan stitching belong to the repair stage, which did not take part.

Synthesis and floorplan
-----------------------

::

    211035  46986.6 cells
    Chip area for module '\blackbuck_cmd': 46986.600020
    scan: 29408 flops swapped for scan twins, 4 synchronizer stages kept
    scan: 524 clock gates given scan_en
    "die": [0,0,396.144,282.96], "utilization": 0.5200

==============================================  ==================  ====================
Figure                                          Plan                place-1
==============================================  ==================  ====================
Instances after synthesis                       about 50,000        211,035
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

    tns max -807347.3
    wns max -1517.1

The worst paths start at the core reset synchronizer, whose output reaches
every synchronous reset and the gating of the handshake outputs through an
unrepaired buffer chain:

::

    u_core_reset.u_stage2/QN (DFFHQNx1_ASAP7_75t_R)   114.9  114.9 v
    _199747_/Y (BUFx2_ASAP7_75t_L)                       81.0  195.9 v
    _199749_/Y (BUFx2_ASAP7_75t_L)                      104.1  629.0 ^
    _199750_/Y (BUFx2_ASAP7_75t_L)                      162.7  791.7 ^
    _201026_/Y (BUFx2_ASAP7_75t_L)                      169.1  960.8 ^
    _201027_/Y (BUFx2_ASAP7_75t_L)                      271.8 1232.5 ^
    rec_valid (out)                                      82.8 1964.1 v
    slack (VIOLATED)                                        -1517.1

The placed stage has no repair, so these figures say little about the
logic depth. The fix that follows from the path is in the RTL: register
the synchronized reset once more near each unit and near each port group,
so that no reset net spans the block in one cycle, and gate the handshake
outputs from those local copies. The repair stage (``make repair``) ran for
over an hour on an earlier netlist without finishing; it was stopped.

The early sign-off run on this database passes its five groups:

::

    PASS  placement    2 of 2 items passed, 26 s
    PASS  exceptions   3 of 3 items passed, 169 s
    PASS  constrained  19 of 19 items passed, 170 s
    PASS  sdc          23 of 23 items passed, 170 s

The floorplan and scan check passes all ten of its items, and rejects both
bad floorplans in ``tests/cases/floorplan_bad``.

The picture (``place-1.png``) is OpenROAD's image of the placed database.
At this scale the power grid, with M5 straps on 43% of the tracks, covers
the cells; the macro bands and the north-east keep-out are visible.

Away from the reset, the worst path of each unit in the same database
(OpenSTA, placement parasitics, ``func``, SS; reset paths left out; run
after place-1 on its database, before any repair):

====================  ==========  ==========================================================
Unit                  WNS (ps)    Worst path
====================  ==========  ==========================================================
lane 0                -570        ``c_difference`` to ``d_blend``, prediction blend
lane 2                -432        DC sums, ``u_dc.plane`` to ``quad_left``
``cmd_neighbor``      -379        unit height to a ring clock-gate enable
``cmd_ctrl``          -346        ``first_round`` to ``plan_enable``, round planning
lane 1                -332        cross-component shift ``late_k`` to ``level``
``cmd_east``          -316        ``rec_ready`` port to the read word
``cmd_xform``         -307        engine multiplier, ``s1_operand`` to ``s2_product``
lane 0 SATD           -177        feed prediction to the Hadamard coefficients
``cmd_luma_fetch``    -34         block position to the lanes' candidate register
``cmd_regs``          +578        AXI read address to read data
====================  ==========  ==========================================================

No repair has run on these paths, so part of each figure is unsized
buffering. The deepest (the lane blend, the DC sums and the round
planning) are the first candidates for another pipeline stage in the RTL.

Not run
-------

Timing repair, scan stitching, the congestion global route (stopped after
more than 20 minutes; it now runs in the repair stage), clock trees,
routing and every layout check of sign-off.
