xform-2: readout and reconstruction beside the transform passes
================================================================

Branch ``xform8`` (commits 73aaf9e to 9a6bf2e, on the RTL of af4d91a,
before the first unit of a CTU was costed ahead) changes ``cmd_xform``
alone:

- for units of up to 256 samples the level readout leaves the pass order
  and reads in cycles that the pass's request register leaves free;
- reconstruction has its own request register and data registers, and
  each of its words goes to a bank that no write and no pass read needs;
- a new result whose bank a waiting read needs is held for one cycle;
- units of up to 64 samples keep each block's row results and levels in
  regions of their own and run the sixteen passes in a new order, so that
  at 8x8 a pass comes three or more passes after the one it reads.

Idle cycles of the engine in an 8x8 unit, unit bench seed 1, mean over
its eight 8x8 units, from the first feed window to ``win_valid``:

==========================================================  ======  =====
Cycles                                                      Before  After
==========================================================  ======  =====
engine busy, 16 passes of 16 cycles                         256     256
first feed window to first vector (second feed pass)        30      30
last vector to ``win_valid``                                37      36
read-to-load latency after a pass change                    24      12
readout holding the reader                                  22      0
a read waiting for a result or feed write                   10      7
quantizer spacing                                           8       8
waiting for a whole pass                                    12      6
ring full                                                   0       1
total                                                       399     356
==========================================================  ======  =====

The sign-off run ``--only lock,design,bench,mutants,coverage -j 3`` on
9a6bf2e passed all five groups: pair8 531 (mean 453.4; 574 before),
pair16 2,616 (2,751), pair32 21,531 (21,610); mutants 27 of 30 and 18 of
20; coverage 99.948% and 99.668%, the new uncovered lines being the
readout's wait for a late coefficient buffer, which only the unit bench
reaches. Sign-off's size item counts 210,893 logic cells (+1,467), and
the floorplan's utilization reads 52.4%.

Placement and repair at three threads read WNS -281.5 ps (TNS -54 ns, 744
endpoints) on dfd19bb, with the misses in ``cmd_xform``'s operand select,
``r3_product``, result and request addresses and ``r2_error``. After
those were pipelined, 39b41f5 read -292.4 ps (TNS -2.48 ns, 38
endpoints): the worst path runs from ``u_ctrl.desc`` to
``g_lane[0].u_lane.cand``, logic that the branch does not change, and in
``cmd_xform`` ``candidate`` to ``dq_data`` reads -151.1 ps and
``r2_error`` -50.8 ps. The branch is therefore not in main. Gate-level
runs and the flow after repair were not run.

The branch was then merged with main (bd8de95, the first unit of a CTU
costed ahead and the cut cases), the tie rule's candidate comparison was
taken at ``unit_start`` and a pass's reconstruction words were selected
as they are captured (cc66355). On 8cabaaa the sign-off groups lock,
design, bench, coverage and mutants pass with pair8 495, pair16 2,616
and pair32 21,531 cycles, coverage 99.949% and 99.542%, mutants 27 of 30
and 17 of 20, and 213,961 logic cells. Placement and repair read WNS
-176.0 ps (TNS -2.35 ns, 44 endpoints): the worst path is
``u_ctrl.desc[0]`` to ``g_lane[0].u_lane.cand[2]``, and in ``cmd_xform``
the engine's ``s3_scale[0]`` to ``s3b_started[1][26]`` reads -135.0 ps
behind about 270 ps of wire buffers. The branch stays out of main.
