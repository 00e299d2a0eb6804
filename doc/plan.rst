Plan
====

Blackbuck-CMD is the chroma intra mode decision engine of one encoder core.
It is one flat level, ``blackbuck_cmd``, built in ASAP7 and closed at
1,050 MHz (0.952 ns) at the SS corner (0.63 V, 100 C). It holds about 50,000
instances and 22 SRAM macros. The product drops M8 and M9, and the stack is
derived from the kit at build time by removing those layers and their vias.
Signals and the power grid therefore share M1 to M7, and the supply arrives
from the chip's grid on M7.

Block overview
--------------

Data flows from west to east. ``cmd_west`` takes the reconstructed luma and
the original chroma of a quadrant and writes them into one of two luma bank
sets, while the unit descriptors wait in its queue. For each unit
``cmd_neighbor`` gathers the reference rings and ``cmd_model`` derives the
linear models. ``cmd_luma_fetch`` then broadcasts one window of 2 x 2 chroma
positions a cycle from the current bank set to the three lanes, each of
which costs a different candidate on both planes. ``cmd_rank`` keeps the
best two, and ``cmd_xform`` transforms, quantizes and reconstructs both and
picks the winner. ``cmd_east`` sends the winner's levels, reconstruction and
decision east. ``cmd_ctrl`` sequences the units, and ``cmd_regs`` serves
AXI4-Lite on the register clock.

The core clock is twice the quarter picture's luma rate of 498 M samples/s,
plus 5% for the bubbles at CTU boundaries. At that clock the block must
finish a pair of Cb and Cr blocks within the cycles below. A figure is the
longest interval between successive decisions over back-to-back dependent
units of that size, with the west streams always valid and the east streams
always ready.

=================  ==================  ======  ============
Unit pair          Samples per plane   Budget  Estimate
=================  ==================  ======  ============
8 x 8 and smaller  64                  192     about 174
16 x 16            256                 768     about 680
32 x 32            1024                3072    about 2610
=================  ==================  ======  ============

Non-square units follow their sample count, and units below 8 x 8 are held
to the 8 x 8 budget. The estimates assume three lanes. Candidates are costed
in passes of three, one candidate a lane, and eleven candidates take four
passes of ``N / 4`` cycles. While a unit is in the transform, the lanes cost
the next unit's candidates whose references lie wholly outside the unit in
transform: the vertical mode and both top-template models when the next
unit lies to the right, the horizontal mode and both left-template models
when it lies below, and every candidate but DM and DC when it touches
neither side. At most eight candidates are then left on the chain, in three
passes. The dependent chain of an 8 x 8 pair is:

=====================================================  ======  =======
Step                                                   Cycles  Ends at
=====================================================  ======  =======
Reference gather                                       2       2
Pass 1, three candidates without a model               16      18
Passes 2 and 3, the remaining candidates               32      50
Hadamard, SATD, rate and best-two compare              7       57
Prediction restart into the transform path             2       59
Four blocks through the transform (six times N / 4)    96      155
Pass, quantizer and transpose latency                  15      170
Reconstruction, SSE, winner compare and edge write     4       174
=====================================================  ======  =======

The model derivation (16 cycles) runs alongside pass 1. Without the
look-ahead the chain would take a fourth pass and about 190 cycles. The
first unit of a CTU is costed ahead like the others. Its look-ahead gather
loads the new CTU's above row into the top store except at the columns of
the unit in transform, which a later gather writes back and loads once
that unit's edges are in. Its references reach no column or row of the
last unit of the CTU before, so its chain keeps only DM and DC. Two lanes
would need six passes and about 222 cycles for an 8 x 8 pair, which is why
the block has three. The bench's workload run
measures the three figures, and they replace these estimates.

Clocking
--------

=============  ===========  =========  ========================================
Clock          Functional   Shift      Source
=============  ===========  =========  ========================================
``clk``        0.952 ns     10 ns      the chip's core clock
``clk_reg``    1.904 ns     10 ns      the chip's divider, ``clk`` / 2
=============  ===========  =========  ========================================

The rising edges of ``clk_reg`` coincide with every other rising edge of
``clk``. Paths between the two domains (the configuration copy, the commit
handshake, the idle flag and the unit count) are timed as synchronous paths
and carry no synchronizer. Because the two clocks reach the block through
separate branches of the chip's clock tree, the integration notes limit the
difference of their arrival at the ports to 20 ps, and the constraints add
it to the uncertainty of the paths between the domains.

