Microarchitecture
=================

The block is one flat level with ``LANES`` = 3 candidate lanes. All core
units run on ``clk`` and reset synchronously from the synchronized
``rst_n`` (port ``rst_n`` of each unit, low active). Each unit takes its own
copy of the synchronized reset, registered once more beside it, so that no
reset net crosses the block in one cycle; the units therefore enter and
leave reset one cycle after the synchronizer output. The top gates the west
readies and east valids with the synchronizer output itself, so the ports
still follow the reset rules of the interface. ``cmd_regs`` runs on
``clk_reg``. Signals between the two domains are timed as synchronous paths,
because ``clk_reg`` is ``clk`` divided by two with aligned rising edges.

Units
-----

==================  ===================================================================
Module              Function
==================  ===================================================================
``blackbuck_cmd``   top, reset synchronizers and unit instances
``cmd_west``        west ports, pairs luma and chroma into bank words, descriptor queue
``cmd_luma_fetch``  the eight luma banks, the broadcast of 2 x 2 windows, downsampling
``cmd_neighbor``    edge stores, above-row buffers, reference rings, edge update
``cmd_model``       template points and the 18 linear models
``cmd_lane``        prediction of one candidate, residual, Hadamard cost, feed output
``cmd_rank``        ``J1`` and the best two
``cmd_xform``       transform, quantization, reconstruction, ``J2`` and the winner
``cmd_east``        CTU chroma and coefficient buffers, the three east streams
``cmd_ctrl``        unit sequencer, bank sets, configuration copy
``cmd_regs``        AXI4-Lite slave and registers
``cmd_sram_*``      wrappers of the kit's SRAM macros
``cmd_clock_gate``  wrapper of the kit's clock gate, open during reset
``cmd_sync``        two-flop synchronizer
==================  ===================================================================

Types shared by the units are in ``cmd_pkg``: ``desc_t`` (the descriptor),
``lm_t`` and ``model_t`` (linear models) and ``config_t`` (configuration).

Schedule
--------

Units are costed and transformed in descriptor order. ``cmd_ctrl`` runs
each unit through these steps:

1. Wait for a descriptor, for its quadrant's bank set to be full, for the
   previous unit's edge update (``edge_done``) and for lane 0's results of
   the previous unit's feed passes. Take a pending commit.
2. Gather: ``gather_start``. ``cmd_neighbor`` loads the rings and raises
   ``gather_done``. Its ``gather_desc`` carries the queued descriptor, which
   stands from the cycle of the unit's start, and the unit registers it
   before use.
3. Model and round 1: ``model_start``; at the same time the first costing
   pass starts with up to three candidates that need no model.
   ``capture_enable`` is high during this pass so that ``cmd_neighbor``
   keeps the downsampled luma of the unit's bottom row and right column.
   ``rank_clear`` comes with this pass, unless part of the unit was costed
   ahead (see Look-ahead), in which case ``cmd_rank`` keeps those results.
4. Further costing passes until every candidate that is left has been
   costed. A pass that contains a cross-component candidate starts only
   after ``model_done``. ``capture_enable`` falls when the second pass
   starts.
5. Rank: ``LANES`` + 2 cycles after the last ``satd_valid`` the best two
   stand on ``rank_first`` and ``rank_second``.
6. Transform: ``unit_start`` hands the unit to ``cmd_xform`` with the first
   feed pass. Lane 0 predicts the first candidate and then the second, two
   feed passes in all, or four for a 32 x 32 unit (see Transform). Every
   feed pass waits for ``xform_ready``.
7. ``cmd_xform`` reconstructs both candidates, picks the winner and raises
   ``win_valid``. ``cmd_neighbor`` writes the winner's edges into its stores
   and raises ``edge_done``. The unit's decision, levels and reconstruction
   go east from the buffers while the next unit runs.

