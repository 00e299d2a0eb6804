views-2: flow-21's hand-off views rewritten and read back
=========================================================

The hand-off stage of commit b194755 wrote flow-21's views again from its
final database. The build folder ``hf26`` held links to ``final.odb``,
``final.gds`` and ``final.v`` of ``flow26`` (flow-21's build folder), and
each view ran as the hand-off rules run it, at three threads, without the
flow stages before it::

    make --eval='adhoc: ; HANDOFF_VIEW=$(VIEW) $(OPENROAD) flow/handoff.tcl' adhoc VIEW=slow FLOW_DIR=build/hf26 THREADS=3

The layout view took 2.7 minutes, each model session 8.5 to 9 minutes and
each constraint view 2 minutes. ``scripts/finish_views.py`` then wrote the
abstract and the four models with the rules' arguments, and
``scripts/check_views.py`` (commit 4c00262) read the views back against the
final database in 8.5 minutes::

    python3 scripts/check_views.py build/hf26/handoff build/hf26/final.odb --work build/hf26/reports/views

Among its lines, and its last two::

    PASS  lef keep-out                 no obstruction on M1 to M5 in the keep-out
    PASS  liberty model constraints    model_func.sdc sets no port driver and no output load
    PASS  liberty slow_early arcs      1600 tables, no arrival later than the model's
    PASS  timing slow luma_data[0]     setup_rising fall to clk: model -264.3, layout -264.3 ps (+0.0, tolerance 2.6; without derates -294.4)
    182 passed, 0 failed
    VIEWS PASS

Changes
-------

``model_func.sdc`` now leaves out the 10 fF output load as well as the port
driver. The underived model's rising arc at ``coef_data[0]`` at SS reads
761.4 ps at 2.88 fF against 777.2 ps in flow-21's first views, which is the
delay of the load that the first views counted twice.

``write_timing_model`` sets the derates aside and gives each output only
its latest arrival, so the model session times every port of the layout
again with the derates and the load (1,104 input checks and 484 output
arcs a corner). The models take the derated setup and hold arcs and the
latest derated arrivals, and the early models the earliest. The models now
hold the block's own variation, and the chip gives the block a derate of
1.0. The two reset inputs' paths end at a ``set_max_delay``, so their four
setup arcs take the corner's largest setup shift, +49.7 ps at SS and
+27.9 ps at FF::

    finish_views: reg_rst_n setup_rising fall to clk_reg has no check in the layout and takes the largest setup shift, +49.7 ps

``VDD`` and ``VSS`` are ``pg_pin`` groups, and each model carries the
voltage maps and the operating conditions of the kit's Liberty at its
corner (``PVT_0P63V_100C``, ``PVT_0P77V_0C``). The abstract's obstructions
on M1 to M5 and the implant layers leave the keep-out (258.066, 184.41 to
412.398, 294.57 um) open, and M6 and M7 stay closed over it.

Before and after
----------------

The present check read flow-21's first views (``flow26/handoff``) in
8.5 minutes as well. They have no early models, so each timed output also
fails for its earliest arrival.

===================================  ====================  ====================
Item                                 First views           views-2
===================================  ====================  ====================
Files                                2 of 11 missing       pass
Liberty ports                        VDD, VSS as signals   pass, four models
LEF keep-out                         M1 to M5 closed       pass
Liberty conditions and supply        fail                  pass
``model_func.sdc``                   holds ``set_load``    pass
Early models against their models    missing               pass
Setup at SS, model less layout       -49.2 to -28.0        0.0
Hold at SS                           -39.0 to -29.0        0.0
Clock-to-output at SS                -38.3 to -18.0        0.0
Setup at FF                          -27.7 to -16.8        0.0
Clock-to-output at FF                -22.9 to -12.7        0.0
Earliest arrival at the outputs      no arc                0.0
Items passed and failed              38 and 136            182 and 0
===================================  ====================  ====================

The arcs agree to 0.0 ps because the stage writes them from the same
STA figures that the check measures, in a separate session. The agreement
therefore confirms the finishing step, the Liberty round trip and the load,
and not an independent derivation. Without the derates the model's arcs
at SS are 28.0 to 49.2 ps lower for setup and 32.8 to 49.5 ps lower for
clock-to-output, and the early arrivals 31.8 to 43.8 ps higher. The latest
and earliest arrivals at a sampled output differ by 83.7 to 385.7 ps at SS
and 45.8 to 207.9 ps at FF.

``make check-views-chip`` read both models of each corner into OpenSTA
with a chip flop on ``coef_valid``, the chip's derates of 5% and none on
the block:

=======  ==================  ==================
Corner   Setup path arrival  Hold path arrival
=======  ==================  ==================
SS       935.4 ps (model)    648.6 ps (early)
FF       543.5 ps (model)    389.1 ps (early)
=======  ==================  ==================

Without the block's exception the SS arrivals read 982.2 and 616.2 ps,
the block's arcs derated a second time.

``make check-views-cases`` passes with the good case and 24 bad cases. Six
of them are new: a ``set_load`` in ``model_func.sdc``, ``VDD`` and ``VSS``
as signal pins, an early arc above the model's, an early model that holds
the latest arrivals, and a recorded layout log with a setup arc 32 ps
above the model's and one with an earliest arrival below the early model's.

Not run or not checked
----------------------

``make handoff`` and ``make check-views`` were not run as rules, because
the build folder holds only the final database, so make would rebuild every
stage. Sign-off was not run on these views. flow-20's views were not
written again. The check compares the arcs at 10 fF only, so the early
model's steps along the load axis, the reset inputs' arcs and the clock
latencies go unchecked. The layout is not read for shapes inside the
keep-out, which the floorplan stage blocks on M1 to M5. The abstract's
outline stays a rectangle that includes the keep-out, so a chip placer
that keeps other cells off a block's outline still needs a placement
exception for the process monitor.
