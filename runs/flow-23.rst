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

The sign-off run began at 07:03. The checks that had reported when the
session had to land (09:40):

=============  ========  ==========================================================
Check          Verdict   Figure
=============  ========  ==========================================================
lock, design   PASS
bench          PASS      15 of 15 items, the workload over every shape
coverage       PASS
mutants        PASS
gatesim        PASS      22 of 22 runs
equiv          PASS
structure      PASS
placement      PASS
lvs            PASS      7 of 7 items
crossings      PASS
parasitics     PASS
corners        PASS
grid           PASS
power          PASS      199 mW at TT (instances 145.6 mW, macros 65.4 mW by Liberty)
macros         PASS
size           open      215,330 logic cells against 150,000
rtl            open      17 outputs, 9,943 of 47,145 next states, 306 macro inputs
drc            open      5 markers of V1.S.2 in 252 of 1,260 windows
electrical     open      3,141 slew pins at SS, 188 at TT, 53 at FF; 2 to 3 cap pins
slack          open      setup -57.8 ps at SS (99 endpoints), hold -29.2 / -23.6 / -18.4 ps
ir             open      5.81% on VDD, 5.59% on VSS from the strap ends
=============  ========  ==========================================================

``ir`` read both rails (9,415 s into the run); the VSS log::

    Total power      : 1.99e-01 W
    Worstcase IR drop: 3.91e-02 V
    Percentage drop  : 5.59 %

so fed from the strap ends VSS drops 39.1 mV (5.59%) and VDD 40.7 mV
(5.81%) against 2.5%, the worst at clock buffers near mid-height, close to
the flow's estimate (41.6 mV, ``make ir-estimate``) and to flow-8's 4.87%
at 184 mW. ``routing``, ``clocks``, ``sdc``, ``constrained``,
``exceptions`` and ``goals`` had not reported, so
the run gave no verdict and ``--record`` wrote no figures; the run died with
the session. The project's own checks in the same make passed: the scan
shift through all 16 chains, XPROP, the floorplan check's bad cases and
the floorplan check on the final database.

The power figure counts each macro at its Liberty power (65.4 mW for the
22) and adds the specification's 2.0 or 3.5 mW per macro on top, where
the requirements give those figures alone for the IR drop.

.. image:: flow-23.png
   :alt: flow-23's routed and filled layout with placement density