Each lane takes the cross-component candidates of its set first and the
others after them, each group in candidate order, and in each group it
prefers the candidates that no later lane implements. With the lane sets
below, eleven candidates take four passes and the eight that a look-ahead
leaves take three. A lane takes up to three passes in flight, so a pass
waits only for the broadcast and, with a cross-component candidate, for
``model_done``.

A pass of ``N`` samples per plane takes ``N / 4`` cycles, one window a
cycle, and the next pass starts one cycle after the last window has been
read. The chain of two 8 x 8 units of the workload run of the testbench
(run xform-2), in cycles after the previous unit's ``edge_done``: one
that lies to the right of the unit before it, and the first unit of the
second CTU, which touches no side of the unit before it:

=====================================  ============  =============
Step                                   Right of the  First unit of
                                       unit before   a CTU
=====================================  ============  =============
``gather_start``                       1             1
``gather_done``                        4             4
first costing pass starts              5             5
``model_done``                         20            20
passes 2 and 3 start                   22, 39        none
last ``satd_valid``                    80            46
``unit_start`` and first feed pass     86            52
second feed pass                       103           69
``win_valid``                          455           421
``edge_done``                          456           422
=====================================  ============  =============

``edge_done`` follows ``win_valid`` by one cycle when the first candidate
wins and by four when the second wins. Since commit cff3cc7 the winner
rule is registered in a fourth cost cycle, so ``win_valid`` and
``edge_done`` come one cycle later than the table gives (the table is
from the run before it).
Costing takes 86 cycles of the chain, against about 60 in the plan,
because the lanes' pipelines grew to meet the clock, and a result comes 41
cycles after its pass starts. Without the look-ahead the unit to the right
takes four passes and 103 cycles. A unit whose references reach no column
or row of the unit before it, the first unit of a CTU among them, keeps
only DM and DC for the chain and reaches ``unit_start`` after 52 cycles.
Before the first unit of a CTU was costed ahead, its gather wrote the
previous CTU's bottom row back and loaded the new above row on the chain
(``gather_done`` at 23) and it took four passes, so ``unit_start`` came
after 122 cycles and set the longest 8 x 8 interval of the run (574
cycles, run bench-8). The 16 x 16 and 32 x 32 first units now reach
``unit_start`` after 101 and 808 cycles, against 315 and 1,084 (run
bench-10).

Units decide 456 cycles apart, or 422 for a unit that touches no side of
the one before (one cycle more with the fourth cost cycle). The longest 8 x 8
interval between ``dec`` transfers is 460 cycles (run bench-14; 459 in
run xform-3, before the fourth cost cycle). ``cmd_xform`` pushes the decision with
``win_valid`` whichever candidate wins, and copies a second candidate's
samples into the CTU buffer after it (see Transform). While the decision
of such a unit waited for the copy, 42 cycles after ``win_valid``, the
interval was 495 cycles (run xform-2). The transform path takes about
370 cycles against the 100 that the 192-cycle budget leaves it. Its
sixteen transform passes alone keep the one engine of 16 multipliers busy
for 256 cycles in an 8 x 8 unit. In the unit testbench the engine's first
vector starts about 30 cycles after the first feed window, once the
second feed pass is nearly stored, and the reconstruction of the last two
blocks and the decision take about 36 cycles after its last vector.

Look-ahead
----------

While a unit is in the transform, the broadcast and the lanes are free
once its feed passes have been read, and they cost the queued unit's
candidates whose references the unit in transform does not write. That
unit writes its bottom row into the top store at its own columns and its
right column into the left store at its own rows. The queued unit's above
entries change with it when the queued unit has ``avail_above`` and its
columns with the whole above-right reach (``2W``) overlap those of the
unit, or when it has only ``avail_left`` and its first row is one of the
unit's rows, since the above side then copies ``R[-1]``. The left entries
follow the same rule with rows and columns exchanged. Positions are
compared in groups of four samples.

