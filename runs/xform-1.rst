xform-1: a transform engine of 32 multipliers and 16-point tiles
================================================================

The transform path set the 16 x 16 and 32 x 32 figures: its engine of 16
multipliers gave two results a cycle for 16-point vectors and one for
32-point ones, so the sixteen transform passes of a 32 x 32 pair took
16,384 cycles alone. The engine now has four lanes of eight terms (32
multipliers), which gives four results a cycle up to 16 points and two at
32, and units of up to 256 samples per plane read their 16-entry columns
and inverse rows as 4 x 4 tiles. 8-point vectors fill only half of the
terms, so the 8 x 8 figure moves only by the latency of the added adder
stage.

Runs
----

- Unit testbench on commit bff2d39: ``make -C tests/unit/cmd_xform run``
  with seeds 1 to 9 (two random units of each size and kind with seed 1,
  three or four with the others). Every unit matched its expected levels,
  reconstruction and decision.
- Sign-off's testbench groups on commit bff2d39: ``signoff run
  signoff/blackbuck_cmd.toml --only lock,design,bench,mutants,coverage -j
  3 --out build/signoff/bench-x``.
- Synthesis, placement and repair: ``make repair FLOW_DIR=build/flowx
  THREADS=3`` after ``make platform``, on commits c86cfb0 and dafb212, and
  ``signoff run signoff/blackbuck_cmd.toml --only size -D flow=build/flowx
  -j 1 --out build/signoff/size-x`` on dafb212's synthesized netlist.
  Commit bff2d39 differs from dafb212 only in the stage of the rounding
  offset's decode. Its synthesis gives 225,400 logic cells (``--out build/signoff/size-x2``) and 36,450.6 um2 of cells at the floorplan (54.4%); its repair had not ended when this record was written, so its slack is not known.
- The schedule rows of the specification come from the workload run of a
  Verilator build of the testbench that printed the unit's events, on
  commit dafb212 and on f903a2c.

Every group passed, as in bench-7, beside other runs on the machine. The
four survivors are bench-7's (``rec_hit`` in ``cmd_east``, lane 1's Cb
window shift register, lane 2's ring copy of group 9 and the idle SATD
operand), and the uncovered points are the statements that bench-5 lists,
now at ``cmd_xform.sv:1043`` and ``cmd_xform_engine.sv:720``. Sign-off's lines for the testbench groups:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        15 of 15 items passed, 356 s
    PASS  coverage     10 of 10 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 1303 s
    figures: bench_pair8_cycles=587 bench_pair8_mean_cycles=530 bench_pair16_cycles=2193 bench_pair16_mean_cycles=2064.6 bench_pair32_cycles=14057 bench_pair32_mean_cycles=13544
    mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    mutants control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)
    coverage lines 99.973 % (at least 90), 3680 of 3681 covered
    coverage branches 99.795 % (at least 90), 1458 of 1461 covered

Results
-------

==================================  ==================  ==================
Figure                              Before              After
==================================  ==================  ==================
8x8 pair, longest (mean)            585 (528.0)         587 (530.0)
16x16 pair, longest (mean)          2,818 (2,689.6)     2,193 (2,064.6)
32x32 pair, longest (mean)          21,869 (21,356.0)   14,057 (13,544.0)
8x8 unit, unit testbench            400                 402
16x16 unit, unit testbench          2,371               1,746
32x32 unit, unit testbench          20,231              12,419
``win_valid`` in the 8x8 chain      526                 528
Logic cells after synthesis         209,537             227,915
Cells at the floorplan (um2)        34,111.7            36,646.8
Utilization at the floorplan        52.0%               54.5%
WNS at SS after repair (ps)         -47.6               -219.5
TNS at SS after repair (ns)         -0.57               -38.4
Design area after repair (um2)      not recorded        59,908
==================================  ==================  ==================

The before column is bench-3 for the throughput figures (bench-7 and
flow-19 read the same), f903a2c for the unit testbench and the chain,
flow-19 for the cells and the timing, and repair-8 for the floorplan. The
after column's flow figures are dafb212's. The unit testbench figures are
the longest of each size with seed 1; the microarchitecture's table gives
every shape. The specification's chain had read 522 for ``win_valid``, a
figure from before bench-3; f903a2c reads 526.