=================================  =====  =====
Uncertainty                        Setup  Hold
=================================  =====  =====
Within ``clk`` or ``clk_reg``      30 ps  8 ps
Between ``clk`` and ``clk_reg``    50 ps  28 ps
=================================  =====  =====

Setup and hold are checked in both modes at the SS and FF corners with
extracted parasitics. The derate is 5% on cells and nets and 10% on the
SRAM macros. SLVT cells may make up at most 32% of the cells.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``cmd_clock_gate``,
with the test enable on ``scan_en``. A gate is held open while its domain's
synchronized reset is low. A gate whose enable starts at 0 would otherwise
stay closed through the reset, and its registers would keep their start
values.

Resets
------

===============  ===========  =================  ================================
Reset            Clock        Synchronizer       Domain
===============  ===========  =================  ================================
``rst_n``        ``clk``      ``u_core_reset``   every unit except ``cmd_regs``
``reg_rst_n``    ``clk_reg``  ``u_reg_reset``    ``cmd_regs``
===============  ===========  =================  ================================

Each reset input passes through two flops of ``cmd_sync`` on its own clock,
which synchronize both its assertion and its release. Every register of the
domain resets synchronously from the synchronized signal, because the ASAP7
scan flops have no asynchronous reset. The clock-gate enables and the gating
of the handshake outputs use the same signal. An asynchronous assertion used
as a synchronous reset could clear part of the configuration copy but miss
the commit flag on the same edge and then load a half-cleared
configuration, which is why the assertion is synchronized as well.

Each ready and valid output is gated by its domain's synchronized reset
after its boundary flop, and no port transfers while the logic behind it
is in reset. The minimum length given in the interface chapter covers the two
synchronizer stages, the opening of the clock-gate latches and the deepest
pipeline. The synchronizer flops stay out of the scan chains.

Modes
-----

=========  ===========  ==============================  ===========  ==========================
Mode       ``clk``      ``clk_reg``                     ``scan_en``  Timed
=========  ===========  ==============================  ===========  ==========================
``func``   0.952 ns     1.904 ns                        low          every path and port budget
``shift``  10 ns        10 ns, in phase with ``clk``    high         the 16 scan chains
=========  ===========  ==============================  ===========  ==========================

The block has full scan in 16 chains with clock gating. The RTL declares
``scan_in``, ``scan_out`` and ``scan_en`` and ties ``scan_out`` low. The
chains are stitched after placement by location, and each chain stays
within one clock domain. In shift mode the chip bypasses its divider and
drives ``clk_reg`` from the same 10 ns clock as ``clk``. Through the divider
the register chains would shift only half as often as the core chains.

Floorplan
---------

Starting utilization is defined as the area of the standard cells (after
scan replacement, at the floorplan) plus the area of the macros, divided by
the core area less the keep-out. The keep-out is left out because no cell
can be placed in it.

=======================================  ==========================
Quantity                                 Value
=======================================  ==========================
Standard cells                           about 8,000 um2
16 ``fakeram_256x64`` (16.72 x 42 um)    11,236 um2
6 ``fakeram_256x128`` (16.72 x 84 um)    8,427 um2
Utilization                              52%
Keep-out                                 14% of the core
Aspect                                   1.4:1, long side east-west
=======================================  ==========================

For a core area ``A`` the definition gives
(8,000 + 19,663) / (0.86 A) = 0.52, and ``A`` is 61,860 um2. A 1.4:1
rectangle of that area measures 294.3 x 210.2 um, which is rounded to a
core of 294 x 210 um (61,740 um2, 52.1%). Any margin that the floorplan
leaves around the core adds to the die. Sign-off's ``utilisation_pct``
divides by the whole core and reads about 44.8% for the same design. The
project's floorplan check computes the defined figure, and the outline
joins the limits as a goal on ``die_area_um2`` at RTL freeze. From the
freeze on, the floorplan takes the frozen outline (412.398 x 294.570 um)
instead of sizing it from the netlist, so that a later netlist keeps the
power grid and the pin places. Its utilization must then stay within one
point of 52%, which the floorplan check enforces.

The keep-out is a rectangle at the north-east corner for the chip's process
monitor. It has the core's aspect, with each side 0.374 (the square root
of 0.14) of the core's side, which gives 110 x 79 um (8,690 um2, 14.1%). It
blocks cells and routing on M1 to M5, while M6 and M7 cross it. Below it the
east edge keeps 131 um of height, which holds a column of one 84 um and one
42 um macro, or of three 42 um macros, with 2 um between them.

