bench-16: the longest interval of 16x4, 4x16, 8x16 and 16x8 units over more quadrants and content
=================================================================================================

The workload cases send one quadrant of one CTU for each shape, so
``bench_pair8_cycles`` and the per-shape figures of bench-15 are measured
at the positions of that quadrant only. This probe runs the workload test
on variant cases of the four shapes near the 64- and 128-sample budgets:
the same generator entries with other seeds, other CTUs (rows 0 to 6) and,
in the q and t roots, five or eight quadrants. Every other shape keeps its
committed case.

The bench is built with Verilator from main's RTL of e5931f5 (that of
cff3cc7) with plain models of the two kit cells that the RTL uses
(``cells_functional.v``) and a monitor bound from outside the testbench
that prints every ``dec`` interval (``dec_monitor.sv``). On the committed
cases it prints the same shape, FIGURE and BENCH lines as sign-off's bench
run, for simulator seeds 1 to 9, and the generator reproduces
``tests/cases/work16x4`` with the committed seed and CTUs. Every variant
run ends in BENCH PASS, and ``summarize.py`` stops unless the monitor's
longest interval equals the bench's own shape line. Commands, from the
repository::

    runs/bench-16/run_probe.sh runs/bench-16/plan_all.txt      # 38 roots, 3 min
    runs/bench-16/run_probe.sh runs/bench-16/plan_two_ctus.txt # 8 roots, 2 min

=========================  =====  ==========  ==========  ==========  ==========
Roots                      Runs   16x4        4x16        8x16        16x8
=========================  =====  ==========  ==========  ==========  ==========
committed case             1      627         621         1,097       1,080
one quadrant, other seeds  32     627         621         1,092-1,097 1,080
five quadrants (q1-q6)     6      **628**     **622**     1,097       1,080
eight quadrants (t1-t8)    8      **628**     **622**     **1,098**   1,080
=========================  =====  ==========  ==========  ==========  ==========

The content of the picture does not move the longest interval, and the
position does. A 16x4 case reads 628 cycles in every run that reaches the
third quadrant of a CTU, at its ninth unit (x 0, y 16 in the quadrant,
the first unit of its third 16 x 16 block), 4x16 reads 622 at the first
unit of the second quadrant, and 8x16 reads 1,098 at the first unit of the
second quadrant of the second CTU. Where content matters at all it moves
an interval between two values 5 cycles apart (622 or 627, 1,092 or
1,097). 16x8 stays at 1,080, and 1,617 (32x4) still sets the 128-sample
class.

So the longest interval of the 64-sample class is 628 cycles (16x4)
against 192, one cycle over the committed workload case's 627, which
sign-off's bench check measures. The cause of the miss is that of
bench-15. The workload cases are unchanged and miss the worst
position by one cycle.

Not run: other content kinds, configurations and QPs than each shape's own
generator entry, Icarus, and sign-off's bench check on the variants. CTU
columns past the picture's 30 stop the generator with an ``IndexError``
rather than a message (one plan line, rerun at columns 28 and 29).
