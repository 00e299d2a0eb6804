bench-11: cases cut to the quadrants that their checks need, resets in a commit
================================================================================

The eleven runs took 73 s together on commit 7bbf441 (``signoff run
signoff/blackbuck_cmd.toml --only lock,design,bench -j 3``), against the
40 s that the plan allows, and sign-off noted it. Every run went at about
20 us of simulated time a second whatever it did, so its time followed its
cycles. The bench's own processes cost nothing that could be measured:
with its drives on the falling edge of ``clk`` instead of 50 ps after the
rising edge, the ``mixed`` run took 2.97 s against 2.96 s. The cycles came
from the cases. A quadrant of small units takes about 8,000 cycles and a
32 x 32 unit about 21,000, and the old ``short`` case (two 32 x 32, two
16 x 32 and two 32 x 16 units, 75,000 cycles) ran in five runs and again
after every core reset.

Commit 3c6fdc7 cuts every case to the quadrants that its checks need (the
verification plan's Cases section): the workload cases stop after the
quadrant that gives their longest interval, ``short`` is one quadrant of
nine small units, ``random1`` one CTU with the level-step unit, the strips
and the saturating unit, ``random2`` six quadrants, ``edges`` ten with the
first CTU's bottom quadrants and the second CTU in 8 x 8 units, ``ties``
one quadrant and ``mixed`` three. Commit 0a96d0a then adds the resets in
each cycle of a commit to the three reset runs. The run is ``signoff run
signoff/blackbuck_cmd.toml --only lock,design,bench,mutants,coverage -j 3``
on commit 0a96d0a. The bench item no longer carries the note on the runs'
time, which read 73 s on 7bbf441. Sign-off's lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        15 of 15 items passed, 352 s
    PASS  coverage     10 of 10 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 1293 s
    figures: bench_pair8_cycles=574 bench_pair8_mean_cycles=496.9 bench_pair16_cycles=2751 bench_pair16_mean_cycles=2623.9 bench_pair32_cycles=21610 bench_pair32_mean_cycles=21226 bench_mixed_cycles=21610 bench_mixed_mean_cycles=1887.8

=====================  ==================  ==================  ==================
Run                    7bbf441             3c6fdc7             0a96d0a
=====================  ==================  ==================  ==================
``workload``           305 us, 15.6 s      233 us, 12.4 s      233 us, 12.0 s
``random``, seed 1     109 us, 5.3 s       67 us, 2.9 s        67 us, 4.1 s
``random``, seed 2     112 us, 5.6 s       87 us, 3.7 s        87 us, 4.1 s
``backpressure``       73 us, 4.6 s        10 us, 0.6 s        10 us, 0.6 s
``axi``                74 us, 3.9 s        12 us, 0.8 s        12 us, 0.6 s
``reset_core``         148 us, 7.8 s       25 us, 1.8 s        20 us, 1.1 s
``reset_reg``          72 us, 3.7 s        10 us, 0.7 s        11 us, 0.7 s
``reset_both``         132 us, 8.6 s       18 us, 1.0 s        17 us, 1.2 s
``edges``              204 us, 12.3 s      101 us, 5.5 s       101 us, 5.2 s
``ties``               49 us, 2.9 s        11 us, 0.6 s        11 us, 0.5 s
``mixed``              47 us, 2.7 s        39 us, 2.5 s        39 us, 2.1 s
All eleven             1,325 us, 72.8 s    613 us, 32.5 s      608 us, 32.3 s
=====================  ==================  ==================  ==================

Each cell is the simulated time and the wall time of the run, as sign-off
ran three at a time. The machine ran other work beside all three, with a
load average of 4 to 9 on 15 threads. Simulated time is 0.952 ns a
``clk`` cycle, so the eleven runs went from about 1,392,000 cycles to
639,000. ``reset_core`` and ``reset_both`` changed on 0a96d0a because the
resets in a commit draw from the same random sequence as the later
resets, which then fall elsewhere.

The workload figures are unchanged. A copy of the bench that prints the
cycle of every decision, built with sign-off's flags outside the
repository, ran the whole cases and the cut ones on this RTL. The kept
units decide at the same intervals and with the same decisions, unit for
unit, and the longest interval of each whole case lies in the kept part.

============  ==========  ==============  ===================  ==================  ===================
Case          Units       Longest, unit   Longest left out     Mean, whole         Mean, cut
============  ==========  ==============  ===================  ==================  ===================
``work8``     128 to 80   574, unit 64    538                  496.4               496.9
``work16``    32 to 20    2,751, unit 4   2,750                2,617.3             2,623.9
``work32``    8 to 7      21,610, unit 6  20,580               21,133.7            21,226.0
============  ==========  ==============  ===================  ==================  ===================

Unit 64 of ``work8`` is the first unit of CTU 4, unit 4 of ``work16`` the
first unit of quadrant 1 of CTU 9 (unit 9 also takes 2,751), and unit 6
of ``work32`` lies in quadrant 2 of CTU 16. All three were won by the
second candidate. ``work32`` cannot stop a quadrant earlier, because units
1 and 3 take 21,609 cycles. ``mixed_cycles`` stays 21,610, from the same
32 x 32 unit, and its mean rises to 1,887.8 since the case lost its last
quadrant of 8 x 8 units.

Coverage and mutants are those of bench-9, on 3c6fdc7 and on 0a96d0a
alike, and so are those of the same check on 7bbf441. Line and branch
coverage read 99.973% and 99.796%, and the points left uncovered are the
same three. The survivors are the same five: the ``rec_hit`` retry, lane
1's Cb window element ``shift64[35]``, ``row_pairs_copy`` of
``cmd_xform``, lane 2's ring load of group 9 and the idle SATD operand.
Before the run on 3c6fdc7, the 45 mutants that the check on 7bbf441
caught were each switched on in its mutant bench (``+signoff_mutant=N``)
and run on the cut cases, and every one failed a run, 39 of them already
``reset_reg``. The coverage of each run of the check on 7bbf441 showed
that only ``random1`` (the quantizer's limit) and ``random2`` (DM giving
way to a cheaper duplicate, ``cmd_ctrl.sv`` line 181) held points of their
own, and the cut cases cover every point that the whole ones did.

The resets in a commit were checked with a probe of the commit handshake
in a copy of the bench, in all three reset runs: the reset input falls
with neither the pending bit nor the acknowledge raised at offsets 0 and
1, with the pending bit alone at 2, with both at 3, with the acknowledge
alone at 4 and after the handshake from 5 on. The three runs pass with
them on this RTL.

Not run: the 22 gate-level runs, since this work built no netlist, so they
still stand on flow-19 with the whole cases. ``short`` now ends its west
streams before its first unit starts, so a reset on a west transfer falls
before any unit is costed, where the old case also reset during costing.
A change of the RTL can move the longest interval of a workload case into
the units that the cut cases leave out.
