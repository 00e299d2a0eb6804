bench-10: the first unit of a CTU costed ahead
==============================================

The run is ``signoff run signoff/blackbuck_cmd.toml --only
lock,design,bench,mutants,coverage -j 3`` on commit caaedb6, whose RTL is
that of repair-11: ``cmd_ctrl`` costs the first unit of a CTU ahead like
any other unit, and ``cmd_neighbor`` switches the top store to the new
CTU at that unit's look-ahead gather while it keeps the groups of the
unit in transform (the owed groups), which a later gather writes back and
reloads. Sign-off's lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 439 s
            note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     10 of 10 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 1613 s
    figures: bench_pair8_cycles=538 bench_pair8_mean_cycles=495.9 bench_pair16_cycles=2751 bench_pair16_mean_cycles=2610.4 bench_pair32_cycles=21610 bench_pair32_mean_cycles=21094 bench_mixed_cycles=21610 bench_mixed_mean_cycles=1268.1

===========================  ===================  ===================
Figure                       bench-9              bench-10
===========================  ===================  ===================
``pair8_cycles`` (mean)      574 (496.4)          538 (495.9)
``pair16_cycles`` (mean)     2,751 (2,617.3)      2,751 (2,610.4)
``pair32_cycles`` (mean)     21,610 (21,133.7)    21,610 (21,094.3)
``mixed_cycles`` (mean)      21,610 (1,268.1)     21,610 (1,268.1)
Line and branch coverage     99.973%, 99.796%     99.974%, 99.664%
Mutants caught, all          27 of 30             28 of 30
Mutants caught, control      18 of 20             17 of 20
===========================  ===================  ===================

The chains were read from a trace of ``cmd_ctrl``'s handshakes, a monitor
bound into the design outside the repository, in the workload run built
with Verilator outside sign-off, on this RTL and on that of bench-9. In
cycles after the previous unit's ``edge_done``:

==============================  ==============  ==============
First unit of the second CTU    bench-9's RTL   bench-10's RTL
==============================  ==============  ==============
8 x 8 ``gather_done``           23              4
8 x 8 costing passes            4               1
8 x 8 ``unit_start``            122             52
16 x 16 ``unit_start``          315             101
32 x 32 ``unit_start``          1,084           808
==============================  ==============  ==============

A unit to the right of the unit before it keeps its chain of bench-8
(``unit_start`` at 86, ``win_valid`` at 498). The first unit of a CTU
now has the chain of every unit that touches no side of the unit before
it. Its own gather takes 3 to 5 cycles, because the owed groups lie
outside its columns and above range and are written back and reloaded by
the next unit's look-ahead gather. With the write-back and reload on its
own gather (commit 2c398aa) the 8 x 8 unit reached ``unit_start`` at 56,
and the 16 x 16 and 32 x 32 units at 107 and 818.

``win_valid`` now comes 499 cycles after the one before, or 464 for a
unit that touches no side of the one before, and no longer 535 for the
first unit of a CTU. The longest ``dec`` interval, 538 cycles, follows a
unit won by the second candidate: ``cmd_xform`` pushes that unit's
decision only after copying the candidate's samples into the CTU buffer,
42 cycles after ``win_valid`` against 3 for a first-candidate win (138
for 16 x 16 and 522 for 32 x 32 units). In the workload run that delay
was 37 times 42 cycles, 14 times 138 and 3 times 522. The 16 x 16 and
32 x 32 maxima are set the same way.

The unit testbench of ``cmd_neighbor`` (``tests/unit/cmd_front``, target
``neighbor``) now gathers the next unit ahead at a random cycle before
``edge_done`` for half of the units and for every first unit of a CTU,
and checks each side of those rings that ``cmd_ctrl``'s rule keeps
against the picture model; the CTUs of the second row that follow another
open with a 32-wide unit with every neighbour, whose above-right range
reaches the owed groups. Seeds 1 to 10 pass. A load retry stuck off fails
seed 2 and a gather that always leaves the owed groups fails seeds 1 and
3, each in a copy of the RTL. Before these changes the bench failed on
main with 2,439 errors, because it raised ``gather_desc`` with
``gather_start``, while ``cmd_neighbor`` has taken the descriptor from
the cycle before since commit dcc8c4d; it now drives it a cycle ahead,
as ``cmd_ctrl`` does. The unit testbench of ``cmd_ctrl`` passes seeds 1
to 8, and its ``wrong``, ``any-lane`` and ``ahead-all`` cases still fail
as they must; its cases now cost first units ahead, and it classes a
look-ahead gather that comes in the cycle of ``edge_done`` as one, which
``cmd_ctrl`` decides a cycle earlier.

The two branches of ``cmd_neighbor``'s load retry are not covered. The
retry needs an edge write of the unit in transform in the cycle of a
look-ahead load word, which never comes in the eleven runs. The unit testbench of
``cmd_neighbor`` reads words again in most seeds (three in seed 2).

The new control survivor, ``switched_ahead`` inverted in the condition of
``start_fixing`` (``cmd_neighbor.sv`` line 142), writes the owed groups
back at the first unit's own gather even when the unit does not reach
them. In a copy of the RTL it left every east beat of the eleven runs the
same and in the same order, later by a few cycles in the four runs with
a CTU switch gathered ahead, and the unit testbench of ``cmd_neighbor``
now fails with it (seeds 1 to 3), because it checks that such a gather
takes no longer than a ring build. The unit bench also starts a
look-ahead gather only if no ``edge_done`` came before its cycle, as
``cmd_ctrl`` does; seed 4 had started one a cycle after ``edge_done``.
The other survivors are those of earlier runs (see the verification
plan).

The eleven runs of the testbench, built the same way outside sign-off,
passed on commits 2c398aa and 9ce6c7f as well. Gate-level runs were not
part of this run.