=============================  ================================================
Candidate                      Costed ahead when
=============================  ================================================
DM, DC                         never, so that the chain's first pass captures
                               the unit's luma edges
HOR                            the left entries do not change
VER                            the above entries do not change
BI, TS, TS2                    neither side changes
TS_L, TS2_L                    ``avail_left`` is clear or the left store rows
                               (``2H`` reach) do not overlap the unit's rows
TS_T, TS2_T                    ``avail_above`` is clear or the top store
                               columns (``2W`` reach) do not overlap the
                               unit's columns
=============================  ================================================

A unit that lies to the right of the unit in transform thus has VER, TS_T
and TS2_T costed ahead when it has ``avail_above``, and one below it HOR,
TS_L and TS2_L when it has ``avail_left``. A unit whose references reach
none of the columns and rows of the unit in transform has every candidate
but DM and DC costed ahead.
The first unit of a CTU follows the same rule. Its look-ahead gather
moves the top store to the new CTU but keeps the old entries at the
columns of the unit in transform, which that unit still writes (see
References), so the rule's columns are those of the top store as it
stands.

The look-ahead starts when the sequencer waits for ``edge_done``, the
descriptor is queued, its bank set is full, lane 0 has reported its feed
passes and no commit is pending. ``cmd_ctrl`` raises ``gather_start`` for
the queued unit, then ``model_start`` and ``rank_clear``, and runs the
passes of those candidates with ``pass_desc`` and ``lane_desc`` of the
queued unit. Bit 31 of ``lane_desc``, reserved in the descriptor, is set
for these passes, and a lane then costs its windows without driving them
on ``fd_*``, which ``cmd_xform`` takes from lane 0 while it runs a unit.
``capture_enable`` stays low. When the last result has been ranked, the
sequencer returns to its wait. The unit's own start then gathers the whole
rings again, the models with them, and costs the remaining candidates
without ``rank_clear``. ``cmd_rank`` orders its keys by ``J1`` and
candidate number, so the best two do not depend on the order in which
results arrive. A commit taken at the unit boundary discards the
look-ahead, because costs and the candidate list follow the
configuration, and the unit is then costed whole.

The rule's outcome is registered in ``cmd_ctrl`` (``ahead_candidates``),
because ``desc`` also drives ``cmd_xform`` and its wires cross the block.
The register lags a change of the unit in transform, of the queued
descriptor or of the configuration by one cycle, and the look-ahead does
not start in that cycle. A descriptor that is queued while the sequencer
already waits for ``edge_done`` therefore starts its look-ahead two cycles
after its transfer from the queue rather than one.

Broadcast
---------

``cmd_luma_fetch`` reads one window of 2 x 2 chroma positions a cycle from
the four banks of the current set and drives it to every lane, to
``cmd_neighbor`` and, through lane 0, to ``cmd_xform``. The window order is
4 x 4 blocks in raster order over the unit, and inside a block the windows
at offsets (0, 0), (2, 0), (0, 2) and (2, 2). A pass starts with
``pass_start`` (one cycle, with ``pass_set`` and ``pass_desc``); ``bc_valid``
is then high for exactly ``N / 4`` consecutive cycles, with ``bc_first`` on
the first and ``bc_last`` on the last window. ``pass_busy`` is high from
``pass_start`` until the last window has left. Passes may follow each other
without a gap cycle.

=============  =====  ==============================================================
Signal         Bits   Content
=============  =====  ==============================================================
``bc_x``       5      window's left column in the unit (even)
``bc_y``       5      window's top row in the unit (even)
``bc_cb``      40     Cb at (x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1), in 10-bit fields
``bc_cr``      40     Cr, same order
``bc_luma``    200    luma rows 2y to 2y + 3 and columns 2x - 1 to 2x + 3; field
                      ``row * 5 + col`` holds column ``2x - 1 + col``, with the
                      unit's left edge rule of the downsampling filter applied
