cts-2: clock gates and free leaves with the drive for the clock-pin slew
========================================================================

The tree stages and the global route of flow-20's design, from flow-20's
repaired database (flow-20's stages up to repair, copied with their
stamps and dates to a trial folder), with the tree settings of
commit 08d928b: the clock gate and its copies are ``ICGx8DC`` in place of
``ICGx4`` (``GATE_SPLIT_DRIVE``), the tree builder takes at most five gates
to a cluster in place of ten (``CTS_GATE_CLUSTER_SIZE``), and the buffer
after each leaf of free registers is a ``BUFx8`` in place of a ``BUFx4``
(``CTS_FREE_LEAF_BUFFER``, new; it was ``CTS_BALANCE_BUFFER``). Run by
``make .../9_grt.odb`` at four threads beside flow-20's tree stages and
route; only the tree stages and the global route ran. Three tree-stage
trials ran before it, each from the same repaired database with one
setting group changed and only the tree stage run.

Why
---

flow-19's sign-off puts the clock-pin slew at TT at 98.9 ps against 60 on
1,239 of 46,502 pins, the worst behind an ``ICGx4`` copy with 20 registers
over 24 x 29 um. ``make clock-pin-slew`` (``scripts/clock_pin_slew.tcl``,
new: every CLK pin's worst transition at TT with placement parasitics,
clock wires on M5) reads flow-20's tree stage at 82.3 ps, with 1,351 pins
over 60: 1,277 behind ``ICGx4`` gates, 73 behind the free leaves' ``BUFx4``
and one register on a ``clk_reg`` tree net 69 um from its ``BUFx12``
driver. The Liberty tables at TT give ``ICGx4`` 105 ps of output
transition at 46 fF and ``ICGx8DC`` 53 ps, but ``ICGx8DC``'s clock input
is 5.94 fF against 2.19.

Result
------

Clock-pin slew by ``make clock-pin-slew`` on each tree stage's database
(the limit 60 ps; the routed figure is higher: 98.9 ps in flow-19's
sign-off where the same tree read about 82):

=========================================  =========  ===========  =========================
Tree stage                                 Over 60    Worst (ps)   Over 60, by driver
=========================================  =========  ===========  =========================
flow-20 (ICGx4, 10 gates a cluster)        1,351      82.3         1,277 ICG, 73 BUFx4, 1
ICGx8DC alone                              3,843      99.9         3,785 BUFx8 (gate inputs)
ICGx8DC, 5 gates a cluster                 57         81.1         56 BUFx4, 1
ICGx4, groups of 10 registers in 20 um     74         82.3         73 BUFx4, 1
cts-2 (ICGx8DC, 5 a cluster, BUFx8 leaf)   1          81.1         1 (the ``clk_reg`` net)
=========================================  =========  ===========  =========================

ICGx8DC alone moves the slew from the gates' outputs to their inputs,
since ten of its clock inputs load one tree leaf; five to a cluster cure
that. Groups of ten registers in 20 um also cure the gates' outputs, but
with 5,493 copies in place of 2,983 the tree stage's setup read -814.9 ps
against -627.4, and it was not taken further. At a limit of 45 ps, cts-2
has 335 pins over (311 gate inputs behind ``BUFx8``, 23 behind gates,
and the one register), which the routed wires may lift over 60.

The flow's own stage figures, flow-20 beside them:

=====================================  ======================  ======================
Stage                                  flow-20                 cts-2
=====================================  ======================  ======================
tree stage: clock buffers (core tree)  456                     898
tree stage: WNS before repair          -627.4 ps               -653.0 ps
tree, setup repair: WNS, TNS           -95.3 ps, -2.6 ns       -84.8 ps, -1.7 ns
tree, hold repair: hold buffers        1,702 + 63              710 + 31
tree, hold repair: WNS, hold, area     -88.4, +4.7, 59,522     -80.2, +0.5, 61,084
global route: WNS, TNS, hold           -100.4, -3.0 ns, -15.1  -110.5, -3.4 ns, -14.2
global route: congestion entries       266                     359
global route: clock pins over 60 ps    1,351 (82.7 ps)         1 (81.7 ps)
=====================================  ======================  ======================

The tree stages read 8 to 10 ps better with the placement estimates; the
global route reads 10.1 ps worse on setup, 0.4 ns worse on TNS and 0.9 ps
better on hold, on the same worst path (``u_xform.pass_plane`` to
``request_address``), with 93 more congestion entries. The cells take
1,562 um2 (2.6%) more: the larger gates and the doubled gate tree.

Decided
-------

Taken into main: it removes all but one of the clock-pin slew misses that
sign-off fails on, while its setup at the global route is within the 10
ps by which two builds with the same settings differ here (cts-1 read
-107.0 ps, flow-20 -100.4), and the ECO stage repairs setup on the routed wires. Its
cost is the area and the congestion entries above. It has not been
routed; flow-20, which is routed, has the old tree. The one
register left over (``u_neighbor.above_enable`` on ``clk_reg``, 69 um
from its leaf's driver) is open.