Data enters west and leaves east, and the block is laid out in bands from
west to east.

1. The luma banks, in two 2 x 2 groups in the north-west and south-west
   corners, flush with the core edge, pins facing east. The west pins enter
   between the groups at mid-height, where ``cmd_west`` packs the bank
   words.
2. ``cmd_luma_fetch``, ``cmd_model``, the lanes stacked north to south, and
   ``cmd_rank``.
3. The above-row buffers along the north edge, east of the north-west luma
   banks, pins facing ``cmd_neighbor``.
4. ``cmd_xform``, and a south-east group of macros beside the east pins,
   which lie on the east edge below the keep-out. From the east edge
   inwards the group holds the coefficient buffers, the CTU chroma buffers
   in two columns of two, and the transpose buffers. The transform writes
   the CTU buffers and the east streams read them, so both sides stay
   short.
5. ``cmd_regs`` and ``cmd_ctrl`` along the south edge, next to the AXI,
   clock, reset and scan pins.

The CTU chroma and above-row buffers first stood in three columns at
mid-width. With the cells at 37,500 um2 rather than 8,000, those columns
covered 175 um of the core's height, where only M6 runs east-west over the
macros, and global routing after the clock tree overflowed along them
(run flow-2). The arrangement above leaves the middle of the core open.

==============  =====  ===================  =========  ====
Group           Count  Macro                Area       Band
==============  =====  ===================  =========  ====
Luma banks      8      ``fakeram_256x64``   5,618 um2  1
Above row       4      ``fakeram_256x64``   2,809 um2  3
CTU chroma      4      ``fakeram_256x128``  5,618 um2  4
Transpose       4      ``fakeram_256x64``   2,809 um2  4
Coefficients    2      ``fakeram_256x128``  2,809 um2  4
==============  =====  ===================  =========  ====

The macros have their signal pins on one long edge on M4, on the west side
in R0. They are placed in R0 or MY, so that the pins face their logic, with
a channel of at least 10 um on the pin side and a 2 um halo elsewhere.
Each origin lies on a 0.048 um step, the pitch of the M4 and M5 tracks, so
that every M4 pin lies on an M4 track; placed off that grid, no pin had a
track through it and the detailed router could not reach them (run flow-5).
Rows beside a macro that are narrower than the tap rule allows are blocked.
With these channels and halos the macros take about 36,000 um2 of the
53,100 um2 outside the keep-out, which leaves about 17,000 um2 for the
cells, a local density of about 48%.

=====  =================================================  =====  =============================
Side   Ports                                              Pins   Span
=====  =================================================  =====  =============================
West   ``luma_*``, ``orig_*``, ``desc_*``                 198    38 um at mid-height
East   ``coef_*``, ``rec_*``, ``dec_*``                   198    131 um below the keep-out
South  ``s_axi_*``, clocks, resets, ``scan_*``            143    294 um
North  none                                               0
=====  =================================================  =====  =============================

The west span is what the two luma groups (84 um each with a 2 um halo)
leave of the 210 um edge. At 198 pins it gives 0.19 um a pin, which is four
M4 tracks, and the west pins share M4 and M6 to leave room. The east pins
also use M4 and M6, and the south pins use M5.

Signals route on M2 to M7. No shape is drawn on M8, M9 or their vias,
because the stack script removes them from the technology LEF that every
step reads.

Power grid
----------

=========  ===========  =============================================  ==============================
Layer      Direction    Use                                            Track share
=========  ===========  =============================================  ==============================
M1, M2     east-west    rails along the standard cell rows
M5         north-south  straps in parallel with M7, macro power pins   no limit
M6         east-west    straps that join M5 and M7                     at most 15%
M7         north-south  straps that are the block's supply pins        at most 25%, 12.5% a rail
=========  ===========  =============================================  ==============================

A track counts as used when a grid shape, with the layer's spacing to a
minimum-width wire, covers it. The macros' power pins on M4 are strapped
from M5, which may cross the macros because they block only M1 to M4. M5
cannot enter the keep-out. The M5 straps of the east band end at its south
side and join the M7 straps there through M6.

The block's M7 straps run its whole height, and the product has no layer
above M7, so the chip's M7 can meet them only at their north and south
ends. Every strap is fed at those two ends (y = 0.272 um and 294.298 um)
and nowhere else, and sign-off's ``ir`` check is given exactly those two
points of every strap as ``power.sources``.

