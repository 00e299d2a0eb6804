flow-2: clock trees and global route on the repair-5 database
===============================================================

The pass continues the database of repair-5 (RTL of cfd0fe5, floorplan with
the CTU chroma and above-row buffers in three columns at mid-width). The
clock tree stage ran through ``make cts FLOW_DIR=build/flow4`` on commit
2eb6609 (the stage split into tree and hold repair, clock gates clustered
ten at a time within 50 um). Global route then ran from the stage script
and in two trials on the same database. Four threads. Detailed routing was
not started, because global routing showed that the floorplan blocks the
core's main data flow.

Clock trees
-----------

::

    cts: mean arrival clk 697.5 ps, clk_reg 184.6 ps at the slow corner
    cts: 22 balance buffers, mean arrival clk 697.5 ps, clk_reg 706.3 ps
    [INFO CTS-0098] Clock net "clk"          Sinks 900   Path depth 6 - 7
    [INFO CTS-0098] Clock net "clk_regs"     Sinks 9733  Path depth 10 - 10

The mean arrival fell from 739.5 ps (flow-1) to 697.5 ps. Register clock
pins at the slow corner arrive between 544.9 and 809.2 ps. The 9,755
registers on the free branch arrive between 627 and 757 ps (mean 649), and
the 40,242 behind the 894 clock gates between 545 and 809 ps (mean 709).
``report_clock_skew`` gives 354.6 ps, measured to the clock pin of a clock
gate (``u_neighbor.g_ring[1].u_top_gate.u_icg``), not between registers.
Setup WNS at SS after the tree is -355.4 ps.

A trial that put delay buffers in front of the free branch and of each
early clock gate (173 buffers on 130 gates) brought the branch means to
675 to 801 ps, but setup WNS went to -368.7 ps, so it was not adopted.

Hold
----

::

    [INFO RSZ-0046] Found 38578 endpoints with hold violations.
        0 | ... | -152.524 | -548865.500 | core_config[1]$_DFF_P_/D
    final | ... | -124.914 |  -55210.395 | core_config[1]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 45961 hold buffers.
    worst slack max -365.2
    worst slack min -189.2
    Design area 65640 um^2 51% utilization.

Most of the failing endpoints are scan inputs, as in flow-1. The stage now
takes about 15 minutes for the tree and 15 for hold repair.

Global route
------------

FastRoute with two congestion iterations, after the tree and hold repair
(304,565 cells):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2261329       1148019           50.77%             5 /  1 / 1340
    M3             2187189       1192386           54.52%             0 /  4 / 151
    M4             2396062       1076358           44.92%             6 /  1 / 3354
    M5             1638447        624502           38.12%             0 /  5 / 146
    M6             2180078        602801           27.65%             7 /  0 / 5707
    M7             1949248        318358           16.33%             0 /  4 / 89
    Total         12612353       4962424           39.35%            18 / 15 / 10787
    [INFO GRT-0303] Global routing runtime = 00:14:07

The router with ``-use_cugr`` finished in 110 s with 147,358 nets still
over capacity. The overflow is not spread over the core. Binned by 20 um
from the congestion report, 72% of it lies at x = 180 to 200 um and
y = 100 to 240 um, over the first of the three macro columns, and the rest
at the north end of the columns, where routes go round them:

::

    y \ x   140   160   180   200
    240     271   302   397    23
    220     126    87  1232    28
    180       0     0   763    19
    140       0     0  1059    19
    120       0     0  1614     0

Most overflowing cells have a horizontal capacity of 6. The macros block M1
to M4, M5 and M7 run north-south, so only M6 crosses them east-west, and
the three columns covered 175 um of the 302 um core height at mid-width.
The plan placed them there for a design of 8,000 um2 of cells. At 37,500 um2,
the lanes west of the columns and the transform east of them exchange most
of the block's wires across that band.

The stage script's global route on this database reached the same
overflow and then spent over an hour in ``repair_design`` on the routed
parasitics without a report, so it was stopped. Repair after global route
is now behind ``GRT_REPAIR`` and off for the first pass.

Fix
---

The macros moved (commit 4f7ec81): the above-row buffers to the north edge
beside the north-west luma banks, and the CTU chroma buffers into one
south-east group with the coefficient and transpose buffers, which leaves
the middle of the core open. The next pass (flow-3) runs on that
floorplan and the current RTL.
