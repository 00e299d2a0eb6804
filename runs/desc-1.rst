desc-1: the descriptor compare taken off the lanes' candidate path
==================================================================

The repair of the merged transform branch (xform-2, on 8cabaaa) failed
on four paths from ``u_ctrl.desc[0]`` to ``g_lane[0].u_lane.cand[0..3]``,
the worst at -176.0 ps. Those registers are ``cmd_ctrl``'s ``lane_cand``
for lane 0, named after the lane's input. The path on xform-2's repaired
database, timed as in the flow (``func`` mode, SS, placement parasitics),
with the arrival at each cell and the cell's position:

::

    u_ctrl.desc[0]$_DFF_P_/QN           73.6 ps   (59.9, 152.8) um
    wire5842/Y                         235.1      (202.3, 151.5)
    _196320_/Y (INVx2)                 269.6      (234.2, 151.5)
    wire4732/Y                         370.2      (142.8, 151.7)
    _209848_/Y (AND2x4)                607.4      (65.0, 152.3)
    _209861_/Y (INVx2)                 687.6      (136.0, 149.3)
    wire82/Y (BUFx12)                  722.0      (140.3, 142.6)
    _217713_/Y (AO21x2)                882.7      (187.5, 34.8)
    g_lane[0].u_lane.cand[2]$_DFF_P_/D 1073.8     (147.7, 149.6)
    slack                              -176.0

The descriptor flop drives ``unit_desc`` into ``cmd_xform`` as well, and
its only true-polarity copy is an inverter 174 um east of it, so 300 ps
pass before the look-ahead rule next to the flop starts. That rule
(``ahead_candidates``, the queued unit's candidates whose references the
unit in transform does not write) decides ``ahead_go``, which at 722 ps
goes south to the candidate multiplexer beside ``cmd_rank``'s
``rank_first`` and back to the register. The same cone reached
``u_ctrl.state[0]`` at +38.1 ps and ``cost_mask[4]`` at +42.2 ps. Lanes 1
and 2 take only a planned candidate or 15, and the descriptor reaches
their registers only through their shared clock gate (+114.4 ps at its
enable). Their worst data paths start in ``u_luma_fetch``'s
``issue_address`` (+259.0 and +258.4 ps).

Changes
-------

- ece5b91: ``cmd_ctrl`` registers the rule's result (``ahead_candidates``
  and ``ahead_any``). The register lags a change of ``desc``, of the
  queued descriptor or of the configuration by one cycle, and
  ``ahead_stale`` keeps the look-ahead from starting in that cycle. Only a
  descriptor that is queued while the sequencer already waits for
  ``edge_done`` starts its look-ahead a cycle later than before.
- 3f852e3: after the first repair, ``cmd_lane_satd`` keeps the base of
  the next group sum in a register (zero at a block's first group), so
  that the block start select follows the adder instead of preceding it,
  and ``cmd_rank`` registers the head's mode bits a cycle before the rate
  product. A lane's results come at least four cycles apart, and the rank
  bench's come three apart, so both stages stand in time. Neither change
  moves a result by a cycle.
- 7c8c807: after the second repair, ``cmd_lane`` gives each entry of each
  plane its own registered copy of the bilinear select for the near and
  far operands, loaded with ``pass_kind`` on the pass's first window.
  Lanes 0 and 2 have eight copies each, and lane 1, without the bilinear
  path, none.

Tests
-----

The ``cmd_ctrl`` unit bench prints the same step times as on e2b5c3d for
seeds 1 to 3, with ``cmd_rank`` of either commit, and its three negative cases still fail. The ``cmd_lane``
bench passes on the three lane sets with the same transcripts on
3f852e3 and 7c8c807, and its ``outside`` case still fails. The
``cmd_rank`` bench passes seeds 1 to 3, and its wrong ties still fail.

``signoff run signoff/blackbuck_cmd.toml --only
lock,design,bench,mutants,coverage -j 3`` passed all five groups on
ece5b91 (bench-d), 3f852e3 (bench-d2) and 7c8c807 (bench-d3). On each
commit every one of the eleven testbench transcripts equals xform-2's on
8cabaaa except for the simulator's time lines, so the look-ahead's
one-cycle lag moved no transfer in these runs.

==========================  ==========  ==========  ==========  ==========
Figure                      xform-2     bench-d     bench-d2    bench-d3
==========================  ==========  ==========  ==========  ==========
Commit                      8cabaaa     ece5b91     3f852e3     7c8c807
pair8, longest (cycles)     495         495         495         495
pair16, longest             2,616       2,616       2,616       2,616
pair32, longest             21,531      21,531      21,531      21,531
Line coverage               99.949%     99.949%     99.949%     99.949%
Branch coverage             99.542%     99.543%     99.544%     99.545%
Mutants, all                27 of 30    27 of 30    27 of 30    27 of 30
Mutants, control            17 of 20    17 of 20    17 of 20    17 of 20
==========================  ==========  ==========  ==========  ==========

The survivors are the same six as in xform-2, three of them in lane
files (``cmd_lane_window.sv:27``, ``cmd_lane.sv:372``,
``cmd_lane_satd.sv:149``), none in a line that these commits changed.

Placement and repair
--------------------

Each commit ran ``make repair THREADS=3`` in a fresh build folder,
``build/flowd`` for ece5b91, ``build/flowd2`` for 3f852e3 and
``build/flowd3`` for 7c8c807:

::

    flowd   final |  12 | 1827 | 105 |  6 | 46 | +0.0% | -122.133 |  -9899.2 | -11175.1 | 402 | u_xform.u_engine.s3b_started\[1\]\[26\]$_DFF_P_/D
    wns max -129.9
    flowd2  final |  29 |  686 | 194 | 17 | 66 | +0.0% | -107.629 |  -1894.7 |   -684.5 |  17 | u_xform.ring_lead\[5\]$_DFFE_PP_/D
    wns max -155.5
    flowd3  final |  25 |  504 | 276 | 13 | 43 | +0.0% |    0.034 |  -1200.0 |      0.0 |   0 | u_xform.head_pass\[0\]$_DFF_P_/D
    tns max -22.3
    wns max -7.3

The descriptor path is gone from all three. Lane 0's candidate register
reads +177.1, +14.6 and +145.1 ps, and in flowd2 its worst path starts
in ``u_luma_fetch``'s ``last_block_x`` (the end of a pass, through
``pass_busy``). The new rule registers read +74.9, +56.7 and +5.4 ps
from ``desc``. The first run's placement set four other units of the
costing side below the limit, among them lane 2's block sum at -81.9 ps
and ``cmd_rank``'s ``head_rate`` at -90.4 ps, two paths that read +66.3
and +0.4 ps in xform-2, and the second change cut those two. In flowd2
lane 0 still missed by 10.7 ps on ``b_near[6]``, from ``pass_kind``
through the bilinear select's tree of ten buffers, as in xform-2
(``b_near[7]``, -13.7 ps). With the select copies its ``b_near`` reads
+183.1 ps in flowd3.

