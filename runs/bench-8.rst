bench-8: testbench, coverage and mutants with look-ahead costing
================================================================

The run is ``signoff run signoff/blackbuck_cmd.toml --only
lock,design,bench,mutants,coverage -j 3`` on commit 355d224 (look-ahead
costing, three passes in flight a lane, the rank two cycles shorter). The
same command on main (commit f903a2c) gives the column before. Sign-off's
lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 308 s
    PASS  coverage     10 of 10 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 1481 s
    figures: bench_pair8_cycles=574 bench_pair8_mean_cycles=496.4 bench_pair16_cycles=2751 bench_pair16_mean_cycles=2617.3 bench_pair32_cycles=21610 bench_pair32_mean_cycles=21134 bench_mixed_cycles=21480 bench_mixed_mean_cycles=1269.4

===========================  ===================  ===================
Figure                       main (f903a2c)       bench-8
===========================  ===================  ===================
``pair8_cycles`` (mean)      585 (528.0)          574 (496.4)
``pair16_cycles`` (mean)     2,818 (2,689.6)      2,751 (2,617.3)
``pair32_cycles`` (mean)     21,869 (21,356.0)    21,610 (21,133.7)
``mixed_cycles`` (mean)      21,739 (1,309.1)     21,480 (1,269.4)
Line and branch coverage     99.973%, 99.793%     99.973%, 99.796%
Mutants caught, all          28 of 30             27 of 30
Mutants caught, control      18 of 20             17 of 20
===========================  ===================  ===================

A normal 8 x 8 unit now decides about 500 cycles after the one before it,
against 523. The longest interval comes from the first unit of a CTU,
which is never costed ahead and whose gather writes the above row back
and loads the new one, so its chain takes four passes and about 122
cycles of costing.

Four survivors are those of main's run (the ``rec_hit`` retry, lane 1's
Cb window element ``shift64[35]``, lane 2's ring load of group 9 and the
idle SATD operand), and ``row_pairs_copy`` of ``cmd_xform`` is the one
that the verification plan already explains. One is new:
``g_lane[1].u_lane.next_x[1]`` inverted in the first test of the window
order (``cmd_lane.sv`` line 258), in lane 1, which costs DC, HOR and
cross-component candidates. It is drawn now because the lines of
``cmd_lane`` moved, and it is open (see below).

The new survivor was injected into a copy of the RTL in lane 1 alone, in
the logic of ``after_x`` only, as sign-off names it. It changes the
window order of lane 1's horizontal prediction, and lane 1's SATD of HOR
changes in 7 of the 9 units in which lane 1 costs HOR in the workload run,
but none of those costs reaches the best two, so every run passes. Lane 1
costs HOR only when DC is not costed (DM is DC and costs fewer mode
bits). The unit testbench of ``cmd_lane`` for lane 1's set (``make run
CANDIDATES=546``) fails with it, 4,992 errors. A top-level case in which
lane 1's HOR cost decides has not been written.

The RTL that the branch keeps is that of repair-9 (commit 09d4cc6 with
comments changed), without the two registers of 355d224. On it the eleven
runs of the testbench, built with sign-off's flags outside sign-off, pass
with the same figures, and so do the unit testbenches of ``cmd_rank`` and
``cmd_ctrl``. Coverage and mutants were not run again on it.

The chain of an 8 x 8 unit in the microarchitecture chapter was read from
a trace of ``cmd_ctrl``'s handshakes in a copy of the RTL, run with the
workload test of this commit, and so were the chains without the
look-ahead (the same RTL with the look-ahead switched off: 103 cycles to
``unit_start``, ``pair8_cycles`` 574 and mean 517.0) and of the first unit
of a CTU (122). The trace is not part of the repository.
