flow-3: clock trees and global route on the new floorplan
=========================================================

The pass continues repair-6 (``make route FLOW_DIR=build/flow5``, commit
df4a724 up to the repair stage; the clock tree and global route stages as
of commit 2eb6609 and 0214404). Four threads. It was stopped in global
route after 80 minutes, once trials on its databases had found the cause
of the overflow (below); detailed routing was not started.

Clock trees and hold
--------------------

::

    cts: mean arrival clk 714.2 ps, clk_reg 205.1 ps at the slow corner
    cts: 22 balance buffers, mean arrival clk 714.2 ps, clk_reg 719.9 ps
    worst slack max -246.7
    [INFO RSZ-0046] Found 33662 endpoints with hold violations.
        0 | ... | -215.716 | -464509.156 | u_xform.u_engine.s4_group[2]$_DFF_P_/D
    final | ... | -180.669 |  -80071.969 | u_xform.u_engine.s4_group[2]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 35755 hold buffers.
    worst slack max -245.3
    worst slack min -174.0
    tns max -51512.1
    Design area 64954 um^2 51% utilization.

Register clock pins arrive between 527 and 866 ps at the slow corner. The
894 clock gates' branches have mean arrivals from 623 to 819 ps, and the
free registers (10,413) sit on a separate branch of the tree, so paths
between branches see up to about 200 ps of skew and no common clock path
for pessimism removal. The worst setup paths start on one gated branch and
end on the free one (``u_xform.candidate`` to ``beat_final``, launch at
675 ps, capture at 615 ps). The worst hold misses left at the FF corner are
the above-row SRAMs' write data from the lanes (-138 ps), the engine's
``s3b_group`` to ``s4_group`` (-132.6 ps) and the AXI write inputs (-50 ps).

The last flop of chain 1 moved far from ``scan_out[1]`` when the chains were
restitched, and that port net had no repair after it (-272.5 ps in
``func``).

Trials on the tree database
---------------------------

=====================================================  ========  ==========  =======
Step on the database after the tree                    Time      WNS         TNS
=====================================================  ========  ==========  =======
none                                                   n/a       -272.5 ps   -52.6 ns
``repair_design``                                      43 s      -182.0 ps   -40.5 ns
then ``repair_timing -setup``, slow corner alone       1,290 s   -151.6 ps   -2.3 ns
=====================================================  ========  ==========  =======

Both steps now run in the clock tree stages (commits 773c2f5 and e050092),
between the tree and hold repair. On repair-7's database (flow-4) they took setup
after the tree from -282.7 to -89.6 ps (TNS -0.67 ns) in about ten minutes,
and hold repair then left -87.6 ps, TNS -2.2 ns and a hold WNS of -167.6 ps.

Global route
------------

One congestion iteration on this pass's database after the tree:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2258489       1040182           46.06%             9 /  3 / 8104
    M3             2189663       1093615           49.94%             1 /  9 / 6605
    M4             2399005       1018303           42.45%             8 /  4 / 6920
    M5             1640121        576281           35.14%             1 /  4 / 885
    M6             2185517        554923           25.39%             4 /  1 / 2588
    M7             1951376        326544           16.73%             1 /  5 / 2358
    Total         12624171       4609848           36.52%            24 / 26 / 27460

The macro wall of flow-2 is gone, and the overflow is spread over the core.
Half of it is in cells with a vertical capacity of 0 or 1. On the placed
database of repair-7, 4,205 of the 4,281 units of such overflow (98%) lie
in grid cells that overlap an M5 strap. The grid
connects every M5 strap to the M2 rails with a full via stack at each
crossing, and the stacks' M3 and M4 pads block the M3 tracks beneath the
strap along its whole length.

=================================================  =========  ========  =======
Placed database of repair-7, one iteration         M3 tracks  M3        Total
                                                   (derated)  overflow  overflow
=================================================  =========  ========  =======
full via stacks                                    2,029,004  4,364     6,987
full via stacks, routability-driven placement      2,029,004  4,091     6,368
stacks two cuts wide (``-max_columns 2``)          2,925,229  0         1,106
=================================================  =========  ========  =======

Routability-driven placement gained 9%, the narrow stacks 84%, so the grid
now uses two-cut stacks, and a new pass (flow-5)
starts from the grid stage with them. The drop through the narrower stacks
is not estimated by the project's hand estimate, which models the straps
only; sign-off's ``ir`` check on a routed database will judge it.
