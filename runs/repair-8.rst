repair-8: placement and repair with the clock-gate enable change
================================================================

The run is ``make repair`` in a fresh build folder on the RTL of commit
ed1b490 (the clock-gate enable change, bench-6), with the flow of commit
2fb6371, four threads. Timing is at SS with ideal clocks and placement
parasitics, as for the other repair runs, so the gates' early clock,
which the change is for, does not show here; the change was taken out of
main again (bench-6), and this run is its only layout so far.

::

    floorplan: die 412.776 x 294.840 um, cells 34111.7 um2, macros 19662.7 um2, utilization 52.0% of the core less the keep-out
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -519.958 |   -47442.9 |  -129610.0 |    835 | u_xform.rec_block\[1\]$_DFFE_PP_/D
        final |      38 |    2219 |      225 |     19 |    98 |    +0.0% |  -73.511 |    -1931.5 |    -2717.8 |    122 | u_east.units_sent\[31\]$_DFF_P_/D
    tns max -2997.2
    Design area 56810 um^2 47% utilization.

Synthesis gives 209,781 cells and 844 clock gates (flow-6: 209,242 and
854) and 49,993.8 um2 (49,944.3). The outline that the floorplan derives
from that area is 0.378 um wider and 0.270 um taller than the frozen one.
After legalization the worst setup slack is -69.5 ps (flow-6 at the same
stage: -115.9 ps) and TNS -3.0 ns (-4.0 ns). The worst paths now run from
``dec_ready`` into ``u_east.units_sent``, a 32-bit count that the change
took from behind its gate: the port's budget and the count's carry chain
meet the flop's D pin, where before they met the gate's enable. That
count needs another form (loaded from a registered handshake) before the
change goes in.

.. image:: repair-8.png
   :alt: Placement density after repair, repair-8
