ir-3: OpenROAD's grid analysis of the edge-fed grid
===================================================

The run was meant to measure three grids against the 2.5% limit with the
supply fed only at the north and south ends of every M7 strap, after a
calibration on the grid as routed. Only the calibration's VDD rail was
measured. Its VSS rail ran out of memory, and the three attempts were not
run.

``scripts/ir_attempts.tcl`` (commit cce017f) reads flow-23's final
database, rips up its supply grid and builds it again with the grid
commands of ``flow/pdn.tcl`` under the strap settings of the environment.
It then reads the TT Liberty of cells and macros, the constraints and the
hand-off SPEF, and runs ``analyze_power_grid`` on each rail with a source
file of the strap ends. The calibration (A0) used the settings of
``flow/config.mk``::

    FLOW_DIR=<flow-23 build folder> PLATFORM_DIR=<platform> IR_OUT=build/ir/a0 \
      /usr/bin/time -v prlimit --as=14000000000 \
      openroad -no_init -no_splash -threads 2 -exit scripts/ir_attempts.tcl

Current
-------

``set_power_activity -global -activity 0.1 -clock clk`` gives a
``report_power`` total of 199.69 mW at TT, 0.55% above the 198.6 mW of
flow-23's sign-off, and the grid analysis read the same figure
(``Total power : 2.00e-01 W``). The activity was chosen from one trial
at 0.1, and no other value was tried. The spread differs from sign-off's.
Here the macros draw their Liberty power (65.6 mW), and the logic draws
the rest at one activity everywhere. Sign-off adds 2.0 or 3.5 mW per
macro on top and takes the logic's activity from the workload run.

Two behaviours of the tool turned up on the way, and the script works
around both:

- A global activity set before the first power update gives NaN and inf
  in every group of ``report_power``. The script reports the power at the
  default activity once (579 mW) before it sets the activity.
- With the views read before the grid was built, the analysis took
  471 mW, which is the power at the default activity without parasitics,
  while ``report_power`` read 199.7 mW. The views are now read after the
  build.

Grid and feed points
--------------------

The rebuilt A0 grid has as many special wires on every layer as the
routed one (128 M7, 82 M6 and 153 M5 straps, 60,875 M4-M5 and 5,248
M6-M7 vias), and ``pdngen`` gave the same 164 PDN-0195 and 28 PDN-0110
warnings as flow-23's grid stage. The shapes were counted and not
compared one by one, so the existing signal wires made no visible
difference to what was built. An attempt's new straps may overlap signal
wires. That does not affect the analysis, because each rail's network is
built only from its own special wires and the cells' supply pins.

The track shares, counted from the straps as the floorplan check counts
them, are M5 42.9% of 8,546 tracks, M6 12.6% of 4,569 and M7 22.0% of
6,410. The 128 feed points of each rail are those of the grid stage's
``power_sources.toml`` and of ``signoff/blackbuck_cmd.toml``, compared
point by point. Each one is a square of 0.544 um, the strap width, over
the strap end. The log lists all 256 search squares, each at y 0 to
0.544 um or 294.026 to 294.570 um, and ``Source nodes: 192`` for each
rail. The log does not list the nodes themselves.

Results
-------

=========================  ========================  ===========================  ==========  ========
Run                        VDD                       VSS                          Wall time   Peak RSS
=========================  ========================  ===========================  ==========  ========
sign-off ``ir``, flow-23   40.7 mV, 5.81%            39.1 mV, 5.59%               n/a         n/a
first run, 471 mW          153.7 mV, 21.96%          152.6 mV, 21.80%             21 min 50   7.75 GB
A0, 199.7 mW               50.2 mV, 7.18%            out of memory                19 min 53   8.49 GB
A1, A2, A3                 not run                   not run                      n/a         n/a
=========================  ========================  ===========================  ==========  ========

Percentages are of 0.7 V, as in sign-off. A0's worst VDD terminal is
``clkbuf_leaf_115_clk`` at (179.010, 141.750), a clock buffer near
mid-height, which agrees with sign-off's worst points. The VDD solve ended
720 s into the run. The VSS solve then stopped with
``Error: out of memory.Signal 6 received`` under the 14 GB address-space
limit, with the VDD solution still held in the same process. The first
run solved both rails in one process with a peak of 7.75 GB, and the
reason that A0 needed more was not found. The first run's worst points
were filler cells near (183, 123).

Calibration
-----------

On VDD, OpenROAD's analysis reads 50.2 mV where sign-off read 40.7 mV,
1.23 times as much, at the same place and the same total power. The
difference in the spread of the current is one likely cause, and the
resistance model of the vias and straps is another. Neither was measured
apart from the other. Until the factor is explained, OpenROAD's figures
can only rank grids against each other and cannot be compared directly
with the limit.

Conclusion
----------

The run does not decide the open item. The three attempts (A1 with M7 at
its 25% share at a 5.632 um pitch and a 1.672 um offset, and M6 at its
15% share at 6.016 um,
A2 with M5 at a 2.688 um pitch, and A3 with M5 covered at 2.112 um) were
not measured. The target therefore cannot be listed as missed after three
measured attempts on this evidence alone. The calibration reads higher
than sign-off, so it gives no sign that a grid within the track limits
would do better than the analytic bound of 19.4 mV (2.8%), as
``scripts/ir_estimate.py`` computes it (commit 28840ba).

Not done
--------

- A0 on VSS, and A1 to A3 on either rail. The next run should solve one
  rail per process, which keeps the VDD solution out of the VSS solve.
  A3's M5 vias will raise the node count well above A0's.
- No attempt was routed, and sign-off's ``ir`` was not run on any of
  them.
- The script's check that the power lies within 2% of 198.6 mW was not
  run on a bad input, so it has not yet been seen to fail.
