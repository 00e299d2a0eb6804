xform-2: readout and reconstruction beside the transform passes
================================================================

The transform path of an 8 x 8 unit spent about 410 of its cycles on
sixteen engine passes and on the readout and reconstruction, which ran as
passes of their own. Branch ``xform8`` moves the level readout into the
cycles that the passes leave free and gives the reconstruction its own
request and data registers on the macros that the main read leaves free.
An engine result whose macro a waiting read needs is held for a cycle.
Units of up to 64 samples per plane keep each block's row results and
levels in regions of their own, so that the sixteen passes can be ordered
with three or more passes between a pass and the pass that it reads (see
the microarchitecture's Transform section). The branch was then merged
with main's look-ahead for the first unit of a CTU and its cut cases
(commit bd8de95).

Its placement and repair (commit 39b41f5, run in ``build/flowx``) missed
the clock by 292.4 ps. Two of the failing paths were in ``cmd_xform``:

- ``candidate`` to ``dq_data`` (-151.1 ps). The tie rule compared the two
  candidate numbers in the same cycle as the costs, and the result then
  fanned out to the decision record. Commit cc66355 takes the comparison
  at ``unit_start`` into ``second_number_lower``.
- ``g_word[2].g_lane[3].bank`` to ``r2_error`` (-50.8 ps). The
  reconstruction's operands passed the word select of stage 1 and then the
  select between its own request and a pass's before the clamp and error
  sums. A pass's three reconstruction words are now selected as they are
  captured, into ``pass_word``, from the same macro data and hold rule
  that ``r1_data`` uses, so the sums start from a register.

Neither change moves a cycle. The unit testbench's transcript of seed 1
is identical to that of 9a6bf2e, result lines and cycle counts alike.

Runs
----

- Unit testbench: ``make -C tests/unit/cmd_xform run`` on cc66355 with
  seeds 1 to 5 (128 units each, seeds 4 and 5 with ``COEF_DELAY=40``) and
  seeds 6 to 9 with ``COUNT=3`` (144 units each). Every unit matched its
  expected levels, reconstruction and decision.
- Workload run outside sign-off: a Verilator build of the testbench with
  a monitor of the unit handshakes bound into the design (kept outside
  the repository), ``+test=workload``, on cc66355. The microarchitecture's
  8 x 8 chain comes from it.
- Sign-off's testbench groups: ``signoff run signoff/blackbuck_cmd.toml
  --only lock,design,bench,mutants,coverage -j 3 --out
  build/signoff/bench-y`` on 8cabaaa, and before the merge
  ``--out build/signoff/bench-x3`` on 9a6bf2e.
- Synthesis, placement and repair: ``make repair FLOW_DIR=build/flowy
  THREADS=3`` on 8cabaaa, and before the merge ``make repair
  FLOW_DIR=build/flowx THREADS=3`` on 39b41f5 (9a6bf2e differs only in
  documents).

Unit testbench
--------------

Cycles from the first feed window to ``win_valid`` with no wait for the
east side, the longest unit of each shape with seed 1. The first figure
is main's ``cmd_xform`` (unchanged since af4d91a) in the same testbench,
the second that of cc66355, whose transcript equals that of 9a6bf2e:

=====  =============  =============  =============  ===============
Width  H 4            H 8            H 16           H 32
=====  =============  =============  =============  ===============
4      226 / 144      282 / 210      519 / 518      1,461 / 1,447
8      286 / 217      400 / 357      984 / 944      2,880 / 2,848
16     525 / 523      1,013 / 925    2,371 / 2,236  7,544 / 7,536
32     1,526 / 1,458  2,983 / 2,817  7,420 / 7,408  20,231 / 20,152
=====  =============  =============  =============  ===============

Sign-off's testbench groups
---------------------------

bench-y, on the merged RTL with both timing changes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        15 of 15 items passed, 316 s
    PASS  coverage     10 of 10 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 1425 s
    figures: bench_pair8_cycles=495 bench_pair8_mean_cycles=453 bench_pair16_cycles=2616 bench_pair16_mean_cycles=2477.6 bench_pair32_cycles=21531 bench_pair32_mean_cycles=21101 bench_mixed_cycles=21531 bench_mixed_mean_cycles=1819.8

bench-x3, on the branch before the merge, passed the same groups with
``bench_pair8_cycles=531``, ``bench_pair16_cycles=2616`` and
``bench_pair32_cycles=21531``, and its bench group noted that the eleven
runs took 63 s together, as main's whole cases did before they were cut.
bench-y carries no such note. The workload run outside sign-off gave the
same FIGURE lines as bench-y.

The 8 x 8 figure is set, as in main, by a unit that the second candidate
wins after one that the first candidate wins: decisions of the unit to
the right come 456 cycles apart, and the copy of the second candidate's
samples adds 39 cycles. The 16 x 16 and 32 x 32 figures are those of the
branch before the merge, because the look-ahead of a CTU's first unit
did not set them in main either.

Mutants and coverage
--------------------

Both mutant groups pass, 27 of 30 and 17 of 20. The survivors are
``rec_hit`` in ``cmd_east``, lane 1's Cb window shift register,
``row_pairs_copy[0]`` in ``cmd_xform`` (both as in bench-x3), and in the
control group ``switched_ahead`` in ``cmd_neighbor`` (as in bench-10),
lane 2's ring copy of group 9 and the pending group term of lane 1's
SATD. ``row_pairs_copy[0]`` stuck at 0 only lets the reconstruction of a
row pair start later, so it changes cycles and no result. The testbench
does not compare a unit's cycles, and the unit testbench does not run in
sign-off, so no test catches it yet.

Line coverage is 99.949% (3,922 of 3,924) and branch coverage 99.542%
(1,522 of 1,529). The two lines left are the early start of a level pass
at ``cmd_xform.sv:1069``, as in bench-x3.

Size
----

Synthesis of 8cabaaa gives 214,016 cells and 34,714.4 um2 at the
floorplan (52.7% of the core less the keep-out), against 210,948 and
34,398.4 um2 (52.4%) for 39b41f5. Without the 31 buffers, the two tie
cells and the 22 macros that leaves 213,961 logic cells, as sign-off's
``size`` item counts them (``--only size -D flow=build/flowy --out
build/signoff/size-y``), still open against 150,000, against 210,893
before the merge (``size-x3``) and main's 209,402 (repair-11). The new
``pass_word`` register holds 160 flops, the bits that the sums and the
copy read. The rest of the 3,068 cells was not broken down by unit.

Placement and repair
--------------------

flowx, on 39b41f5 (before the merge and the two changes)::

    floorplan: die 412.398 x 294.570 um, cells 34398.4 um2, macros 19662.7 um2, utilization 52.4% of the core less the keep-out
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -541.843 |   -71425.1 |  -154813.7 |   1209 | u_xform.r2_error\[1\]\[8\]$_DFF_P_/D
        final |      48 |    2152 |      930 |     32 |   298 |    +0.2% | -293.806 |    -3285.5 |    -2491.0 |     38 | g_lane\[0\].u_lane.cand\[1\]$_DFF_P_/D
    tns max -2475.2
    wns max -292.4
    Design area 57430 um^2 48% utilization.

A report of the repaired database with placement parasitics finds 52
failing endpoints (the repair's last line counts 38), by register:

==================================  ==========  =========
Register                            Worst (ps)  Endpoints
==================================  ==========  =========
``g_lane[0].u_lane.cand``           -292.4      3
``dq_data``                         -151.1      15
``u_xform.r2_error``                -50.8       13
``u_xform.u_engine.s5_value``       -27.2       4
clock gate enables (``ENA``)        -24.4       4
``u_ctrl.state``                    -7.9        1
``gather_start``                    -7.0        1
==================================  ==========  =========

Eleven more endpoints fail by at most 3.1 ps (the engine's ``s2_high``,
``s3b_started`` and ``s3b_sum``, lane 0's ``b_near`` and ``b_weight``,
``cmd_rank``'s ``head_rate`` and ``cmd_model``'s ``sorted``). The worst
path starts at ``u_ctrl.desc[3]``, crosses about 190 ps of wire buffers
to lane 0 and ends in the lane's candidate select, whose last gate drives
a long wire (211.5 ps). Neither unit changed on the branch. In repair-11
the worst path of ``cmd_ctrl`` had +1.8 ps, so this path follows where
placement puts ``cmd_ctrl`` against lane 0. Every endpoint of ``u_ctrl``
and the clock gate enables fails from the same start point.

flowy, on 8cabaaa (merged, both changes), in a fresh build folder with
three threads beside bench-y::

    floorplan: die 412.398 x 294.570 um, cells 34714.4 um2, macros 19662.7 um2, utilization 52.7% of the core less the keep-out
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -525.866 |   -57222.6 |  -138300.1 |   1063 | models\[405\]$_DFF_P_/D
        final |      47 |    1124 |      609 |      9 |   105 |    +0.1% | -178.006 |    -2026.7 |    -2208.4 |     25 | g_lane\[0\].u_lane.cand\[2\]$_DFF_P_/D
    tns max -2347.2
    wns max -176.0
    Design area 57755 um^2 48% utilization.

WNS is -176.0 ps against flowx's -292.4 ps, still outside the -48 ps
limit. The repair report's worst paths:

================================  =======================================  ==========
Start point                       End point                                Slack (ps)
================================  =======================================  ==========
``u_ctrl.desc[0]``                ``g_lane[0].u_lane.cand[2]``             -176.0
``u_ctrl.desc[0]``                ``g_lane[0].u_lane.cand[3]``             -145.3
``u_ctrl.desc[0]``                ``g_lane[0].u_lane.cand[0]``             -144.8
``u_ctrl.desc[0]``                ``g_lane[0].u_lane.cand[1]``             -143.8
``u_xform.u_engine.s3_scale[0]``  ``u_xform.u_engine.s3b_started[1][26]``  -135.0
================================  =======================================  ==========

The same report of failing endpoints as for flowx finds 44, none of them
in ``dq_data`` or ``r2_error``:

==================================  ==========  =========
Register                            Worst (ps)  Endpoints
==================================  ==========  =========
``g_lane[0].u_lane.cand``           -176.0      4
``u_xform.u_engine.s3b_started``    -135.0      20
``u_xform.u_engine.chunk``          -28.4       2
``g_lane[0].u_lane.b_near``         -13.7       2
``u_xform.u_engine.g_index.step``   -10.1       4
transpose macro ``wd_in``           -5.2        7
==================================  ==========  =========

Five more fail by at most 1.1 ps. The worst path is again
``cmd_ctrl``'s descriptor into lane 0's candidate select, which the
branch does not change. In ``cmd_xform`` the worst is now the engine's
rounding offset, decoded from ``s3_scale`` in front of the lane sum of
``s3b_started``: it starts with about 270 ps of wire buffers, the path
that xform-1 found (-219.5 ps there) and that missed by 1.0 ps in flowx.

Results
-------

================================  =================  ==================  =================
Figure                            main               39b41f5, 9a6bf2e    8cabaaa
================================  =================  ==================  =================
``pair8_cycles`` (mean)           538 (496.0)        531 (453.4)         495 (453.0)
``pair16_cycles`` (mean)          2,751 (2,612.6)    2,616 (2,482.3)     2,616 (2,477.6)
``pair32_cycles`` (mean)          21,610 (21,180)    21,531 (21,055)     21,531 (21,101)
8 x 8 unit, unit testbench        400                357                 357
Line coverage                     99.974%            99.948%             99.949%
Branch coverage                   99.664%            99.668%             99.542%
Mutants caught, all               28 of 30           27 of 30            27 of 30
Mutants caught, control           17 of 20           18 of 20            17 of 20
Logic cells after synthesis       209,402            210,893             213,961
WNS at SS after repair (ps)       -35.2              -292.4              -176.0
TNS at SS after repair (ns)       -0.30              -2.48               -2.35
Design area after repair (um2)    57,154             57,430              57,755
================================  =================  ==================  =================

The main column is bench-12 for the testbench figures and repair-11 for
the flow. The 39b41f5, 9a6bf2e column is bench-x3 and flowx.

What is open
------------

- Placement and repair of 8cabaaa miss the clock by 176.0 ps (limit -48
  ps). The worst path, ``u_ctrl.desc`` to lane 0's ``cand``, is in
  ``cmd_ctrl`` and the lane, which the branch leaves as they are. It met
  in repair-11 and moves with where placement puts ``cmd_ctrl`` against
  lane 0. A registered copy of the descriptor beside lane 0, or a
  placement region for ``cmd_ctrl``, would be needed.
- ``s3_scale`` to ``s3b_started`` in the engine (-135.0 ps) needs the
  rounding offset decoded a stage earlier, as in xform-1's last commit,
  or a copy of ``s3_scale`` for each lane.
- The engine's ``s5_value`` (-27.2 ps in flowx) and ``s2_high`` (within
  3 ps) fail by less than the placed limit of -48 ps and were left as
  they are.
- ``row_pairs_copy[0]`` in ``cmd_xform`` survives in the mutant group.
  Only a check of unit cycles would catch it.
- Gate-level runs, equivalence and every check after repair were not run.
