bench-9: the mixed case keeps HOR in the best two where lane 1 costs it
=======================================================================

The run is ``signoff run signoff/blackbuck_cmd.toml --only
lock,design,bench,mutants,coverage -j 3`` on commit ec24d3f, whose
``mixed`` case gives luma mode 0 and HOR first or second in ``J1`` to the
18 units that lie right of the unit before them with left entries that
differ from row to row. Every other case is unchanged. Sign-off's lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        15 of 15 items passed, 443 s
            note: the runs took 78 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     10 of 10 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 1598 s
    figures: bench_pair8_cycles=574 bench_pair8_mean_cycles=496.4 bench_pair16_cycles=2751 bench_pair16_mean_cycles=2617.3 bench_pair32_cycles=21610 bench_pair32_mean_cycles=21134 bench_mixed_cycles=21610 bench_mixed_mean_cycles=1268.1

===========================  ===================  ===================
Figure                       bench-8              bench-9
===========================  ===================  ===================
``pair8_cycles`` (mean)      574 (496.4)          574 (496.4)
``pair16_cycles`` (mean)     2,751 (2,617.3)      2,751 (2,617.3)
``pair32_cycles`` (mean)     21,610 (21,133.7)    21,610 (21,133.7)
``mixed_cycles`` (mean)      21,480 (1,269.4)     21,610 (1,268.1)
Line and branch coverage     99.973%, 99.796%     99.973%, 99.796%
Mutants caught, all          27 of 30             27 of 30
Mutants caught, control      17 of 20             18 of 20
===========================  ===================  ===================

Lane 1's window order mutant (``g_lane[1].u_lane.next_x[1]`` inverted,
``cmd_lane.sv`` line 258) is caught by ``+test=mixed``. The survivors are
those of bench-8 without it: the ``rec_hit`` retry, lane 1's Cb window
element ``shift64[35]``, ``row_pairs_copy`` of ``cmd_xform``, lane 2's
ring load of group 9 and the idle SATD operand. The longest ``mixed``
interval is still that of its 32 x 32 unit, whose content changed with
the case.

Before the run, the mutant was put into lane 1 alone in a copy of the
RTL, and the bench that sign-off builds was built from that copy with
the same flags. Its ``mixed`` run failed with 20 errors, the first on the
decision of the fourth unit (``04510e59`` against ``04510e29``, the other
candidate of the best two), while the unchanged RTL passed the same run.

The 40 s note also stands on the unchanged commit: ``--only
lock,design,bench`` on commit 8fa2f9f gave 73 s. The machine ran other
work beside both, with a load average of about 17 on 15 threads when
bench-9 ended. The ``mixed`` run took 2.8 s before the change and 2.5 s
after it. Gate-level runs were not part of this run.