``bc_ld``      40     downsampled luma ``D(Y)`` at the four positions, same order as ``bc_cb``
=============  =====  ==============================================================

Luma banks
----------

The eight ``cmd_sram_256x64`` macros form two sets of four banks. A word
holds the luma quad and the original chroma of one chroma position:

=======  ===================================
Bits     Content
=======  ===================================
9:0      luma (2x, 2y)
19:10    luma (2x + 1, 2y)
29:20    luma (2x, 2y + 1)
39:30    luma (2x + 1, 2y + 1)
49:40    Cb (x, y)
59:50    Cr (x, y)
63:60    0
=======  ===================================

Chroma position (x, y) of the quadrant is in bank ``(x & 1) | ((y & 1) << 1)``
at address ``(y >> 1) * 16 + (x >> 1)``, so any window at even (x, y) reads
one word from each bank at one address. ``cmd_west`` fills the sets
alternately, starting with set 0 after reset; ``set_full[s]`` is high from
the last word of a quadrant until ``set_release`` with
``set_release_index = s``. ``cmd_west`` writes two banks a cycle through
``bank_write_*`` (``bank_write_data`` holds four 60-bit words, bank ``b`` in
field ``b``) and never writes a full set.

References
----------

``cmd_neighbor`` keeps a top store of 64 columns and a left store of 64 rows
for the current CTU, each entry holding Cb, Cr and downsampled luma. The
left store carries over into the next CTU as its left column. The above-row
buffers (four ``cmd_sram_256x64``) hold the bottom row of every CTU of the
row above: picture column ``c`` is in bank ``(c >> 1) & 3`` at address
``c >> 3``, with column ``c`` (even) in bits 29:0 and ``c + 1`` in bits
59:30, each as Cb, Cr and luma template from the lowest bits. The first
gather of a unit with ``first_in_ctu`` makes ``cmd_neighbor`` write the
previous CTU's bottom row back to the buffers and load the new CTU's above
row before ``gather_done``, eight columns a cycle, through ring groups 0
and 1 on the way out. Each bank has its own enable, so a single group of
four columns can be written back.

When that gather is a look-ahead, the unit in transform has still to write
its bottom row. ``cmd_neighbor`` takes a gather as a look-ahead when it
comes between a unit's capture pass and its ``edge_done``. The gather then
writes the whole store back, and loads the new row into every group but
those of the unit in transform, the owed groups, which keep the previous
CTU's entries and take that unit's edge update as usual. A later gather
writes the owed groups back and loads them from the new CTU's row before
it builds the rings. The unit's own gather does this only if its columns
or its above range (``W``, and up to ``2W`` with the above-right range)
reach an owed group, and otherwise leaves the owed groups to the next
gather, mostly the next unit's look-ahead. That gather is never the first
of a CTU, because a CTU holds a unit in each quadrant. A load word reaches
the store two cycles after its read, and if an edge, commit or capture
write of the top store falls in that cycle, the load word gives way and is
read again after the others, because both writes use the store's write
slots.

The rings ``ring_cb``, ``ring_cr`` and ``ring_t`` hold entry ``k``
(-64 to 64) in the 10-bit field ``k + 64``. They are built by the
specification's rules and stay unchanged from ``gather_done`` until the next
``gather_start``.

The edge update takes the reconstructed samples on the ``rc_*`` stream of
``cmd_xform``: four samples of one row, ``(rc_x .. rc_x + 3, rc_y)``, of
plane ``rc_plane`` (0 Cb, 1 Cr) of candidate ``rc_second``. On
``win_valid`` the winner's bottom row and right column, with the
downsampled luma captured during the first pass, are written into the
stores, and ``edge_done`` is raised for one cycle. The edge update and the
commit use the unit's place and shape taken with the first window of its
capture pass, because a look-ahead gather replaces the gather's copy while
the unit's edges are still to come.

Models
------

