flow-9: clock-gate RTL, fixed outline and leaf-ordered chains, to global route
===============================================================================

The pass takes the RTL with the clock-gate enable change (bench-6) and a
registered ``units_sent`` count through every stage up to the global
route, in a fresh build folder (``build/flow10``, ``make grt``, two
threads beside flow-8's detailed route). Three flow changes go with it:
the floorplan takes the outline frozen at freeze-1 instead of sizing it
from the netlist, global placement stops at 11% overflow, and the scan
restitch keeps the flops of one clock-tree leaf together. Its detailed
route has not run.

Causes and fixes
----------------

flow-7's 889 remaining route violations sat in one square where cells
filled 76% of the area. Counting cells by 10 um bin in flow-6's stages
shows that the square was at 67% after the tree stage and rose to 91 to
94% in the hold repair. Of the 4,120 hold buffers between x 120 and
180 um, y 200 and 240 um, the chains of 1,633 ended on a scan flop's SI
pin, and 2,252 of the 2,513 chain steps there joined flops of different
tree leaves. The restitch ordered flops by arrival band and location
alone, so most steps crossed from one leaf to another and carried the
derates of both branches. It now keeps each leaf's flops together
inside its band. On flow-6's tree database the steps between leaves fall
from 31,904 to 7,201 of 46,402, and hold misses on SI pins at FF before
repair from 5,881 (-91.0 ns total) to 1,151 (-16.1 ns).

Because the outline is now fixed, the power grid and the M7 strap ends
equal those of freeze-1, and the sources in the sign-off configuration
match the stage's ``power_sources.toml`` unchanged. The first placement
of this netlist diverged at 10.3% overflow and fell back to a snapshot at
16.7%. With a stop at 11% it finished at iteration 435.

Results
-------

Slack at SS in ps, hold at FF. The tree stages use placement parasitics,
the last row the global route's. flow-6 is the same flow on the frozen
RTL (flow-6 record).

===========================  ==============  ==============
Stage                        flow-6          flow-9
===========================  ==============  ==============
Cells after synthesis        209,242         209,327
Repair, setup WNS            -115.9          -31.2
Tree stage, setup WNS        -517.0          -268.9
Tree setup repair, WNS       -201.4          -99.8
Hold misses before repair    30,329          15,664
Hold buffers                 15,213          19,685
Hold WNS after repair        -77.1           -95.3
Setup WNS after hold         -199.7          -95.7
Global route, setup WNS      -214.9          -202.0
Global route, hold WNS       -120.0          -108.3
Global route, TNS (ns)       -21.2           -28.6
Global route overflow        293 (261)       102 (101)
Densest 10 um bin            94.3%           79.4%
Bins at 75% or more          15              5
===========================  ==============  ==============

The overflow row leaves out the edges that a single clock net fills
with a usage of about 200 (2 edges and 379 in flow-6, 19 edges and 3,568
in flow-9, on the nets ``clknet_0__189822_``, ``clkbalance_net_215472``
and ``_189567_``); flow-7's route left no violation on flow-6's two such
edges. The edge count is in parentheses.

The worst setup path at the global route runs from
``u_xform.g_word[1].g_lane[3].bank[0]`` to ``u_xform.r2_error[2][9]``,
through a NAND2x1 that drives 36.4 fF at a slew of 410.8 ps, so the
wires of the global route are longer than the placement estimate that
repair worked on. Hold repair stopped at -97.5 ps (its own margin of
10 ps included) on endpoints whose setup has no room left, such as
``g_lane[0].u_lane.cand[0]``.

Ties
----

flow-8's sign-off found 11 ns slews on the two tie cells' nets, so the
global-route stage now gives each constant load a tie of its own before
it routes, and flow-9's global route ran again with it (268 TIELO and 32
TIEHI cells). The second global route came out at setup WNS -185.9 ps,
TNS -41.4 ns and hold WNS -107.6 ps, with an overflow of 182 on 179
edges and 562 on three single clock-net edges; that database
(``build/flow10/9_grt.odb``) is the one for the detailed route.

Not adopted
-----------

The tree built with ``-balance_levels`` on the same repaired database
gave exactly the same arrivals (178 delay buffers, mean 680.5 ps, the
same histogram of register arrivals), so the option stays off. The
register arrivals at SS span 550 to 800 ps, most of them 600 to 750 ps,
with the gated registers about 50 ps after the ungated ones.

Not run
-------

Detailed route, GDS and sign-off for this pass; the scan shift
simulation on this netlist. Electrical repair on global-route parasitics
(``GRT_REPAIR`` stays 0) was tried once on this database: its
incremental route stopped on congestion (GRT-0232) after the repair.

.. image:: flow-9.png
   :alt: Placement density after the global route, flow-9
