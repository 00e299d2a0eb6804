Integration notes
=================

Blackbuck-CMD is delivered to chip integration as a hard block,
``blackbuck_cmd``, of 412.398 x 294.570 um on the seven-layer ASAP7 stack (M1 to
M7). The hand-off contains its GDS, LEF, Liberty, netlist, SPEF and the
constraints of both modes, which ``make handoff`` writes into the
build folder's ``handoff`` directory. The Liberty models cover the
``func`` mode at SS and at FF, each with an early model for hold, and
leave out the port driver and the output load, and the written constraints give each port budget against the clock pin of a
register at the mean clock arrival. The block routes on M1 to M7 across its whole
outline, and the chip routes nothing over it. The one exception is the
keep-out at the north-east corner (154.332 x 110.160 um), which the block leaves
free of cells and of M1 to M5 for the chip's process monitor. The block's
M6 and M7 cross above the keep-out, and its cells and routing border it on
the west and south sides. The monitor's connections must therefore leave
through the block's north or east edge on M1 to M5.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``FLOW_DIR/handoff``:

================================  ==============================================
File                              Content
================================  ==============================================
``blackbuck_cmd.gds``             merged GDS of the ``final`` stage
``blackbuck_cmd.v``               final netlist without taps and fill
``blackbuck_cmd.lef``             abstract, signal pins on M4 and M5, supply
                                  pins on M7, the keep-out open on M1 to M5
``blackbuck_cmd.spef``            routed wires, extracted with the kit's rules
``blackbuck_cmd_func.sdc``        ``func`` mode, every port budget as a number
``blackbuck_cmd_shift.sdc``       ``shift`` mode, the same way
``blackbuck_cmd_slow.lib``        timing model at SS, 0.63 V, 100 C, for
                                  ``read_liberty -max``
``blackbuck_cmd_slow_early.lib``  early model at SS, for ``read_liberty -min``
``blackbuck_cmd_fast.lib``        timing model at FF, 0.77 V, 0 C, for
                                  ``read_liberty -max``
``blackbuck_cmd_fast_early.lib``  early model at FF, for ``read_liberty -min``
``model_func.sdc``                the constraints the models are built from
================================  ==============================================

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which covers the outline on every layer that the block uses.
``scripts/finish_views.py`` then cuts the keep-out out of the obstructions
on M1 to M5 and on the implant layers below them, because the block has
neither cells nor shapes there. M6 and M7 stay closed over the keep-out.

Timing models
-------------

The models hold the block's own on-chip variation. Each arc is the
layout's figure with the derates of the ``func`` constraints (5% on cells
and nets, 10% on the SRAMs) and the 10 fF output load, at that corner, so
the chip must not derate the block's arcs again. In OpenSTA the chip sets
the block instance's cell derates to 1.0 after its own derates, for
example::

    set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_block]

and reads each corner's model with ``-max`` and its early model with
``-min``, the SS pair in an SS session and the FF pair in an FF session::

    read_liberty -max blackbuck_cmd_fast.lib
    read_liberty -min blackbuck_cmd_fast_early.lib

A setup arc is the data delay from the port at the late derate less the
capture clock's latency at the early derate plus the register's setup
time, and a hold arc is the reverse, each the worst over the port's
endpoints. A clock-to-output arc of the model is the latest arrival at the
port after the launching clock edge, and that of the early model the
earliest. Both equal the layout's at 10 fF, and along the load axis they
keep the steps of ``write_timing_model``'s table, scaled by the cell derate. The
early model has the same setup and hold arcs and clock latencies as the
model. The clock latencies are scaled by the cell derates (1.05 for the
latest, 0.95 for the earliest), because the clock tree holds only buffers,
clock gates and wires.

Each model session runs ``write_timing_model`` with only its own corner
loaded, from ``model_func.sdc``, which is the ``func`` constraints without
the port driver and the output load, because the chip's own driver and
load come on top of the model's arcs. ``write_timing_model`` sets the
derates aside and keeps only the latest arrival at an output, so the same
session then times every port of the layout with the derates and the
load (``scripts/port_timing.tcl``), and ``scripts/finish_views.py`` writes
the model and its early twin from both. It also gives each model
``pg_pin`` groups for ``VDD`` and ``VSS`` and the voltage maps and
operating conditions of the kit's Liberty at the same corner, which it
reads at build time. The reset inputs have no check in the layout, since
their paths end at a ``set_max_delay``, so their setup arcs take the
largest setup shift of the corner's other inputs.