Timing
------

A first netlist (c86cfb0) summed each pair of products in the multiplier
stage, to keep the engine's latency, and kept an operand copy for each
term and an index copy for each lane and group of four terms. Its repair
left -183.0 ps, TNS -69.2 ns on 1,042 endpoints::

    final |      21 |    2436 |      178 |      9 |    86 |    +0.0% | -182.603 |   -39343.0 |   -69819.5 |   1042 | u_xform.u_engine.s2_high\[0\]\[64\]$_DFF_P_/D

Its worst paths were the pair sums (``s1_operand`` to ``s2_high``, 690 ps
of logic behind 265 ps of buffers) and the tree of the vector start to
the sixteen copies (``busy`` to ``g_index[5].size``, -168.8 ps). In
dafb212 each product stands alone in its stage, the pairs and quads are
summed in stages of their own, and there are four operand and four index
copies, as before the widening. Its repair left -219.5 ps, TNS -38.4 ns
on 810 endpoints::

    final |      57 |    2837 |      181 |     29 |    85 |    +0.0% | -221.668 |   -13280.3 |   -38398.0 |    810 | u_xform.u_engine.s3b_started\[0\]\[27\]$_DFF_P_/D

The worst path decodes the rounding offset from ``s3a_scale``, whose wire
to the four lanes takes 300 ps of buffers, in front of the lane sum.
bff2d39 decodes it a stage earlier. The failing endpoints of dafb212, by
register:

==============================  ==========  =========
Register                        Worst (ps)  Endpoints
==============================  ==========  =========
``u_engine.s3b_started``        -219.5      51
``u_engine.s0_high``            -177.4      91
``r3_product``                  -166.7      39
``r2_error``                    -154.6      37
``request_address``             -133.3      28
``u_engine.buffer``             -129.2      191
``load_data``                   -119.7      29
``feed_pending_data``           -115.0      87
``u_engine.s1_operand``         -111.4      20
``r2_elements``                 -104.0      19
==============================  ==========  =========

Most of them are in logic of ``cmd_xform`` that the change left alone
(the dequantizer's product, the error magnitude, the read requests and
the feed words), which met the clock in flow-19. The engine's added
cells spread ``cmd_xform`` over a larger part of the frozen outline, so
its wires grew.

Trials
------

An input buffer of 128 entries, which lets 16-point tiles load while the
engine works on the vectors ahead of them, took the 16 x 16 unit to 1,510
cycles, but the engine alone grew from 46,876 to 62,900 cells (Yosys
without scan or clock gates), so it was taken out again (9a8b66d,
3c4a24d). With the 64-entry buffer a 16-point tile waits until the engine
has started every vector. That still pays in units of up to 256 samples
per plane (16 x 16: 1,924 to 1,746 cycles) and loses in larger ones (16 x
32: 4,883 to 4,955), so only those units use it. With the engine of 16
multipliers the same tiles lose everywhere (16 x 16: 2,371 to 2,653).
Coefficients as radix-4 digits took the engine alone from 52,294 to
46,876 cells against the nibble products.

What is open
------------

The engine of 32 multipliers costs 18,378 cells, which leaves the frozen
outline at 54.5% at the floorplan, outside the plan's 52% by more than
the floorplan check's point, and its placement misses the clock by about
200 ps in and around ``cmd_xform``. The 8 x 8 pair, the specification's
first figure, is not helped: its 8-point vectors use half of the engine,
and the four transpose macros' single ports take about 230 of its cycles.
Two 8-point vectors a cycle in the two halves of the engine, with their
results written to two macros, or the register store for units of up to
64 samples per plane, would be needed for it.

Decision
--------

The change is not in main: main keeps the engine of 16 multipliers, and
the trial's commits stand in its history without their changes. Its
timing miss and its outline would undo the placed timing within 5% of the
period and the 52% floorplan, which main meets, for a gain at 16 x 16 and
32 x 32 only.
