bench-12: look-ahead for the first unit of a CTU with the cut cases
===================================================================

The run is ``signoff run signoff/blackbuck_cmd.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit ed5af8f, which joins
bench-10's RTL (the first unit of a CTU costed ahead) with bench-11's cut
cases and reset runs. Sign-off's lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 378 s
    PASS  coverage     10 of 10 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 1333 s
    figures: bench_pair8_cycles=538 bench_pair8_mean_cycles=496 bench_pair16_cycles=2751 bench_pair16_mean_cycles=2612.6 bench_pair32_cycles=21610 bench_pair32_mean_cycles=21180 bench_mixed_cycles=21610 bench_mixed_mean_cycles=1887.8

The bench group carries no time note, so the eleven runs took under 40 s
together. Because the cut cases were chosen on the RTL before bench-10,
the same commit was also run with the whole workload cases of commit
ecff36c put back (``--only lock,design,bench``, not committed): it gave
the same maxima, 538, 2,751 and 21,610 cycles, with means of 495.9,
2,610.4 and 21,094.

=============================  ====================  ====================
Figure                         bench-10 (whole)      bench-12 (cut)
=============================  ====================  ====================
``pair8_cycles`` (mean)        538 (495.9)           538 (496.0)
``pair16_cycles`` (mean)       2,751 (2,610.4)       2,751 (2,612.6)
``pair32_cycles`` (mean)       21,610 (21,094.3)     21,610 (21,180.0)
Line and branch coverage       99.974%, 99.664%      99.974%, 99.664%
Mutants caught, all            28 of 30              28 of 30
Mutants caught, control        17 of 20              17 of 20
=============================  ====================  ====================

Gate-level runs were not part of this run.
