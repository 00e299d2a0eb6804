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
