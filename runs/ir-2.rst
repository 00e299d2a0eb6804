ir-2: static drop from the plan's four feed points
==================================================

``signoff run signoff/blackbuck_cmd.toml --only ir -D flow=build/flow8 -j 2``
on commit 4483b8d, whose sources are four points on every M7 strap (both
ends and 98.19 um and 196.38 um from the south edge), on flow-8's routed
database, the last whose final netlist passes the workload run (flow-10's
fails on 20 unclocked registers). It took 37 minutes beside flow-10's
sign-off run.

::

    drop/VSS pass 1.8034 % (at most 2.5), 12.6 mV at u_luma_fetch.g_set[0].g_bank[0].u_sram.u_macro (9.464, 272.256)
    drop/VDD pass 1.7831 % (at most 2.5), 12.5 mV at delaybuf_56_clk (360.396, 151.47)

=====================  ============  ============
Sources on each strap  VDD drop      VSS drop
=====================  ============  ============
Ends (flow-8)          5.65%         4.87%
Ends and mid-height    2.86%         2.95%
Four, 98.2 um apart    1.78%         1.80%
=====================  ============  ============

Both rails meet the 2.5% limit with 0.7 points to spare at 184 mW. The
worst points are a luma bank at the north-west corner and a clock buffer
at mid-height on the east side, each about half-way between two feed
points. The run asked for the pending row of ``ir`` to be removed; it
stays, because flow-10's run, the latest on a routed database, could not
compute a drop.