Static IR drop must stay within 2.5% of 0.7 V (17.5 mV) on each rail. The
workload run gives 198.6 mW at TT (run flow-21), so about 284 mA flows in
each rail. A strap fed at both ends, with its current drawn evenly along its
length, drops the most at mid-height, by ``I R / 8``, where ``R`` is the
end-to-end resistance of all straps of the rail in parallel. With the kit's
layer resistances the sheet resistance is 0.40 ohm/sq on M7 and 0.46 ohm/sq
on M5.

The widest strap in the M7 width table is 0.544 um. One strap of each net
every 6.4 um takes at most 24% of the M7 tracks with the wide-metal
spacing, against the share of 25%. North-south M5 straps of 0.984 um, the
widest in M5's width table, are added in parallel, one of each net every
5.376 um. M6 straps of 0.288 um every 7.168 um join M5 and M7. Over the
core of 410.2 x 292.4 um this gives:

==========================================  ========  ========
Straps of each rail, fed at both ends       Drop      Of 0.7 V
==========================================  ========  ========
M7 and M5 as above                          41.6 mV   5.9%
M7 at its 25% share and half of all M5      19.4 mV   2.8%
==========================================  ========  ========

The second row is a bound. Even if the whole of M5 were grid, half of it
for each net, beside M7 at its share, the straps alone would drop more
than 2.5%, and the rails and vias add to that. No grid within the seven
layers and the track shares holds the limit from the strap ends at this
current, so the IR target is not met. The flow's IR estimate
(``make ir-estimate``) makes the same calculation on the floorplan's core, and
the README's targets table gives sign-off's figure for the routed design.
OpenROAD's grid analysis of three such grids on the routed design, with M7
and M6 at their shares and M5 at 43%, 86% and 100% of its tracks, read
5.3%, 3.6% and 3.2% on VDD scaled to sign-off's figure for the grid as
built (run ir-3).

Each M5 strap joins the M2 rails through a via stack of two cuts at every
crossing rather than one across the strap's whole width. The full stacks
blocked every M3 track beneath the straps, and global routing of the placed
design overflowed there (run flow-3).

Port timing budgets
-------------------

The external delays come from the distances to the neighbours and are
referenced to the mean arrival of the clock at the block's port registers.
Every port is registered inside the block, and each internal share covers
one wire, the boundary flop and, on a ready or valid output, the reset gate.
The internal share is the period less the external delay and the setup
uncertainty of 30 ps.

==================================  ===========  ========  ========  ==============
Ports                               Clock        Period    External  Internal share
==================================  ===========  ========  ========  ==============
``luma_*``, ``orig_*``, ``desc_*``  ``clk``      0.952 ns  0.400 ns  0.522 ns
``coef_*``, ``rec_*``, ``dec_*``    ``clk``      0.952 ns  0.475 ns  0.447 ns
``s_axi_*``                         ``clk_reg``  1.904 ns  0.860 ns  1.014 ns
==================================  ===========  ========  ========  ==============

Each delay applies both ways on its interface, because a ready crosses the
same distance as its data. The minimum external delays are 0, and the
port paths meet hold with the 8 ps uncertainty inside the block. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs are loaded with 10 fF. The
reset inputs are asynchronous. Their paths to the synchronizers are bounded
by a maximum delay of 0.952 ns, so that the wire takes at most one cycle of
the minimum reset length.

Estimates
---------

Several figures of this chapter are estimates that later runs replace.

* The cell area of 8,000 um2 and the count of 50,000 instances, and with
  them the local density, come from a count of the units before any
  synthesis. Synthesis replaces them: run place-1 gave 211,035 instances,
  and run repair-4, after the pipeline stages and register copies that the
  clock needed, 230,791 instances and 37,082 um2 of cells after scan
  replacement, so the same rule sets an outline of 424.1 x 302.9 um, and
  the macro bands keep their places on it.
* The cycle estimates are replaced by the workload run's figures: 1,282,
  3,730 and 22,463 cycles in run bench-1, and 581, 2,814 and 21,853 in run
  bench-2 after the transform's passes were overlapped, set by the
  transform path.
* The SRAM macros come with an abstract LEF and one typical Liberty view.
  Their timing at SS and FF uses that view with a 10% derate. Each slack
  on a path through a macro, and each figure that depends on the macros'
  power, is therefore an estimate and is marked as one in the reports.
