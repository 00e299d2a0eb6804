handoff-1: hand-off views of flow-20's database
===============================================

``make handoff`` wrote the chip's views from the final database of
flow-20 (348d470's build, the last routed database with every stage up
to the views), with four threads, in 20 minutes at a peak of 4.7 GB:

=============================  ==========  ==========================================
View                           Size        Content
=============================  ==========  ==========================================
``blackbuck_cmd.gds``          436 MB      the merged GDS of the ``final`` stage
``blackbuck_cmd.v``            32 MB       the final netlist without taps and fill
``blackbuck_cmd.lef``          100 KB      abstract, 412.398 x 294.57 um, 541 pins,
                                           ``VDD`` and ``VSS`` straps on M7
``blackbuck_cmd.spef``         535 MB      the routed wires, extracted with the kit's
                                           rules (one rule set serves SS and FF)
``blackbuck_cmd_func.sdc``     227 KB      ``func`` with each port budget as a number
                                           against a reference register's clock pin
``blackbuck_cmd_shift.sdc``    222 KB      ``shift`` the same way
``blackbuck_cmd_slow.lib``     431 KB      timing model at SS, 0.63 V, 100 C
``blackbuck_cmd_fast.lib``     430 KB      timing model at FF
=============================  ==========  ==========================================

Each timing model was written in a session with only its corner's
Liberty loaded, and from the ``func`` constraints without the port
driver, because the model would otherwise count the driver's delay into
every arc and the chip's own driver would come on top of it. At SS the
clock-to-output arc of ``coef_data[0]`` reads 810 ps into 2.9 fF, which
holds the clock tree's insertion delay of about 515 ps.

The views were not read back into a chip-level run; the LEF and Liberty
are checked only for being written and non-empty. Two sessions warn
that ``clk_reg`` has no path from ``clk`` (STA-1062): the register clock
is generated outside the block and enters on its own port, as the
integration notes state.
