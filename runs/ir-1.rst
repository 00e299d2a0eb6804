ir-1: static drop with a feed point at mid-height
=================================================

Sign-off's ``ir`` check on flow-8's routed database dropped 5.65% on VDD
and 4.87% on VSS with the M7 strap ends as the only sources. This run is
``signoff run signoff/blackbuck_cmd.toml --only ir -D flow=build/flow8 -j 1``
with a third source on every strap at mid-height (y = 147.285 um), on the
same database and grid (commit 7b48cf0 with the sources changed). It took
55 minutes beside flow-10's detailed route, most of it in the workload's
activity run.

::

    Total power      : 1.84e-01 W
    Worstcase IR drop: 2.00e-02 V
    Percentage drop  : 2.86 %
    fail drop/VSS: 2.9549 % (at most 2.5), 20.7 mV at u_luma_fetch.g_set[0].g_bank[2].u_sram.u_macro (9.464, 228.192)
    fail drop/VDD: 2.8603 % (at most 2.5), 20 mV at u_luma_fetch.g_set[1].g_bank[2].u_sram.u_macro (9.464, 66.336)

=====================  ============  ============
Sources on each strap  VDD drop      VSS drop
=====================  ============  ============
Ends (flow-8)          5.65%         4.87%
Ends and mid-height    2.86%         2.95%
=====================  ============  ============

The block draws 184 mW in the workload run, where the plan counted 73 mW
(53 mW in the macros and an estimate of 20 mW in the logic), so each rail
carries about 263 mA rather than 104. The worst points are now the luma
banks on the west edge, half-way between two feed points, and standard
cells near x 191 um, y 228 um, where the drop of a cell reaches 18.1 mV
on VDD and 19.7 mV on VSS. Both lie midway between the mid-height feed and
a strap end.

The plan asks for feed points at most 105 um apart. The block is 294.6 um
tall, so one interior point leaves them 147 um apart, and two (98.2 um
apart) meet the plan. Sign-off's sources now carry four points a strap,
and the power grid stage writes them. The four-point figure is in ir-2.
