flow-13: each clock gate copy drives its registers itself
=========================================================

flow-11 and flow-12 put a copy of a clock gate beside each group of at most
20 registers, and the tree builder then built a subtree under every copy,
so the clock trees carried about 12,000 buffers against flow-9's 5,922.

Change
------

The copies and the gates that they come from are ``ICGx4`` cells, which
drive their group of registers themselves, and the tree builder is given
only the nets of the two clock ports (``-clk_nets``). The gates are then
sinks of the port trees, like the free registers, and a gated register
sits one gate deeper than a free one. The tree stage now stops when any
register, gate or SRAM clock pin is on no net: flow-9's database had one
such gate (``_352664_``, 20 registers of ``u_neighbor.top_entries``),
which the scan simulation of flow-10 found in the final netlist. The
check finds that pin in flow-9's tree database and none in flow-11's.

Run
---

flow-12's repaired database (``build/flow13``) through the three tree
stages and the global route in ``build/flow15``, stage scripts of this
commit, three threads.

::

    cts: 2984 clock gate copies for 506 gates, at most 20 registers within 30 um each
    cts: 18 balance buffers, mean arrival clk 570.0 ps, clk_reg 574.1 ps
    [INFO RSZ-0046] Found 7269 endpoints with hold violations.
        final |       0 |    9650 |            0 |    +1.2% | -92.856 | -25797.875 | g_lane[0].u_lane.g_cross.u_cross.level_high[1][31]$_DFF_P_/SI
    [INFO RSZ-0046] Found 1823 endpoints with hold violations.
        final |       0 |    4479 |            0 |    +0.6% |  10.001 |   0.000 | u_neighbor.ahead_desc[13]$_DFF_P_/D

Register clock arrivals at SS after the tree, placement parasitics, in
50 ps bins: free registers 6,100 at 500 to 550 ps, 3,431 at 550 to 600
and 22 at 600 to 650; gated registers 2,419, 31,366 and 2,991 in the same
bins; no clock pin over 60 ps of slew at SS.

==================================  ===============  ===============
Figure                              flow-12          flow-13
==================================  ===============  ===============
Clock tree buffers                  12,364           1,090
Mean arrival of clk at SS           621.1 ps         570.0 ps
report_clock_skew, clk              236.5 ps         178.5 ps
Setup after the tree stages         -12.2 ps         -10.7 ps
Hold buffers                        19,642           14,129
Hold after the tree stages          +3.4 ps          -6.7 ps
Setup at global route (SS)          -157.8 ps        -142.1 ps
TNS at global route                 -16.2 ns         -13.1 ns
Hold at global route (FF)           -41.9 ps         -17.9 ps
Overflow after the global route     302              193
Cell and macro area                 62,089 um2       59,225 um2
Densest 10 um bin                   92.2%            84.3%
==================================  ===============  ===============

The densest bins now lie at the west edge beside the luma banks (x 0 to
20 um, y 150 to 170 um); the square at x 150 to 190 um, y 200 to 230 um
where flow-8's route left its violations is no longer among them. The
SRAMs' own clock buffers hang from register leaves up to 96.6 um away,
since only the free registers' leaves are candidates now. Not measured:
clock slew and skew with routed wires, and the detailed route.
