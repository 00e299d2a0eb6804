flow-11: clock gates copied beside their registers, hold repair in rounds
=========================================================================

flow-9's tree left gated registers 50 to 150 ps behind free ones. A clock
gate's own subtree carries its registers, which can cover much of the
core (835 gates; the half-perimeter of the registers' box exceeds 75 um
for 261 of them and 300 um for 8), so the tree builder gives it up to
three buffer levels after the gate. The registers of one branch
spread by about 33 ps while the branches spread by about 200 ps (flow-5),
which set the hold misses and most of the port-register skew.

Change
------

``flow/gate_split.tcl``, called in the tree stage ahead of the tree
builder, splits the registers of each gate into groups of at most 20
within 30 um (halving each group across the longer side of its box) and
gives every group beyond the first a copy of the gate at its centre, on
the same clock, enable and test enable. The hold stage calls
``repair_timing -hold`` in rounds until the worst slack meets the margin:
one call stopped with 2,744 endpoints within the margin and -85.1 ps, and
a second call mended them.

The run takes flow-9's repaired database (build/flow10, commit 401e7b4)
through the three tree stages and the global route, with the stage
scripts of this commit and four threads.

::

    cts: 2726 clock gate copies for 506 gates, at most 20 registers within 30 um each
    cts: 18 balance buffers, mean arrival clk 614.4 ps, clk_reg 625.5 ps
    [INFO RSZ-0046] Found 11092 endpoints with hold violations.
        final |       0 |   13438 |            0 |    +1.6% | -85.113 | -18814.229 | u_neighbor.g_above[1].u_sram.u_macro/wd_in[25]
    [INFO RSZ-0046] Found 2517 endpoints with hold violations.
        final |       0 |    5177 |            0 |    +0.6% |  10.001 |   0.000 | u_xform.u_engine.buffer[43][6]$_DFF_P_/D

Register clock arrivals at SS after the tree stages, placement parasitics,
counted in 50 ps bins:

==========================  ================  ================
Bin                         flow-9            flow-11
==========================  ================  ================
free, 550 to 600 ps         0                 8,917
free, 600 to 650 ps         8,499             859
free, 650 to 700 ps         1,277             0
gated, 550 to 600 ps        2                 4,541
gated, 600 to 650 ps        4,507             31,601
gated, 650 to 700 ps        19,767            330
gated, 700 to 800 ps        12,176            0
==========================  ================  ================

Results
-------

==================================  ===============  ===============
Figure                              flow-9           flow-11
==================================  ===============  ===============
Mean arrival of clk at SS           680.5 ps         614.4 ps
report_clock_skew, clk              335.8 ps         239.1 ps
Hold misses before repair (FF)      15,664           11,092
Hold buffers                        19,685           18,615
Hold after the tree stages          -95.3 ps         +3.8 ps
Setup after the tree stages         -95.7 ps         -123.4 ps
Setup at global route (SS)          -185.9 ps        -177.3 ps
TNS at global route                 -41.4 ns         -25.7 ns
Hold at global route (FF)           -107.6 ps        -8.3 ps
Overflow after the global route     182 + 562        171
Cell and macro area                 59,650 um2       61,682 um2
==================================  ===============  ===============

flow-9's overflow adds 562 on three edges that single clock nets fill;
flow-11 has none of those. Of the 111 setup endpoints that miss after the
tree stages, 99 lie behind the ``coef_ready`` input (its 0.447 ns internal
share reaches the 128-bit coefficient word and the output registers
through the load multiplexers), which the next pass addresses in the RTL.
The densest bins of the placement stay where flow-9 put them, near x 150
to 190 um and y 200 to 230 um (the picture beside this record, the global
route's database with placement density).

Not measured: clock-pin slew with routed wires (with placement parasitics
no clock pin exceeds 60 ps at SS, in flow-9 or here, while flow-8's routed
database had 605 over it at TT), and the detailed route.
