xform-3: the engine's offset a stage ahead, the decision with win_valid
=======================================================================

Branch ``xform9`` (commits 2627b50 and 0738aef, on e2b5c3d, the merged
transform of xform-2) makes two changes.

The rounding offset of a first chunk's total is decoded from
``s2_scale`` into a register of its own, ``s3_offset``, so ``s3_scale``
no longer drives the shift decode of all four lanes. In flowy this path
ran behind about 270 ps of wire buffers to ``s3b_started``. The engine's
issue counters also load on ``start`` alone, because ``cmd_xform`` raises
``start`` only while ``ready`` is high.

The record of a unit now goes to ``cmd_east`` with ``win_valid``, and
``cmd_east`` reads the unit's reconstruction only after the new
``rec_release`` of ``cmd_xform``. Before, a second-candidate win held its
record, and with it the decision, until the copy of its samples into the
CTU buffer had ended, 42 cycles after ``win_valid`` at 8 x 8. The
decision and the levels need nothing from the copy, and the ``rec``
stream now waits for it alone. The cmd_xform unit testbench checks that
the record comes with ``win_valid`` when the queue has room, that no CTU
write follows a release and that no release runs ahead of its record.
Its ``+dq_hold`` plusarg holds records in the queue, so that decisions
meet a full queue. The cmd_east testbench releases half of its units only
after their patches, and it fails with a reader that ignores the release.
The unit testbench passes seeds 1 to 5 with the win cycles of e2b5c3d,
and seeds 6 to 9 with ``+dq_hold`` and ``+coef_delay=300``.

Sign-off ``--only lock,design,bench,mutants,coverage -j 3`` on 0738aef
(bench-z) passes all five groups:

=======================  ===================  ===================
Figure                   xform-2 (8cabaaa)    xform-3 (0738aef)
=======================  ===================  ===================
pair8, longest (mean)    495 (453)            459 (453)
pair16, longest (mean)   2,616 (2,477.6)      2,486 (2,470.5)
pair32, longest (mean)   21,531 (21,101)      21,021 (21,014.5)
mixed, longest (mean)    21,531 (1,819.8)     21,012 (1,807.9)
line coverage            99.949%              99.848%
branch coverage          99.542%              99.480%
mutants caught           27 of 30, 17 of 20   27 of 30, 17 of 20
=======================  ===================  ===================

The survivors are the six that the verification chapter explains. The new
uncovered point is the push from the copy state of a second-candidate win
whose decision met a full record queue, which no top-level run reaches.
The unit testbench reaches it (19 such decisions with seed 8 and
``+dq_hold=20000``).

``make repair FLOW_DIR=build/flowz THREADS=3`` on 0738aef synthesizes
213,773 cells (214,016 in flowy) at the same utilization of 52.7%. Setup
repair starts from -559.3 ps on 904 endpoints (flowy: -525.9 ps on 1,063)
and ends with::

    final |      89 |    1094 |      655 |      7 |   128 |    +0.1% | -134.784 |    -1679.7 |     -521.3 |      5 | g_lane\[0\].u_lane.cand\[0\]$_DFF_P_/D
    tns max -599.8
    wns max -132.0

========================================  ===================  ===================
Failing endpoints after repair            flowy (8cabaaa)      flowz (0738aef)
========================================  ===================  ===================
WNS, TNS                                  -176.0 ps, -2.35 ns  -132.0 ps, -0.60 ns
endpoints                                 44                   17
lane 0's ``cand`` from ``u_ctrl.desc``    4, to -176.0 ps      4, to -132.0 ps
engine ``s3b_started``                    20, to -135.0 ps     none (+114.1 ps)
engine ``chunk`` and ``step``             6, to -28.4 ps       1, -2.0 ps
``r3_product``                            none                 4, to -47.3 ps
engine ``s2_low``, ``s2_high``            none                 4, to -7.0 ps
other ``cmd_xform`` endpoints             10, to -5.2 ps       3, to -0.3 ps
lane 0's ``b_near``, lane 1, ``u_model``  4, to -13.7 ps       none
``u_rank``                                none                 1, -0.3 ps
========================================  ===================  ===================

The worst path is still ``u_ctrl.desc[1]`` to
``g_lane[0].u_lane.cand[0]``, outside the transform. The worst path of
``cmd_xform`` is now ``r2_lanes[11]`` to ``r3_product[3][22]``, the
dequantizer's product, at -47.3 ps, within the -48 ps limit by 0.7 ps.
Its start register drives 12.7 fF, and two wire buffers take it to ten
loads at the multiplier's input.

Gate-level runs, size, equivalence and the later sign-off groups were not
run, nor the flow after repair. The branch stays out of main while
lane 0's ``cand`` paths miss the limit.
