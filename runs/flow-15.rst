flow-15: the next pass built by make to the global route
========================================================

``make grt FLOW_DIR=build/flow19`` on commit 0421583, four threads, about
one and a half hours beside flow-10's sign-off run: the coefficient queue
RTL, gate copies that drive their registers, SRAM clock buffers beside
gate leaves, hold repair in rounds and wires estimated on M2, all from a
clean build folder. Every stage's inputs match the commits after it, so
``make route FLOW_DIR=build/flow19`` reruns only the detailed route
(checked by running the stage stamps on copies of the build folder's
stamps).

::

    floorplan: die 412.398 x 294.570 um, cells 34110.3 um2, macros 19662.7 um2, utilization 52.1% of the core less the keep-out
    cts: 2983 clock gate copies for 506 gates, at most 20 registers within 30 um each
    cts: 18 balance buffers, mean arrival clk 561.0 ps, clk_reg 574.5 ps
    [INFO RSZ-0046] Found 6169 endpoints with hold violations.
        final |       0 |    7958 |            0 |    +1.0% | -84.212 | -17990.252 | u_regs.write_strobe[2]$_DFF_P_/D
    [INFO RSZ-0046] Found 1608 endpoints with hold violations.
        final |       0 |    3323 |            0 |    +0.4% |  10.002 |   0.000 | g_lane[0].u_lane.ring_cr[255]$_DFF_P_/SI

==================================  ===============  ===============
Figure                              flow-14          flow-15
==================================  ===============  ===============
Setup after the tree stages         -79.3 ps         -79.3 ps
Hold buffers                        14,011           11,281
Hold after the tree stages          +6.5 ps          +7.4 ps
Setup at global route (SS)          -115.6 ps        -137.7 ps
TNS at global route                 -2.9 ns          -3.8 ns
Hold at global route (FF)           -47.5 ps         -23.0 ps
Overflow after the global route     237              193
Cell and macro area                 59,510 um2       59,303 um2
Densest 10 um bin                   not measured     79.0%
==================================  ===============  ===============

The two differ in the SRAM clock buffers (farthest 55.8 um from the pin
against 96.6) and in the run of the placer and repair, which started
from the same RTL. The densest bin lies at the west edge beside the luma
banks. This database is the one to route next.