``cmd_model`` starts on ``model_start`` with the descriptor, reads the rings
and raises ``model_done`` for one cycle. ``models`` then holds six
``model_t`` values, candidates 5 to 10 from the lowest field, until the next
``model_start``. One-model candidates have ``cb1 = cb0``, ``cr1 = cr0`` and
``thr = 1023``.

Lanes
-----

``cmd_ctrl`` sets ``lane_enable``, ``lane_cand``, ``lane_model`` and
``lane_desc`` at ``pass_start``. A lane takes them, with the rings and the
unit's shape, three cycles before the pass's first window, so the next
pass's values may already stand during the last windows of a pass. Each
lane keeps its own copy of the rings, which it takes in cycles without a
broadcast window. New rings must therefore stand from three cycles before
the first window of a unit's first pass, and at least four cycles without
``bc_valid`` must precede that window. An
enabled lane predicts its candidate for every window and, 8 cycles later,
drives the window on ``fd_*`` with prediction and original of both planes.
It raises ``satd_valid`` for one cycle 21 cycles after the pass's last
window, with the candidate's ``SATD``. A disabled lane raises no
``satd_valid``. A lane takes a new pass while two earlier ones are still
in its pipeline. ``cmd_rank`` pairs each result with the candidate that
stood at its pass's start.

Each lane is built for a set of candidates, given by its parameter
``CANDIDATES`` with one bit for each candidate number, and leaves out the
predictors that the set does not use. Only DM asks for an angle other than
0, so a lane without DM has no line steps and no fractional weights, and
it copies only the groups of ring entries that hold ``R[-33]`` to
``R[33]``, the ones it reads.
``cmd_ctrl`` takes the same sets (parameter ``LANE_CANDIDATES``) and gives a
lane only candidates of its set (see Schedule). Lane 0 also takes every
feed pass.

====  ==========================  ======================================
Lane  Candidates                  Left out
====  ==========================  ======================================
0     all                         nothing
1     DC, HOR, TS_L, TS2, TS2_T   line steps, bilinear path, weights
2     HOR, VER, BI                line steps, DC unit, cross-component
                                  path
====  ==========================  ======================================

Transform
---------

``unit_start`` (one cycle, with the first feed pass) gives ``cmd_xform``
the descriptor, the first and second candidate numbers, ``unit_duplicate``
(DM duplicated a fixed candidate) and the configuration. The feed passes
arrive on lane 0's ``fd_*`` with ``feed_second`` low for the first
candidate and high for the second. ``xform_ready`` is high while
``cmd_xform`` can take the next feed pass, and ``cmd_ctrl`` starts every
feed pass, the first included, only while it is high.

