flow-7: detailed route to 892 violations, lost at the fill
==========================================================

The pass was to take flow-6's global-route database (``build/flow8``, RTL
of freeze-1) through the detailed route, the ECO stage, the final views,
the GDS and ``make signoff`` (commit 4fe11bf; ``make route``, then
``make signoff FLOW_DIR=build/flow8 SIGNOFF_FLAGS=--record``). Make
compared the content of every stage's inputs with flow-6's and reran only
the route. The detailed route ran at fourteen threads, bounded at
iteration 10, so that it would end with a database inside the session.
It ended with 892 violations, and then the fill stopped the stage
(``DPL-0050``) before the database was written, so that this pass too
leaves no routed database, GDS or sign-off run.

A first start of the route at twelve threads was killed by the kernel
for want of memory in its first iteration (its peak is 33.2 GB, and a
sign-off check and an ECO trial ran beside it); the route was started
again and nothing else large ran beside it.

Detailed route
--------------

The router's count after each iteration (``DRT-0199``) and the
iteration's elapsed time at fourteen threads. The counts equal flow-6's
at twelve threads, iteration for iteration.

=========  ==========  ========
Iteration  Violations  Time
=========  ==========  ========
0          136,715     00:26:16
1          36,944      00:31:55
2          31,715      00:26:50
3          5,569       00:18:43
4          2,568       00:11:35
5          1,810       00:09:25
6          1,487       00:08:11
7          1,321       00:07:26
8          1,206       00:11:07
9          1,006       00:11:47
10         892         00:15:21
=========  ==========  ========

The stage took 2:58:52 with a peak of 33.2 GB. The wires are 2,363,154 um
long with 3,142,936 vias; check_antennas found no violation. What was
left after the last iteration, from the router's own table::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing      25      0     56      0     38      0     10      0      2      0      0
    CutSpcTbl            0      0      0     26      0     24      0      2      0      1      0
    EOL                 19      0     19      0     18      0      3      0      2      0      1
    Metal Spacing       35      0     71      0     48      0     18      0     14      0      1
    Short               62      8     58      0     33      0     10      0      6      2      2
    eolKeepOut         102      0     71      0     75      0     21      0      6      0      3

All but three of the 892 lie in one patch of about 25 um square, at x 150
to 175 um and y 200 to 225 um (the router's report, 10_route_drc.rpt),
south of the above-row SRAMs. In flow-6's global-route database that
square holds 2,800 cells of 474 um2, 76% of its area (57%, 51% and 63% in
squares of the same size to its south, east and west), among them 212
BUFx12, the clock tree's buffer, 788 BUFx2 and 654 scan flops. The
violations lie where the cells are densest; elsewhere the route is
clean.

Of the square's 258 buffers of four, eight and twelve drive strengths,
about 170 are the tree's own (``clkbuf_*``), the upper levels of many
clock gates' branches, which the tree builder puts near the middle of
each branch's registers. A trial that padded all 5,788 tree buffers of
flow-6's tree database by two sites on each side and legalized again
left the square at 473.5 um2 (474.3 before): legalization moves cells too
little to thin the square. The next pass should thin it at global
placement (a partial placement blockage or a lower density over the
square) or in the tree's own placement, and judge the change by the cell
area of that square before routing.

.. image:: flow-7.png
   :alt: flow-7's 892 remaining route violations (red) on the die, with the SRAMs

The picture is drawn by ``scripts/drc_map.py`` from the router's report
and flow-6's placed DEF.

The stage then placed the fill and stopped::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [ERROR DPL-0050] No fillers found for SLVTN.
    Error: route.tcl, 14 DPL-0050

The fill list named only the LVT fillers, and the placer wants a filler of
each implant in the rows (LVT, RVT and SLVT). The list now names all six
fillers; on flow-6's global-route database the fill with it placed
1,166,629 fillers and joined their supplies without an error. The route
stage now also writes the wires (``10_route_wires.odb``) before the fill,
so that a fault after the route no longer costs it.

ECO stage
---------

The ECO stage is off in this pass (``ECO_HOLD_ITERATIONS`` and
``ECO_SETUP_ITERATIONS`` 0) and passes the routed database on. Its first
run, on flow-6's global-route database with the detailed route left out,
showed what it would do: on the global route's parasitics 100 iterations
of hold repair had not ended after 6 minutes (on those parasitics each
change is routed again at once); on placement parasitics, as the stage now repairs, it
added 11,646 hold buffers in about 10 minutes and took hold at FF from
-109.4 to -71.5 ps (global-route parasitics, before and after), with
266,131 unchanged cells locked so that the legalization moved only the
new ones (at most 29.1 um). 23,212 nets changed; their detailed route, at
about two minutes for each 10,000 cells, would not have ended within the
session after the route.

Sign-off
--------

Not run: with no routed database there is no final database or GDS, and
``make signoff`` was not started.

Ahead of the route, some of sign-off's checks ran on flow-6's
global-route database in its place (``-D flow=`` a folder whose
``final.odb`` is ``9_grt.odb``, with ``--only``: not a sign-off run, and
its figures are not the final database's). equiv (176 s), crossings
(191 s), placement (43 s) and macros (301 s) passed every item of their
own; sign-off then asked for their pending rows to go, which stay until a
final database exists. structure named 13 constant outputs and 3 unread
inputs, all bits that the interface fixes or reserves, which the
configuration now allows with reasons. grid found 113,842 supply pins of
late cells on no net; the route stage joins every cell's supplies again
after the fill, which has not yet run on a routed database. The timing checks (slack, clocks, electrical, corners,
parasitics) stop with "extraction found no routed net" on an unrouted
database. gatesim (2,035 s) passed every bench run from four starts on
the synthesized netlist and on the global-route netlist. rtl (2,031 s)
proved the clocks, edges, resets and sets of all 46,136 registers equal
to the RTL, but stayed open: 1,367 registers of the RTL found no partner
in the netlist, whose 457 unpartnered registers carry synthesis names
(for instance the read-address registers that synthesis makes for the
inferred memories), and so 9,638 registers' next states, 304 SRAM inputs
and ``dec_data[15:12]`` were not matched. Those names have to survive
synthesis before the check can close. The run's log is not committed.

Global route trial
------------------

A global route of flow-6's tree database with more of M2 and M3 held back
(adjustments 0.5 and 0.4 in place of 0.25, one thread, three congestion
iterations) ended with a total overflow of 999, against 359 for the
same route at the flow's settings, and took 27:45 against 8:17: the
demand moved to M4 and M6 (253 and 541 of the overflow). It was not
adopted. In both, the largest entries of the congestion report are single
vertical edges with a usage of about 200 against a capacity of 9 to 13,
each on the root net of a clock gate's branch (``clknet_0_*``), scattered
over the core, as in flow-6.
