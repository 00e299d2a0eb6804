views-1: read-back of flow-20's and flow-21's hand-off views
=============================================================

``scripts/check_views.py`` of commit 368f64a ran directly on two view
sets, each with its final database: flow-20's views (handoff-1) and
flow-21's views, which ``make handoff`` wrote after flow-21's GDS::

    python3 scripts/check_views.py flow26/handoff flow26/final.odb
    python3 scripts/check_views.py flow25/handoff flow25/final.odb

(``flow25`` and ``flow26`` are the build folders of flow-20 and flow-21.)
Each run took about 9 minutes: 7 s to read the database's terminals, then
one OpenROAD session a corner at three threads, 4 to 4.5 minutes each. A
trial session with the same reads peaked at 4.7 GB. Both runs end with::

    FAIL  ports slow.lib               extra VDD, VSS (VDD, VSS as signal pins)
    FAIL  lef keep-out                 obstructions on M1, M2, M3, M4, M5 cover the keep-out (154.332 x 110.160 um), which the chip must reach on M1 to M5
    FAIL  liberty slow conditions      no operating_conditions group and no default_operating_conditions; the kit's cells name PVT_0P63V_100C
    FAIL  timing slow luma_data[0]     setup_rising fall to clk: model -297.3, layout -262.7 ps (-34.5, tolerance 2.6; without derates -297.3)
    FAIL  timing slow coef_data[0]     rising_edge fall to clk: model 822.6, layout 849.1 ps (-26.5, tolerance 8.5; without derates 808.7)
    37 passed, 125 failed
    VIEWS FAIL

These are flow-20's lines, and flow-21 fails the same items. Every arc is listed
in the run's ``timing_slow.txt`` and ``timing_fast.txt``.

=====================================  ================  ================
Item                                   flow-20           flow-21
=====================================  ================  ================
Files, netlist and LEF ports, supply   pass              pass
LEF size, pin layers and shapes        pass              pass
LEF obstruction layers (no M8, M9)     pass              pass
LEF keep-out                           fail              fail
Liberty ports                          fail              fail
Liberty load, corner, clock pins       pass              pass
Liberty operating conditions           fail              fail
Sampled ports timed, SS and FF         60, all fail      60, all fail
Sampled ports untimed in both          8, pass           8, pass
Setup at SS, model less layout         -47.7 to -29.6    -49.2 to -28.0
Clock-to-output at SS, the same        -38.3 to -20.3    -38.3 to -18.0
=====================================  ================  ================

The setup and hold arcs of the models equal the layout's to 0.0 ps once
the derates are removed from the session, at both corners and on both
sets. ``write_timing_model`` sets the constraints' derates aside while it
builds the model, so the models carry none of the 5% OCV or the SRAMs'
10%. The difference is the whole derate of the data path and of the
capture clock's latency, about 34 ps on a west input at SS.

The clock-to-output arcs stay 9.6 to 16.5 ps above the layout at SS and
4.9 to 7.6 ps at FF without the derates. A session of its own on flow-20,
with ``model_func.sdc``'s load set to 0 fF, put the rising arrival at
``coef_data[0]`` at 789.7 ps against 806.1 ps with 10 fF. The model's
table reads 810.5 ps at 2.88 fF and 805.6 ps at 0 fF along its first
step, so it lies 15.4 ps above the layout at 10 fF and 15.9 ps at 0 fF.
The model's arrival at the port therefore already holds the constraints'
10 fF, and its table adds the load again. A ``set_load`` given after the
constraints were read did not move the arrivals in that session, which is
why the zero load was read from a copy of the constraints.

The Liberty cells list ``VDD`` and ``VSS`` as signal inputs, with no
``pg_pin`` groups, and name no operating conditions. ``write_abstract_lef
-bloat_occupied_layers`` draws one obstruction over the outline on every
layer that the block uses, so the keep-out is closed on M1 to M5.

None of these is mended here, since the hand-off stage is outside this
change. The stage can leave the load out of ``model_func.sdc`` as it
leaves out the port driver, and can give the models ``pg_pin`` groups,
the kit's operating conditions and an abstract with the keep-out cut out
of the obstructions. ``write_timing_model`` has no way to keep the
derates, so the integration notes give the chip the figures.

Not run or not checked: ``make check-views`` on these two sets, because
both build folders are older than this checkout (flow-21's synthesis stamp
differs in ``rtl/cmd_neighbor.sv``, ``rtl/cmd_ctrl.sv`` and the platform
manifest, and flow-20 has no flavour swap stage), so make would rebuild
their stages. The timing group does not run on the synthetic cases of
``make check-views-cases``, which need no routed database. The GDS is
checked only for its header record, the SPEF and the constraints only
for being there and not empty, and the models' clock tree latencies are
not compared. The sample holds 68 of the 539 signal ports.
