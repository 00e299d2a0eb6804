flow-12: coefficient stream from a two-entry queue
==================================================

After flow-11's tree stages, 99 of the 111 setup endpoints that missed lay
behind the ``coef_ready`` input. Its internal share of 0.447 ns had to
reach the load multiplexers of the 128-bit coefficient word, the 64 data
and 16 information registers of the port and the capture logic of the
buffer reads. This RTL change after the freeze takes its reason from that
report.

Change
------

``cmd_east`` sends ``coef_data`` and ``coef_info`` from a two-entry
queue, as it already sent ``rec_data``: each half of a coefficient word
enters the queue while it has room, the next word is read from the buffer
while the queue has room, and the port shows the entry at the read slot,
whose select register has a copy for each quarter of the 80 bits.
``coef_ready`` now reaches the read slots, the count and the end-of-unit
logic. The coefficient registers lost their ``ungated`` marks, since
their load no longer waits on the port.

On this RTL, ``signoff run --only lock,design,bench,mutants,coverage
-j 3`` passed every item: bench 15 of 15 (throughput unchanged at 585,
2,818 and 21,869 cycles), coverage 99.97% of lines and 99.79% of
branches, mutants 28 of 30 and 18 of 20 caught, with bench-7's four
survivors and no new one.

Run
---

``make grt FLOW_DIR=build/flow13`` with flow-11's stage scripts (clock
gates copied beside their registers, each copy with its own buffered
subtree, and hold repair in rounds), four threads. Global placement
diverged at 17.2% overflow and returned to its snapshot of iteration 406.

::

    floorplan: die 412.398 x 294.570 um, cells 34110.3 um2, macros 19662.7 um2, utilization 52.1% of the core less the keep-out
    [WARNING GPL-0999] Revert to iter:  406 overflow: 0.172 HPWL: 1523957042
    cts: 2984 clock gate copies for 506 gates, at most 20 registers within 30 um each

==================================  ===============  ===============
Figure                              flow-11          flow-12
==================================  ===============  ===============
Setup after repair (placed)         -31.2 ps         -28.8 ps
Setup after the tree stages         -123.4 ps        -12.2 ps
TNS after the tree stages           -7.0 ns          -0.06 ns
Hold buffers                        18,615           19,642
Hold after the tree stages          +3.8 ps          +3.4 ps
Setup at global route (SS)          -177.3 ps        -157.8 ps
TNS at global route                 -25.7 ns         -16.2 ns
Hold at global route (FF)           -8.3 ps          -41.9 ps
Overflow after the global route     171              302
Clock tree buffers                  11,593           12,364
Cell and macro area                 61,682 um2       62,089 um2
==================================  ===============  ===============

The repair figure of flow-11 is flow-9's (it reused that database). The
port paths are gone from the worst list; at global route the worst paths
run inside ``cmd_xform`` from ``log2w`` and ``half_log2`` to the request
addresses and ``rec_block``, nets that the global route made longer than
the placement estimate (setup 146 ps worse than after the tree stages).
The copied gates doubled the clock tree's buffers against flow-9 (5,922),
because the tree builder gives every copy a subtree of its own. flow-13
addresses that.
