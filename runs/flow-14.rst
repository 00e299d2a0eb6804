flow-14: signal wires estimated on M2 before routing
====================================================

Setup read 90 to 150 ps worse with the global route's parasitics than with
placement parasitics after the tree stages (flow-9: -95.7 and -185.9 ps;
flow-12: -12.2 and -157.8 ps), so repair and the tree stages fixed paths
that the route then broke again. The platform's estimate takes an average
of the layers' resistance; the global route puts the short and crowded
nets on M2 and M3.

Change
------

The stages before routing call ``set_wire_rc -signal -layer M2`` after
the platform's RC settings (``read_rc`` in ``flow/common.tcl``), so every
signal wire is estimated with the resistance and capacitance of M2. The
global route and every stage after it keep the layer values.

Run
---

flow-12's placed database (``build/flow13``) through repair, the three
tree stages (with flow-13's gate copies) and the global route in
``build/flow16``, three threads.

==================================  ===============  ===============
Figure                              flow-13          flow-14
==================================  ===============  ===============
Setup after repair, own estimate    -28.8 ps         -47.6 ps
Setup after the tree stages         -10.7 ps         -79.3 ps
Hold buffers                        14,129           14,011
Setup at global route (SS)          -142.1 ps        -115.6 ps
TNS at global route                 -13.1 ns         -2.9 ns
Hold at global route (FF)           -17.9 ps         -47.5 ps
Overflow after the global route     193              237
Cell and macro area                 59,225 um2       59,510 um2
==================================  ===============  ===============

flow-13 took flow-12's repaired database, so its repair figure is
flow-12's. With the M2 estimate the stages before routing read their
own slack 20 to 70 ps worse and repair more (16,481 buffers in the
electrical repair against 14,767), and the global route then reads 26 ps
better in WNS and 10 ns better in TNS. The worst path at the global route
runs from ``u_xform.pass_plane`` to the request addresses. The worst hold
paths at the global route go from lane 0's ring copies to lane 2's
(-45.8 ps), registers whose clocks the global route's wires move apart;
no hold repair runs on the global route's parasitics yet. Not measured:
the detailed route.
