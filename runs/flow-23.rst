flow-23: the edge-fed grid from a clean build folder, with its sign-off
=======================================================================

``make route FLOW_DIR=build/flow23`` and then ``make signoff
FLOW_DIR=build/flow23 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from an
empty build folder on a new machine: main's RTL of cff3cc7, the grid as
before, sign-off's sources at the two ends of every M7 strap only (commit
31eaa20), and the ECO stage off (``ECO_REPAIR = 0``, commit bbf8a8b), so
that the sign-off could start within the session. The workload run now
covers every unit shape (bench-15). Started at 04:25.

=====================  ======  ===============  ==========  ==========
Stage                  Ended   Setup SS (ps)    TNS (ns)    Hold (ps)
=====================  ======  ===============  ==========  ==========
synthesis              04:28   n/a              n/a         n/a
placement              04:38   n/a              n/a         not run
repair                 04:45   -12.4            -0.054      not run
tree, setup repair     05:08   -6.0             -0.047      not run
tree, hold repair      05:15   -10.3            -0.025      +2.6
global route           05:21   -107.0           -13.39      -33.2
detailed route         06:33   n/a              n/a         n/a
ECO and closing ECO    06:48   -116.8           -16.4       -45.0
flavour swaps          07:01   -57.8            n/a         -29.2
=====================  ======  ===============  ==========  ==========

The stages to the global route repeat flow-22 exactly (same RTL, same
thread counts), 691 congestion entries included. The detailed route at
fourteen threads ended with no violation after 62.6 minutes (peak
31.4 GB). The ECO stages passed the routed database on with their
extraction; the rows from there read that extraction at SS. The flavour
swap stage changed 1,974 cells for setup and 1,141 for hold; its own last
``report_worst_slack`` printed -1,128.1 ps after the hold round, while its
path reports and a fresh session on its database read -57.8 ps, so the
line is an artefact of the incremental update and the figure in the table
is the fresh one. The GDS was written at 07:02; the layout picture is
``flow-23.png``. ``make handoff check-views`` on the final database passed
182 items (VIEWS PASS).

Sign-off
--------

The sign-off run began at 07:03 and ended at 10:34, the routing check
last (3 h 29 min on its own). Verdict::

    SIGNOFF OPEN blackbuck_cmd (not signed off): 20 passed; open: size, rtl, ir, drc, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ========  ==========================================================
Check          Verdict   Figure
=============  ========  ==========================================================
lock, design   PASS
bench          PASS      11 runs, the workload over every shape
coverage       PASS      lines 99.85%, branches 99.48%
mutants        PASS      27 of 30, control 17 of 20
gatesim        PASS      every run on the synthesized and the final netlist
equiv          PASS
structure      PASS
placement      PASS      251,237 cells
lvs            PASS      7 of 7 items, 0 opens of 253,315 nets
crossings      PASS
parasitics     PASS
corners        PASS
grid           PASS
power          PASS      198.6 mW at TT (macros 118.4 mW, clock 38.3 mW)
macros         PASS
exceptions     PASS
constrained    PASS
sdc            PASS
routing        PASS      0 rule violations, opens or shorts of 253,313 nets
size           open      215,327 logic cells against 150,000
rtl            open      17 outputs, 9,943 of 47,145 next states, 306 macro inputs
drc            open      5 markers of V1.S.2 in 252 of 1,260 windows
electrical     open      3,141 slew pins at SS, 188 at TT, 53 at FF; 2 to 3 cap pins;
                         179 ports with no buffer
slack          open      setup -57.8 ps at SS (99 endpoints), hold -29.2 / -23.6 / -18.4 ps
clocks         open      port skew 70.6 ps at SS (192 of 861), 49.3 ps at TT (7);
                         clock-pin slew 86.6 ps at TT on 33 pins
ir             open      5.81% on VDD, 5.59% on VSS from the strap ends
goals          open      3 of 8; the five throughput classes miss
=============  ========  ==========================================================

``--record`` wrote the run's figures to ``runs/signoff.csv``. The VSS log
of ``ir``::

    Total power      : 1.99e-01 W
    Worstcase IR drop: 3.91e-02 V
    Percentage drop  : 5.59 %

so fed from the strap ends VSS drops 39.1 mV (5.59%) and VDD 40.7 mV
(5.81%) against 2.5%, the worst at clock buffers near mid-height, close to
the flow's estimate (41.6 mV, ``make ir-estimate``) and to flow-8's 4.87%
at 184 mW. The power figure counts each macro at its Liberty power
(65.4 mW for the 22) and adds the specification's 2.0 or 3.5 mW per macro
on top, where the requirements give those figures alone for the IR drop.

With the ECO stage's repair off, hold misses on the register read-back
paths (``u_east.units_sent`` to ``s_axi_rdata``), the scan enables of
clock gate copies keep their slow slew (627 ps against 320) and the ports
have no buffers, which flow-21's ECO stage had mended. The project's own
checks in the same make passed: the scan shift through all 16 chains
(3,246 cycles), XPROP, the floorplan check's bad cases and the floorplan
check on the final database, the grid share (M7 22.0%, M6 12.6%) and the
SLVT share (1.0%).

.. image:: flow-23.png
   :alt: flow-23's routed and filled layout with placement density
