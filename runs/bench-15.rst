bench-15: the workload run over every unit shape
================================================

The workload run measured 8 x 8, 16 x 16 and 32 x 32 units only, so the
throughput figures left out the non-square shapes and those below 8 x 8.
The transform engine multiplies whole matrices and a W x H block costs
N (W + H) products, so a 16 x 4 unit (1,280) takes longer than an 8 x 8
unit (1,024) with the same samples, and 8 x 32 (10,240) longer than
16 x 16 (8,192).

Commits 1a49858 and fe9a42f run one case for each of the 16 legal shapes,
a quadrant tiled with units of that shape in coding order, with the
availability flags of the picture that the case builds, the west streams
always valid and every east ready held high. Each case holds one quadrant,
the 512-sample shapes two and ``work32`` three, so that every shape gives
at least two intervals. ``work8`` and ``work16`` were cut from five
quadrants to one and ``work32`` from seven to three. The cut cases send
the same units as the first quadrants of the longer ones. Every output
is compared with the model's expected files as before. The run prints a
line for each shape and, for each class of samples per plane, the longest
interval with the shape that sets it: ``pair8_cycles`` (64 samples and
below), ``class128_cycles``, ``pair16_cycles``, ``class512_cycles`` and
``pair32_cycles``. The means stay those of the square cases.
``signoff/blackbuck_cmd.toml`` gains goals of 384 and 1,536 cycles for
the two new figures.

The run is ``signoff run signoff/blackbuck_cmd.toml --only bench --out
build/signoff/bench -j 3`` on fe9a42f, whose RTL is that of cff3cc7.
Sign-off's lines:

::

    PASS  bench        15 of 15 items passed, 93 s
    figures: bench_pair8_mean_cycles=455.5 bench_pair16_mean_cycles=2483 bench_pair32_mean_cycles=21017 bench_pair8_cycles=627 bench_class128_cycles=1617 bench_pair16_cycles=3103 bench_class512_cycles=7983 bench_pair32_cycles=21022 bench_mixed_cycles=21013 bench_mixed_mean_cycles=1808.9

A second run with the goals check (``--only bench,goals``) judged all
five figures against their goals:

::

    FAIL  goals        0 of 7 items passed, 0 s
            fail bench_pair8_cycles: 627 (at most 192) [open: ...]
            fail bench_pair16_cycles: 3103 (at most 768) [open: ...]
            fail bench_pair32_cycles: 21022 (at most 3072) [open: ...]
            fail bench_class128_cycles: 1617 (at most 384)
            fail bench_class512_cycles: 7983 (at most 1536)

The two other items of that check, ``die_area_um2`` and
``macro_area_um2``, need a layout and were not measured in this run.

Classes
-------

========================  =============  ==========  ========  =============
Figure                    Worst shape    bench-15    Budget    2286374
========================  =============  ==========  ========  =============
``pair8_cycles``          16 x 4         627         192       460 (8 x 8)
``class128_cycles``       32 x 4         1,617       384       none
``pair16_cycles``         8 x 32         3,103       768       2,487
``class512_cycles``       16 x 32        7,983       1,536     none
``pair32_cycles``         32 x 32        21,022      3,072     21,022
``pair8_mean_cycles``     8 x 8          455.5                 454.0
``pair16_mean_cycles``    16 x 16        2,483.0               2,471.5
``pair32_mean_cycles``    32 x 32        21,017.0              21,015.5
========================  =============  ==========  ========  =============

The last column is the same command on 2286374, with the square cases
alone at their old length. Its longest intervals are those of bench-14.
Every class misses its budget, by 3.3 times for 64 samples and below up
to 6.8 times for 32 x 32. The means changed only because the square cases
are shorter.

Shapes
------

The longest interval of each shape ends at the decision of the unit given
(counted from 0 in its case). The whole cases send one CTU and the first
quadrant of the next (``work32`` seven quadrants), with the same units at
the start. They were written from the same generator with
``quadrant_count`` raised, and run with the same bench binary and
``+case_root`` outside the repository (49 s for the run, not committed).

=======  =======  =====  ========  ==========  ========  ==========
Shape    Samples  Units  Longest   Unit        Mean      Whole case
=======  =======  =====  ========  ==========  ========  ==========
4 x 4    16       64     222       2           218.3     222
4 x 8    32       32     297       6           290.8     297
8 x 4    32       32     304       2           299.5     304
4 x 16   64       16     621       2           615.7     622
8 x 8    64       16     460       3           455.5     460
16 x 4   64       16     627       2           619.9     627
4 x 32   128      8      1,606     2           1,600.9   1,606
8 x 16   128      8      1,097     2           1,084.0   1,097
16 x 8   128      8      1,080     4           1,076.3   1,080
32 x 4   128      8      1,617     2           1,611.9   1,618
8 x 32   256      4      3,103     2           3,097.0   3,104
16 x 16  256      4      2,487     2           2,483.0   2,487
32 x 8   256      4      3,072     2           3,066.0   3,072
16 x 32  512      4      7,983     2           7,977.0   7,983
32 x 16  512      4      7,855     2           7,849.0   7,856
32 x 32  1,024    3      21,022    2           21,017.0  21,022
=======  =======  =====  ========  ==========  ========  ==========

In the whole cases the longest interval of 4 x 16, 32 x 4, 8 x 32 and
32 x 16 lay in a later quadrant or at the first unit of the second CTU,
one cycle longer than in the cut cases. Every shape's longest interval
lies within 2.2% of its mean.

The shape check was seen to fail once. With ``work8x4`` in the place of
``work4x8`` (a case folder outside the repository, given by
``+case_root``), the run stopped with ``case work4x8: descriptor 0 is
not a 4 x 8 unit`` and ``BENCH FAIL``. The generator's coverage check
refused the first goal order of the new cases, because ``work32x8`` and
``work32x16`` held no second-candidate win.

Time
----

The workload run simulates 269 us (about 282,600 cycles, 226 us on
2286374) and took 15.5 s, with the eleven runs at 35.1 s together, as
sign-off ran three at a time. In the second run the same runs took
18.1 s and 42.2 s, and sign-off noted the 40 s. On 2286374 the same
command gave 16.5 s and 41 s.

Not run
-------

Mutants, coverage and the gate-level runs were not run on fe9a42f. The
power figure, which takes its activity from the workload run, was not
measured again, and it now comes from units of every shape. Every case
lies in CTU row 0, so no unit on a CTU's top edge sees an above row.