Worst endpoint into each unit on the repaired databases (slack in ps):

==================  ==============================  =========  =========  =========  =========
Unit                Worst endpoint in flowd3        xform-2    flowd      flowd2     flowd3
==================  ==============================  =========  =========  =========  =========
``cmd_ctrl``        ``ahead_candidates[4]``         +38.1      +12.9      +56.7      +5.4
lane 0 candidate    ``cand[2]``                     -176.0     +177.1     +14.6      +145.1
lanes 1, 2 cand.    ``cand[0]`` of lane 2           +258.4     +225.4     +283.4     +223.0
lane 0              ``pair_above[1][87]``           -13.7      -81.1      -10.7      +6.1
lane 1              ``pair_above[1][10]``           -1.1       -7.8       +0.6       -0.5
lane 2              ``b_near[12]``                  +18.1      -81.9      +3.5       +23.9
``cmd_rank``        ``head_rate[0][39]``            +0.4       -90.4      +58.3      +15.4
``cmd_model``       ``sorted[71]``                  +1.7       -85.6      +10.4      +7.1
``cmd_neighbor``    ``g_above[2].u_sram.enable``    +5.6       -42.8      +53.4      +26.8
``cmd_luma_fetch``  ``sum_columns[53]``             +143.7     +96.8      +201.1     +173.6
``cmd_xform``       ``head_pass[0]``                -135.0     -129.9     -155.5     -7.3
``cmd_east``        ``units_sent[31]``              +4.8       -53.5      +1.7       +0.1
==================  ==============================  =========  =========  =========  =========

The lane rows leave out the candidate registers, which belong to
``cmd_ctrl``. In flowd the worst lane 0 endpoint was ``coarse_select[75]``
from ``bc_valid``. Every unit of the costing side is within the limit of
-48 ps in flowd2 and flowd3.

=========================  ==========  ==========  ==========  ==========
Figure                     xform-2     flowd       flowd2      flowd3
=========================  ==========  ==========  ==========  ==========
Commit                     8cabaaa     ece5b91     3f852e3     7c8c807
WNS after repair (ps)      -176.0      -129.9      -155.5      -7.3
TNS after repair (ns)      -2.35       -11.57      -3.29       -0.022
Failing endpoints          44          416         135         12
Logic cells (synthesis)    213,961     214,307     215,520     216,048
Registers (synthesis)      47,179      47,187      47,307      47,323
Area after repair (um2)    57,755      57,759      57,948      58,016
=========================  ==========  ==========  ==========  ==========

flowd3 meets the limit of -48 ps. Its 12 failing endpoints are nine in
``cmd_xform``, all from ``ring_started[0]`` into ``head_pass``, the port
kinds, ``pass_plane``, ``pass_reconstruct`` and ``engine_log2n`` (-7.3 ps
at worst), lane 1's ``pair_above[1][10]`` (-0.5 ps), one bit of
``models`` (-0.1 ps) and the ``dec_valid`` port behind the core reset
synchronizer (-0.0 ps). The two earlier runs had their worst paths in
units that none of these commits changed. Of flowd2's 135 failing endpoints, 120
lie in ``cmd_xform``, 6 are clock-gate enables driven from
``u_east.rec_read[0]`` and ``record_write[0]``, 2 are ``dq_data``
registers, 6 are lane 0's ``b_near`` and one is the ``coef_valid`` port
(-0.6 ps). Its worst runs from ``u_east.rec_read[0]`` through the CTU
buffer's choice between write and read into ``u_xform.ring_lead[5]``
(-155.5 ps), where the repair's own last line reads -107.6 ps on 17
endpoints and the report after the legalization that follows reads
-155.5 ps. In flowd the worst was the engine's ``s3_scale[0]`` to
``s3b_started[1][26]`` (-129.9 ps), as in xform-2.

The margin of the rule registers is small in flowd3 (+5.4 ps). Their
path still starts with the wire of ``desc`` to ``cmd_xform``'s shape
registers and back (``desc[3]`` to ``u_xform.log2h[1]``), 320 ps of
buffers before the compare. A copy of the unit's place and shape that
only the rule reads would remove it, and was not made.

Not run: the stages after repair, the gate-level runs and the other
sign-off groups. The limit is that of the repair stage with ideal clocks
and placement parasitics, and none of these figures has been through the
clock tree or routing.