A unit of up to 512 samples per plane takes two feed passes, one for each
candidate, and the second may follow the first at once. The original and
both predictions are stored in the four transpose macros. Each of the four
blocks (each candidate's Cb and Cr) goes through four engine passes:
forward rows, forward columns with quantization, inverse columns with
dequantization and inverse rows. Beside them the block's levels are read
out to the coefficient buffer, and its reconstruction is formed from the
original, the prediction and the residue of the inverse rows. Processing
starts after the first feed pass, and the second is stored while it runs.

A pass is a stream of reads from the transpose macros. The four transform
passes feed a single one-dimensional engine of 16 multipliers, which gives
four results a cycle for vectors of 4 and 8 entries, two for 16 and one for
32, and its results are written back one word a cycle. The engine's input
buffer of 64 entries holds 64 / n vectors of n entries, so the reads run
that many vectors ahead of the engine. A pass starts reading as soon as the
results that it reads are written, without waiting for the pass before it
to drain. Forward columns, readout and inverse rows wait for the whole pass
that they read, inverse columns only for the columns written so far and
reconstruction for the rows written so far. ``cmd_xform`` counts the
engine's result words to know what has been written.

Each macro serves one access a cycle. A feed write goes first, then a
result held back from the cycle before, then the words of the main read
request and then those of the reconstruction's request. The engine's
result of the cycle is written only into a macro that none of these
needs. Otherwise it is held back in a register of its own and written in
the next cycle, and because results never meet feed writes, no result
waits longer than that. Each word of a read goes to its macro as soon as
no access ahead of it uses the macro, and the read is complete when its
last word has gone.

Units of up to 256 samples per plane run their blocks interleaved, and
their readout and reconstruction are not passes of their own. The readout
reads a block's levels once its forward columns are written, in cycles in
which the main read request is empty. The reconstruction has a request
register and data registers of its own. It reads the original, the
prediction and the residue of four samples in one request, block by block
and row by row as the inverse rows are written, and its words take the
macros that the main request leaves free. The second candidate's residue
has regions of its own, so that the first candidate's prediction stays
until its reconstruction is read. A unit of 512 samples has no room for
these regions and runs its blocks in turn, with the readout after the
forward columns and the reconstruction after the inverse rows as passes of
their own.

Units of up to 64 samples per plane also keep each block's row results and
levels in regions of their own, so that a pass of one block may run
between any passes of another. Their sixteen engine passes are ordered so
that a pass comes three or more passes after the pass that it reads, whose
results are then written before its first read, and so that the forward
columns come in two groups, which lets the quantizer hold the engine back
only twice. Blocks are numbered 0 and 1 for the first candidate's Cb and
Cr and 2 and 3 for the second candidate's. An 8 x 8 unit runs:

=====  ==================================================================
Order  Passes
=====  ==================================================================
1-3    forward rows, blocks 0, 1 and 2
4-5    forward columns, blocks 0 and 1
6      forward rows, block 3
7-8    inverse columns, blocks 0 and 1
9-10   forward columns, blocks 2 and 3
11-12  inverse rows, blocks 0 and 1
13-14  inverse columns, blocks 2 and 3
15-16  inverse rows, blocks 2 and 3
=====  ==================================================================

Only the last inverse rows come two passes after the inverse columns that
they read, and the engine waits a few cycles for them. Units below 64
samples per plane, whose passes take 4 or 8 cycles, run each kind of pass
for blocks 0 to 3 before the next kind.

Units of 128 and 256 samples per plane keep one row region and one level
region for each plane. They run the forward rows, forward columns,
inverse columns and inverse rows of the first candidate, each for Cb and
then Cr, and then the same passes of the second candidate. The second
candidate's forward columns write over the first candidate's levels of
the same plane, so they wait until the readout of those levels is done.

Columns of 4 and 8 entries are read a 4 x 4 tile at a time, which loads
the same beat of four vectors. The readout also reads 4 x 4 tiles of
levels, the left and right tile of each column pair of eight, and writes
the four words of the pair in the following cycles.

The quantizer delays the forward column results by five cycles, so the
engine starts a vector of another pass only five cycles after the last
forward column vector. A forward vector after an inverse one waits a
cycle. Both rules keep two results from meeting at the write port. The
feed writes take precedence over every other access, so reads wait for
them, and the engine starts its first vector only when the second feed
pass has at most six windows to come.

A 32 x 32 unit does not fit in two feed passes, because its original and
both predictions alone take 61,440 of the 65,536 bits. It takes four feed
passes instead, the first candidate twice and then the second twice. Each
pass stores the original and prediction of one plane (Cb on a candidate's
first pass, Cr on its second), and ``cmd_xform`` finishes that block before
it raises ``xform_ready`` for the next pass. Each macro then holds a
quarter of the 16-bit values, for the original, the prediction, the row
results and the levels.

The second candidate's Cb reconstruction is still needed after its Cr pass
in case that candidate wins. It is written to the row quarter as it is
made, and after the fourth feed pass it is moved into the unused bits of
the Cr original and prediction words, five bits of each sample in each.
If the second candidate wins, the copy into the CTU buffer takes Cb from
those bits and rebuilds Cr from its prediction and residual.

The unit testbench measures these cycles from the first feed window to
``win_valid``, with no wait for the east side (seed 1, the longest unit of
each shape):

=========  ======  ======  ======  ======
Width      H 4     H 8     H 16    H 32
=========  ======  ======  ======  ======
4          144     210     518     1,447
8          217     357     944     2,848
16         523     925     2,236   7,536
32         1,458   2,817   7,408   20,152
=========  ======  ======  ======  ======

``cmd_xform`` writes levels through ``cw_*`` (buffer 0 for the first
candidate, 1 for the second; eight levels of 16 bits a word, raster order,
Cb then Cr) into a region that starts where the previous unit's ended and
wraps at 256. ``coef_read_pointer`` (with a wrap bit) marks the oldest word
that ``cmd_east`` has not sent, and a unit's region is written only when it
fits before it. The reconstruction goes through ``tw_*`` into the CTU chroma
buffer: word ``tw_word`` of plane ``tw_plane`` is the 4 x 2 patch at column
``4 (tw_word % 16)`` and row ``2 (tw_word / 16)`` of the CTU, row 0 in bits
39:0. Only the winner's samples are left in the CTU buffer. The first unit
of a CTU waits for ``rec_idle`` (every earlier unit's reconstruction sent)
before it writes.

On the decision ``cmd_xform`` raises ``win_valid`` and ``win_second`` for one
cycle and, in the same cycle or once ``dq_full`` has fallen, pushes the
unit's record to ``cmd_east`` with ``dq_push``:

=======  ==================================
Bits     ``dq_data``
=======  ==================================
31:0     decision word, as on ``dec_data``
39:32    coefficient region's first word
40       coefficient buffer of the winner
42:41    ``log2w``
44:43    ``log2h``
48:45    unit's column in the CTU / 4
52:49    unit's row in the CTU / 4
63:53    0
=======  ==================================

``cmd_east`` sends the decision and the levels from the record at once,
but reads the unit's reconstruction only after ``rec_release``, a
one-cycle pulse for each record in order. A first-candidate win is
released with its record, because its samples were written in place
during the passes. A second-candidate win is released after the last
``tw_*`` write of the copy, 15, 39, 135 and 519 cycles after the record
for units of 16, 64, 256 and 1,024 samples per plane in the unit
testbench (seeds 1 to 5). ``rec_idle`` stays low while a record waits for
its release, so the first unit of the next CTU does not overwrite samples
that have not been sent. The next unit's gather does not wait for the
copy, because it reads the winner's edges from the edge stores, which the
``rc_*`` stream fills before ``edge_done``. ``cmd_xform`` takes the next
unit only after the copy.

Writes of ``cmd_xform`` win every cycle against the reads of ``cmd_east``.
The ``rec`` stream leaves from a two-entry queue: ``rec_data`` is the entry
at the read slot, and ``rec_ready`` reaches only the read slot and the
count, so that the port's input budget is not spent on the 80 data
registers. A CTU read lands whenever the queue has room. The ``coef``
stream leaves the same way: each half of a coefficient word enters a
two-entry queue of ``coef_data`` and ``coef_info``, and the next word is
read while the queue has room, so ``coef_ready`` reaches only the read
slot, the count and the end of the unit's coefficients.

Configuration
-------------

``cmd_regs`` drives ``register_config`` and ``commit_pending``. At a unit
boundary ``cmd_ctrl`` copies ``register_config`` into ``core_config`` when
``commit_pending`` is high and ``commit_ack`` is low, and raises
``commit_ack``; it lowers ``commit_ack`` once ``commit_pending`` is low.
``cmd_regs`` clears ``commit_pending`` when it sees ``commit_ack`` high.
``core_idle`` is high while ``cmd_ctrl`` waits with no descriptor queued
or taken and the last unit's edges written. ``units_sent`` counts ``dec``
beats since the core's reset; a beat is counted in the cycle after its
handshake.
