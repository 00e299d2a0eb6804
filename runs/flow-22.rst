flow-22: main's RTL after the merged branches, to the global route
===================================================================

repair-12's build folder of cff3cc7 (``flowm2``: synthesis, floorplan,
macros, pins, grid, placement and repair at three threads) continued with
``make grt FLOW_DIR=build/flowm2 THREADS=4`` from a checkout of 12f4ed0,
whose flow before the route is that of cff3cc7, so every earlier stage's
stamp stood and only the tree stages and the global route ran, from
19:28 to 20:04.

=====================  ======  ===============  ==========  ==========
Stage                  Ended   Setup SS (ps)    TNS (ns)    Hold (ps)
=====================  ======  ===============  ==========  ==========
repair (repair-12)     19:17   -12.4            -0.054      not run
tree                   19:45   -656.5           n/a         not run
tree, setup repair     19:50   -6.0             -0.047      not run
tree, hold repair      19:57   -10.3            -0.025      +2.6
global route           20:04   -107.0           -13.39      -33.2
=====================  ======  ===============  ==========  ==========

The tree stage copied 502 clock gates into 3,014 copies and its hold
repair inserted 5,812 buffers in two rounds (3,624 and 2,188; flow-21:
14,048, flow-20: 1,765), from 6,664 endpoints that missed hold after the
tree. The global route left 691 congestion entries (flow-21: 216). Its
worst setup path runs from ``u_xform.engine_ring_log2n[1]``, a scan flop
of the smallest drive whose output carries 30.7 fF at 301 ps of slew,
through an ``INVx1`` at 326 ps into a fan-out of about 90 registers of
the engine's buffer, with its gated launch clock 81 ps after the capture
clock; the ECO stage's repair on the routed wires is where such paths
were mended in flow-21 (-59.3 ps after the first route, 0.0 ps before
the ECO route).

Nothing after the global route ran in this session; the stages are in
the build folder, and a ``make signoff`` on it starts at the route.
