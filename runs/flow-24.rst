flow-24: flow-23's routed database through the ECO stage's repair
=================================================================

``make handoff check-views FLOW_DIR=build/flow24`` and then ``make
signoff FLOW_DIR=build/flow24 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on
12c5d79, which turns the ECO stage's repair on again (``ECO_REPAIR = 1``).
The build folder is a copy of flow-23's, whose stamps match every input up
to the route, so only the ECO stage and the stages after it ran: main's
RTL of cff3cc7, the grid and its edge-fed sources as in flow-23. Started
at 15:58.

=======================  ======  =============  ==========  ==========
Stage                    Ended   Setup SS (ps)  TNS (ns)    Hold (ps)
=======================  ======  =============  ==========  ==========
first route (flow-23)    n/a     -116.8         -16.4       -45.0
ECO repair, before route 16:12   +0.3           0.0         +10.0
route of every net       17:44   -38.1          -0.456      -23.0
flavour swaps            18:03   +5.0           n/a         -13.0
sign-off                 n/a     +5.0           0.0         +8.2
=======================  ======  =============  ==========  ==========

Every figure is the stage's own extraction at SS. The ECO stage put a
buffer at 242 outputs and 14 inputs, fixed 1,059 slew misses with 1,681
buffers and 199 resized cells, and inserted 880 hold buffers; 3,914
instances were new, moved or resized. Its route of every net took 74
minutes at fourteen threads (peak 31.2 GB) and ended with no violation
after 122,154 markers in the first iteration. The route moved setup back
to -38.1 ps and hold to -23.0 ps. The flavour swap stage changed 586 cells
for setup and 122 for hold, which left 7 hold endpoints within 5 ps of
their target; its last ``report_worst_slack`` printed -674.7 ps for setup
after the hold round, the artefact of the incremental update seen in
flow-23, so the table gives the line after the setup round. The GDS was
written at 18:03 and the layout picture is ``flow-24.png``. ``make
handoff check-views`` on the final database passed 182 items (VIEWS PASS)
at 18:41.

Sign-off
--------

The sign-off run began at 18:04 on the final database and ended at 20:59,
the routing check last (2 h 53 min). Verdict::

    SIGNOFF OPEN blackbuck_cmd (not signed off): 20 passed; open: size, rtl, ir, drc, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ========  ==========================================================
Check          Verdict   Figure
=============  ========  ==========================================================
lock, design   PASS
bench          PASS      15 of 15 items
coverage       PASS
mutants        PASS
gatesim        PASS      22 of 22 items
equiv          PASS
structure      PASS
crossings      PASS
placement      PASS
grid           PASS
power          PASS      198.7 mW at TT
routing        PASS      0 rule violations, opens or shorts of 256,935 nets
parasitics     PASS
corners        PASS
lvs            PASS      7 of 7 items
macros         PASS
sdc            PASS
constrained    PASS
exceptions     PASS
size           open      215,327 logic cells against 150,000
rtl            open      3 of 6 items, as in flow-23
slack          open      setup met (+5.0 ps at SS, +139.3 at TT, +212.6 at FF);
                         hold +8.2 ps at SS, +1.0 ps at TT, -13.0 ps at FF on 4
                         endpoints (scan inputs in the lanes)
electrical     open      slew over at 332 pins at SS, 23 at TT and 23 at FF; no pin
                         over capacitance; every port buffered
drc            open      8 markers of V1.S.2 in 252 of 1,260 windows
ir             open      5.82% on VDD, 5.63% on VSS from the strap ends
clocks         open      port skew 68.6 ps at SS on 2 of 861 port registers, met at
                         TT and FF; clock-pin slew 118.4 ps at TT on 54 pins
goals          open      3 of 8; the five throughput classes miss
=============  ========  ==========================================================

Against flow-23 the ECO stage's repair met setup at every corner, mended
hold but for 4 scan inputs at FF (from -29.2 ps on 22 endpoints), cut the
slew misses at SS from 3,141 to 332 and buffered the 179 ports. The
worst slew pins are now register inputs of the lanes' DC rings
(``ring_cb[618]``, 492 ps against 320 at SS) and, at FF, the scan enables
of clock gate copies. DRC rose from 5 to 8 markers of V1.S.2, and the IR
drop is flow-23's. The port skew misses on 2 port registers
against 192 in flow-23, while the clock-pin slew at TT rose from 33 pins
(86.6 ps) to 54 (118.4 ps).

``--record`` wrote the run's figures to ``runs/signoff.csv``. The project's own checks
in the same make passed: the scan shift through all 16 chains, XPROP, the
floorplan check's bad cases and the floorplan check on the final
database, the grid share and the SLVT share (1,260 of 254,859 cells).

.. image:: flow-24.png
   :alt: flow-24's routed and filled layout with placement density
