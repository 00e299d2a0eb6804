cts-1: free register leaves delayed by one buffer
=================================================

The tree stages and the global route of flow-19's design, from flow-19's
repaired database (``build/flow24``: flow-19's stages up to repair with
their stamps and dates), on the trial branch's commit 00de1a6: the tree
stage puts one BUFx4 (LVT) after the driver of every tree leaf that drives
registers alone (``CTS_FREE_LEAF_BUFFERS=1``), before the register tree is
balanced to the core tree. Run by ``make build/flow24/9_grt.odb`` at four
threads beside flow-19's sign-off; only the tree stages and the global
route ran.

Why
---

flow-19's sign-off at SS puts the 9,553 registers of ``clk`` on tree
leaves at a mean clock arrival of 486.2 ps (441.6 to 520.1) and the
36,776 behind clock gates at 522.8 ps (463.6 to 581.7), as
``scripts/clock_arrivals.py`` reads them from its sink list and the final
netlist; after the ECO stage's repair the worst setup paths run from a
gated register to a free one (eco-6: ``ring_loaded[4]`` clocked at 601.7
ps to ``head_pass[0]`` at 442.0 ps, 159.7 ps of skew; eco-3 on flow-16's
database: 151.6 ps). One buffer is about 26 ps at SS. The comment in
``flow/cts.tcl`` gives eco-3's 151.6 ps under eco-6's name; it stays so
until the file next changes, since any change to it rebuilds this run's
tree stage.

Result
------

490 leaves were delayed. Figures of the flow's own stages, flow-19
beside them:

==================================  ======================  ======================
Stage                               flow-19                 cts-1
==================================  ======================  ======================
tree stage, mean arrival clk at SS  561.0 ps                567.8 ps
tree, setup repair: WNS, TNS        -83.8 ps, -1.5 ns       -95.3 ps, -2.6 ns
tree, hold repair: hold buffers     7,957 + 3,323           1,702 + 63
tree, hold repair: WNS, hold, area  -79.3, +7.4, 59,326     -88.4, +4.7, 59,522
global route: WNS, TNS, hold        -119.8, -3.4 ns, -14.6  -107.0, -3.0 ns, -14.3
global route: congestion entries    207                     240
==================================  ======================  ======================

With the global route's parasitics, setup is 12.8 ps better and TNS
0.45 ns better, hold the same; the hold repair needs 1,765 buffers
instead of 11,280, though the area after it is 196 um2 larger. With the
placement estimates of the tree stages, setup reads 11.5 ps worse. The
worst path at the global route is again ``u_xform.pass_plane`` to
``request_address``.

Decided
-------

Taken into main: the global route, the better judge of the two, is
better on setup and equal on hold with a sixth of the hold buffers. The
global-route database of this run is the next pass's start; it has not
been routed.
