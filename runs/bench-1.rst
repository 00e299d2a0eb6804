bench-1: first passing testbench
================================

The run is ``signoff run signoff/blackbuck_cmd.toml --only
lock,design,bench,mutants`` on commit 959cae1, on the full RTL with all 22
macros.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 705 s
    figures: bench_pair8_cycles=1282 bench_pair8_mean_cycles=1225 bench_pair16_cycles=3730
    bench_pair16_mean_cycles=3601.6 bench_pair32_cycles=22463 bench_pair32_mean_cycles=21950
    bench_mixed_cycles=22332 bench_mixed_mean_cycles=2020.9

Before this run, integration showed three faults, each fixed at its cause.

=========================================  ======================================  ============================================
Symptom                                    Cause                                   Fix
=========================================  ======================================  ============================================
Cross-component SATDs differ from the      The templates of a unit's bottom row    ``cmd_neighbor`` latches the enable with the
model on the fourth 8 x 8 unit             and right column were not captured,     first window of the pass (7720f7e)
                                           because the capture enable fell before
                                           the last windows of round 1 arrived
The same on 4 x 4 units                    A 4 x 4 pass ends its issue before its  ``cmd_ctrl`` holds the enable until the next
                                           first window arrives                    pass starts (959cae1)
Wrong results on 4 x 4 and 4 x 8 units in  ``feed_second`` was raised at the       The label runs through a delay line matched
the transform                              second pass's start and overtook the    to the broadcast and lane latencies (dbdb716)
                                           first pass's windows
=========================================  ======================================  ============================================

The throughput figures miss their goals by about six times (192, 768 and
3,072 cycles). The costing part of an 8 x 8 unit takes about 95 cycles, as
planned, and the transform path about 1,100: ``cmd_xform`` runs one shared
engine of 16 multipliers through the four one-dimensional passes of the
four blocks in turn. A 32 x 32 unit also needs four feed passes, because
its samples do not fit the transpose macros twice. A faster transform
structure is the next work on the RTL.

Six mutants survived, within the bar: ``cmd_east`` line 363 (``rec_hit``
stuck at 0), ``cmd_neighbor`` lines 386, 639 and 640 (above-row reload and
template capture), ``cmd_lane_satd`` line 118 and ``cmd_xform_engine``
line 121. Later edges cases (commits 91c7365 and ec683a4) catch the two
above-row survivors of lines 386 and 640 in a mutants run of 676 s. The
other four change no port in any cycle, by reading of the RTL: a retried
east read gives the same data in the same order, an extra SATD group
operand carries index 0 and is never summed, the engine's start size is
reloaded with the same value, and the bottom-row capture is overwritten
before any read. That reasoning was not confirmed in simulation.
