ir-3: three grids against the edge-fed IR limit, in OpenROAD's grid analysis
============================================================================

Three grids were measured against the 2.5% limit with the supply fed only
at the north and south ends of every M7 strap, after a calibration on the
grid as routed. Each misses the limit, the widest one included, so the IR
target stays open.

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

The attempts solve VDD alone, one rail a process (``IR_NETS=VDD``), since
the calibration's VSS solve ran out of memory with the VDD solution still
held. A1 keeps M7 and M6 at their track limits, A2 adds M5 straps at half
the pitch, and A3 covers M5 wholly, which leaves it no signal track and is
the analytic bound rather than a buildable grid::

    A1: M7_PITCH=5.632 M7_OFFSET=1.672 M6_PITCH=6.016
    A2: A1 and M5_PITCH=2.688
    A3: A1 and M5_PITCH=2.112

=========================  =====  =====  ======  ==============  ===========  ==========  ========
Run                        M5     M6     M7      VDD, OpenROAD   VDD, scaled  Wall time   Peak RSS
=========================  =====  =====  ======  ==============  ===========  ==========  ========
sign-off ``ir``, flow-23   42.9%  12.6%  22.0%   n/a             40.7 mV      n/a         n/a
A0, the grid as routed     42.9%  12.6%  22.0%   50.2 mV         40.7 mV      19 min 53   8.49 GB
A1                         42.9%  14.9%  25.0%   46.0 mV         37.3 mV      10 min 17   8.31 GB
A2                         85.6%  14.9%  25.0%   31.4 mV         25.5 mV      10 min 35   8.75 GB
A3 (bound)                 100%   14.9%  25.0%   27.3 mV         22.1 mV      8 min 21    9.05 GB
=========================  =====  =====  ======  ==============  ===========  ==========  ========

The shares are counted from the straps as the floorplan check counts
them. "Scaled" is sign-off's 40.7 mV times the attempt's drop over A0's,
which holds for a linear network with the same currents. The limit is
17.5 mV (2.5% of 0.7 V), so A1 reads 5.33%, A2 3.64% and A3 3.16%, and
in OpenROAD's own figures 6.58%, 4.48% and 3.90%. Every worst point is a
clock buffer near (180, 142), near mid-height, where sign-off's are. The
first A3 run stopped with ``Error: out of memory`` under a 14 GB
address-space limit and passed under 20 GB.

The calibration's VSS rail (out of memory) and VSS for the attempts were
not solved. Sign-off read VSS 0.22 percentage points under VDD on the
grid as routed, so VSS is not expected to change the outcome.

The power check stops the script when the power lies more than 2% from
its target; with ``IR_POWER_MW=100`` it stopped as it must
(``ir_attempts: the power is more than 2% from 100 mW``, exit status 1).

Conclusion
----------

No grid within the stack and the track limits meets 2.5% when fed from
the strap ends. The widest, with M7 and M6 at their limits and all of M5
as grid, reads about 3.2% scaled to sign-off and 3.9% in OpenROAD's own
figures, in line with the analytic bound of 2.8% of 0.7 V along the
straps alone (``make ir-estimate``). A2 would already take M5 from the
signal routing, which used 250,000 um of it in flow-23. The drop is set by
the strap length of 294 um between the two feed edges and the current of
the workload (284 mA a rail), so meeting the limit needs either a feed
over the block, which the product does not have, or less current.

Not done
--------

- No attempt was routed, and sign-off's ``ir`` was not run on any of
  them, since none meets the limit in the analysis.
- The calibration factor of 1.23 between OpenROAD's analysis and sign-off
  was not explained. The spread of the current differs (the macros draw
  their Liberty power alone here, and the logic one activity everywhere)
  and the via and strap resistance models may differ as well.