``make check-views-chip`` times a flop of a small chip netlist
(``tests/cases/views_chip``) on the block's ``coef_valid`` with both
models of each corner, so the setup path takes the model's arrival and the
hold path the early model's.

Read-back check
---------------

``make check-views`` reads the views back against the final database with
``scripts/check_views.py``. It prints a PASS or FAIL line for each item and
ends with ``VIEWS PASS`` or ``VIEWS FAIL``. A missing or empty file, a line
that the script cannot read and a tool error are failures.

=========  ===================================================================
Group      Passes when
=========  ===================================================================
files      every view exists and is not empty, and the GDS opens with a
           header record
ports      the netlist's top module, the LEF macro and the cell of each
           Liberty file have the same ports, directions and bus ranges as
           the layout's terminals, and the LEF and the layout have the same
           supply pins
lef        SIZE equals the die, signal pins lie on M4 or M5 exactly where the
           layout has them, no obstruction is on M8, M9 or their vias, and no
           obstruction on M1 to M5 covers the keep-out
liberty    OpenSTA reads each of the four models, its nominal voltage and
           temperature and its default operating conditions are those of the
           kit's cells at the same corner, ``clk`` and ``clk_reg`` are clock
           pins, ``VDD`` and ``VSS`` are ``pg_pin`` groups of the layout's
           supply with a voltage map, ``model_func.sdc`` sets no port driver
           and no load, and each early model has its model's arcs, the same
           setup and hold arcs and latencies, and no arrival above the
           model's
timing     for each sampled port, the model's arcs equal the layout's derated
           arcs, and the early model's clock-to-output arcs the layout's
           earliest derated arrivals, within the tolerance below
=========  ===================================================================

The timing group runs one OpenROAD session per corner at three threads on
the final database, with that corner's cell and SRAM Liberty, the hand-off
SPEF and ``model_func.sdc`` with the 10 fF load of the ``func`` constraints
added. The sample is the lowest, middle and highest bit of every bus and
every single-bit port of the west, east, AXI4-Lite and scan interfaces, 35
inputs and 33 outputs. An arc passes within 1% of the layout's figure or
1 ps, whichever is larger. Both sides come from the same database,
parasitics, libraries and constraints, so a larger difference can only
come from the way the model is built, and 1% of a hold arc (about 3.5 ps)
is less than half of the 8 ps hold uncertainty. The session also prints
the figures without the derates beside them.

The check ran on flow-21's views as this stage writes them (run views-2)
and gives ``VIEWS PASS`` with 182 items passed. Each of the 240 compared
arcs at each corner equals the layout's to 0.0 ps. That agreement follows
from the stage writing the arcs from the same STA figures, so it shows
that the figures reach the Liberty files intact and are read back at the
right load, not that the two were derived apart. The derates move the
arcs as follows (the model less the layout without derates, in ps, over
34 timed inputs and 26 timed outputs):

=================================  ===============  ===============
Arcs                               SS               FF
=================================  ===============  ===============
Setup                              +28.0 to +49.2   +16.8 to +27.7
Hold                               +29.0 to +39.0   +18.2 to +23.7
Clock-to-output, model             +32.8 to +49.5   +19.4 to +28.1
Clock-to-output, early model       -43.8 to -31.8   -26.5 to -19.1
Model less early model             83.7 to 385.7    45.8 to 207.9
=================================  ===============  ===============

The models are exact at the 10 fF load only. Along the load axis the
early model keeps the steps of the latest path's table, and the early
path can end in another driver, so a chip that loads an output with more
than 10 fF leaves the early arc unchecked. The reset inputs' setup arcs
take the largest setup shift of the other inputs (+49.7 ps at SS and
+27.9 ps at FF), and the check samples neither them nor the clock
latencies.

Supply
------

The block's supply pins are its M7 straps of ``VDD`` and ``VSS``, which run
the full height of the block from north to south. The chip feeds every
strap on M7 at its two ends only, at the strap positions in the LEF: the
south end (y = 0.272 um) and the north end (y = 294.298 um). The product
has no layer above M7, so there is no feed point between the ends.

