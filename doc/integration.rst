Integration notes
=================

Blackbuck-CMD is delivered to chip integration as a hard block,
``blackbuck_cmd``, of 412.398 x 294.570 um on the seven-layer ASAP7 stack (M1 to
M7). The hand-off contains its GDS, LEF, Liberty, netlist, SPEF and the
constraints of both modes, which ``make handoff`` writes into the
build folder's ``handoff`` directory. The Liberty models cover the
``func`` mode at SS and at FF and leave out the port driver, and the
written constraints give each port budget against the clock pin of a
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

==============================  ==============================================
File                            Content
==============================  ==============================================
``blackbuck_cmd.gds``           merged GDS of the ``final`` stage
``blackbuck_cmd.v``             final netlist without taps and fill
``blackbuck_cmd.lef``           abstract (``write_abstract_lef``), signal pins
                                on M4 and M5, supply pins on M7
``blackbuck_cmd.spef``          routed wires, extracted with the kit's rules
``blackbuck_cmd_func.sdc``      ``func`` mode, every port budget as a number
``blackbuck_cmd_shift.sdc``     ``shift`` mode, the same way
``blackbuck_cmd_slow.lib``      timing model at SS, 0.63 V, 100 C
``blackbuck_cmd_fast.lib``      timing model at FF, 0.77 V, 0 C
==============================  ==============================================

Each model is written by ``write_timing_model`` in a session with only its
own corner loaded, from ``handoff/model_func.sdc``, which is the ``func``
constraints without the port driver.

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
liberty    OpenSTA reads each model, its nominal voltage and temperature and
           its default operating conditions are those of the kit's cells at
           the same corner, and ``clk`` and ``clk_reg`` are clock pins
timing     for each sampled port, the model's arcs equal the layout's
           within the tolerance below
=========  ===================================================================

The timing group runs one OpenROAD session per corner at three threads on
the final database, with that corner's cell and SRAM Liberty, the hand-off
SPEF and ``model_func.sdc``. The sample is the lowest, middle and highest bit
of every bus and every single-bit port of the west, east, AXI4-Lite and
scan interfaces, 35 inputs and 33 outputs. For an input, the setup arc is
the data delay from the port less the capture clock's latency plus the
register's setup time, and the hold arc is the capture clock's latency
less the data delay plus the hold time, each the worst over the port's
endpoints. For an output, the clock-to-output arc is the arrival at the
port after the launching clock edge, with the constraints' 10 fF load, and
the model's table is read at the same load. An arc passes within 1% of the
layout's figure or 1 ps, whichever is larger. Both sides come from the same
database, parasitics, libraries and constraints, so a larger difference can
only come from the way the model is built, and 1% of a hold arc (about
3.5 ps) is less than half of the 8 ps hold uncertainty.

The check ran on the views of flow-20 and flow-21 (run views-1). Both give
``VIEWS FAIL`` with 37 items passed and 125 failed, and the same items
fail in both:

- The Liberty cells have ``VDD`` and ``VSS`` as signal inputs, which the
  netlist and the layout do not have.
- Neither model has an ``operating_conditions`` group or a default, while
  the kit's cells name ``PVT_0P63V_100C`` and ``PVT_0P77V_0C``.
- The LEF's obstructions on M1 to M5 cover the whole outline, the keep-out
  included.
- Every timed arc of the sample differs from the layout by more than the
  tolerance, at both corners.

The files, the ports of the netlist and the LEF, the supply pins, the LEF's
size, pin layers, pin shapes and obstruction layers, and the Liberty load,
corner and clock pins pass. Eight sampled ports have no arc in the model
and no path in the layout, because they are constant (``s_axi_bresp``,
``s_axi_rresp``) or unused bits, and they pass. The timed arcs differ as
follows (the model less the layout, in ps, over 34 inputs and 26
outputs, the last row against the layout's earliest arrival):

============================  ===============  ===============  ===============  ===============
Arcs                          flow-20, SS      flow-20, FF      flow-21, SS      flow-21, FF
============================  ===============  ===============  ===============  ===============
Setup                         -47.7 to -29.6   -26.8 to -18.2   -49.2 to -28.0   -27.7 to -16.8
Hold                          -41.5 to -29.5   -23.6 to -17.0   -39.0 to -29.0   -23.7 to -18.2
Clock-to-output               -38.3 to -20.3   -22.8 to -13.8   -38.3 to -18.0   -22.9 to -12.7
Setup and hold, no derates    0.0              0.0              0.0              0.0
Clock-to-output, no derates   +9.6 to +15.8    +4.9 to +7.3     +10.1 to +16.5   +5.2 to +7.6
Clock-to-output, earliest     +65.3 to +329.4  +34.4 to +175.2  +61.2 to +348.2  +32.7 to +185.4
============================  ===============  ===============  ===============  ===============

Until the hand-off stage writes models that pass, the chip must take the
following into account when it uses them:

- ``write_timing_model`` sets the constraints' timing derates aside, so the
  models carry no OCV. A derate that the chip applies to the model's cell
  delays reaches its clock-to-output arcs but not its setup and hold arcs,
  which are then optimistic by up to 49.2 ps at SS and 27.7 ps at FF.
- The clock-to-output arcs count the 10 fF load of the constraints twice,
  once in the arrival at the port and again in the table over the load,
  so they are pessimistic by the delay of that load (16.3 ps at SS on
  ``coef_data[0]`` of flow-20).
- A clock-to-output arc has one value, the latest arrival. The earliest
  arrival at the same output is up to 348 ps lower at SS and 185 ps lower
  at FF, so a hold check in the chip on a path from a block output is
  optimistic by that much.
- ``VDD`` and ``VSS`` must be left out of the model's signal pins, since the
  netlist has no such ports.
- The abstract blocks M1 to M5 over the keep-out, so a chip router cannot
  reach the process monitor through the block's north or east edge, as the
  first paragraph of these notes requires.

Supply
------

The block's supply pins are its M7 straps of ``VDD`` and ``VSS``, which run
the full height of the block from north to south. The chip feeds every
strap at four points, at the strap positions in the LEF: the south end
(y = 0.272 um), 98.190 um, 196.380 um and the north end (294.298 um). The
two interior points must come from the chip's bump level above M7. Fed at
its ends alone, a strap drops more than twice the limit at mid-height.

The block's limit of 2.5% static IR drop on each rail is measured from
those points, which are the only sources in the block's sign-off. The
chip's own drop up to them adds to it and must be budgeted by the chip.
The block draws 184 mW at 0.7 V in the workload run, 53 mW of it in the 22
macros, about 263 mA in each rail (run ir-1).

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
block's port registers. The chip balances its clock tree to the insertion
delay that the Liberty view gives for each clock port.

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
stores. The luma search must therefore restart its streams at the first
quadrant of a picture after it. A register reset drops an AXI transaction
in flight without a response, and the AXI master must be reset with
``reg_rst_n`` or abandon its outstanding transactions.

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
