handoff-2: hand-off views of flow-21's database
===============================================

``make handoff FLOW_DIR=build/flow26`` in the checkout of 7bbf441 that
signed off flow-21 wrote the eight views of handoff-1 from flow-21's
final database, with four threads, from 15:54 to 16:07 (13 minutes),
beside flow-21's sign-off run. Sizes: GDS 430 MB, netlist 32 MB, LEF
100 KB (the same outline and pins as handoff-1), SPEF 528 MB, ``func``
and ``shift`` constraints 235 and 233 KB, Liberty 431 KB (SS) and 430 KB
(FF). At SS the clock-to-output arc of ``coef_data[0]`` reads 777 ps at
2.9 fF (handoff-1: 810 ps).

The views were read back by the project's view check (views-1): it fails
them on the same items as handoff-1's, among them the output load that
the models count twice, the derates that ``write_timing_model`` leaves
out and the single, latest clock-to-output value of each output. Peak
memory was not measured.