The block's limit of 2.5% static IR drop on each rail is measured from the
strap ends, which are the only sources in the block's sign-off. The chip's
own drop up to the ends adds to it and must be budgeted by the chip. The
block draws 198.6 mW at 0.7 V in the workload run at TT, about 284 mA in
each rail (run flow-21). Fed from the ends at that current, the grid does
not hold the limit (plan, Power grid), and the README's targets table gives
the measured drop.

Clocks
------

==============  ============  ============  ==========================================
Port            Functional    Scan shift    Source
==============  ============  ============  ==========================================
``clk``         1,050 MHz     100 MHz       core clock
``clk_reg``     525 MHz       100 MHz       ``clk`` divided by two in the chip
==============  ============  ============  ==========================================

In functional mode ``clk_reg`` is ``clk`` divided by two, with each rising
edge of ``clk_reg`` aligned with a rising edge of ``clk``. Either phase of
the divider is accepted, since the block sees the same relation in both.
The paths between the two clock domains are timed as synchronous paths, and
the rising edge of ``clk_reg`` must reach its port within 20 ps of the
coinciding edge of ``clk`` at its port, at every corner and in both modes.
The block's constraints add these 20 ps to the uncertainty of the paths
between the two clocks. The divider must keep running while either reset
is asserted.

The port budgets are referenced to the mean arrival of the clock at the
block's port registers. The Liberty models give the two clock ports
different insertion delays, and the block's paths between the domains are
timed through both of its trees from the ports. The chip therefore does not
balance each port to its own insertion delay, but drives the two edges to
the ports within the 20 ps above.

Scan mode
---------

In scan shift the chip bypasses its divider and drives ``clk_reg`` from the
same 10 ns clock as ``clk``, in phase and within the same 20 ps. Through the
divider the register domain's chains would shift only once for two shifts
of the core chains, and a load of 1,000 cycles would leave them half
filled.

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, each
within one clock domain and with the clock gates opened by ``scan_en``.
``scan_en`` is high during shift and must be held low in functional
operation. The scan ports are timed in shift mode only, against the 10 ns
clock, with the delays given in the shift-mode constraints of the
hand-off. The reset synchronizers are not part of any chain.

Resets
------

``rst_n`` resets the core on ``clk`` and ``reg_rst_n`` resets the registers
on ``clk_reg``. Both are active low and may be asserted and released at any
time, asynchronously to the clocks, because the block synchronizes both
edges with two flops on the reset's clock. A reset must stay low for at
least 16 cycles of its clock while that clock runs and ``scan_en`` is
low.

==============  ===========  ============  ==========
Reset           Clock        Functional    Scan shift
==============  ===========  ============  ==========
``rst_n``       ``clk``      15.2 ns       160 ns
``reg_rst_n``   ``clk_reg``  30.5 ns       160 ns
==============  ===========  ============  ==========

Either reset may be used alone, and the interface chapter states what each
does. A beat transferred in the two cycles after a reset input falls is
dropped with the rest of its domain's state. A core reset drops every unit
and stream beat in flight and empties the luma bank sets and the edge
stores. The interface chapter states where the luma search restarts its
streams after it. A register reset drops an AXI transaction in flight
without a response, and the AXI master must be reset with ``reg_rst_n`` or
abandon its outstanding transactions.

Port drive and load
-------------------

==================================  ==========================  ===============
Ports                               Budget outside the block    Clock
==================================  ==========================  ===============
``luma_*``, ``orig_*``, ``desc_*``  0.400 ns in and out         ``clk``
``coef_*``, ``rec_*``, ``dec_*``    0.475 ns in and out         ``clk``
``s_axi_*``                         0.860 ns in and out         ``clk_reg``
==================================  ==========================  ===============

An input must arrive within its budget after the clock edge, and the
chip's path from an output to its capturing flop, setup included, must fit
in its budget. Paths outside the block may be as short as zero, since the
block meets hold by itself. Each input is timed as driven by a
``BUFx2_ASAP7_75t_R`` and each output as loaded with 10 fF. The chip
drives each input with a cell at least that strong placed near the pin,
and keeps the load on each output, wire included, within 10 fF. The west
ports lie on the west edge at mid-height, the east ports on the east edge
below the keep-out, and the AXI, clock, reset and scan ports on the south
edge.
