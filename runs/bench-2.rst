bench-2: testbench, mutants and coverage on the current RTL
===========================================================

The runs are ``signoff run signoff/blackbuck_cmd.toml --only
lock,design,bench,mutants,coverage -j 4`` on commit cfd0fe5, and, after its
coverage check failed on an exclusion that matched nothing, ``--only
lock,design,coverage`` on commit 846d694, which drops that exclusion. The
RTL is the same in both.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        15 of 15 items passed, 249 s
    FAIL  coverage     8 of 9 items passed, 276 s
            fail exclude/cmd_model_parameters/...: this exclusion matches 0 points
    PASS  mutants      2 of 2 items passed, 1088 s

    PASS  coverage     8 of 8 items passed, 128 s

    bench_pair8_cycles=581 bench_pair8_mean_cycles=524 bench_pair16_cycles=2814
    bench_pair16_mean_cycles=2685.6 bench_pair32_cycles=21853 bench_pair32_mean_cycles=21340
    bench_mixed_cycles=21723 bench_mixed_mean_cycles=1304.8
    lines_percent=99.97 branches_percent=99.78 mutants_percent=90.0 control_mutants_percent=85.0

The transform's overlapped passes took the 8x8 pair from 1,282 cycles
(bench-1) to 581; the 16x16 and 32x32 pairs are set by the engine's 16
multipliers and the 32x32 unit's four feed passes. Three branches are not
reached: one step code of the transform's step decoder and both clamps of
the inverse-row clip to 12 bits.

Mutant survivors
----------------

The mutants pass their bars (27 of 30 and 17 of 20 caught). Each survivor
was later injected into a copy of the RTL of this commit and the port
outputs of all eleven runs compared cycle by cycle with the unchanged RTL.
None reaches the ports: two only move outputs by cycles that the interface
leaves free, three sit in lane paths that the costing plan never selects,
and one is an idle SATD operand. The verification plan gives the reading of
each, under "Mutant survivors".
