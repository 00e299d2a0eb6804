flow-21: main's head from a clean build folder to GDS
====================================================

``make signoff FLOW_DIR=build/flow26 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
in a fresh worktree of commit af4d91a (look-ahead costing without the
first unit of a CTU, the cts-2 tree), with an empty build folder of its
own (``flow26`` stands in the tool lines below). The worktree was moved to
7bbf441 at 10:10, while the tree stage ran: that commit adds the
``handoff`` target and lets the flavour swap stage change registers for
hold (eco-10), and no stage before the swap stage reads anything that it
changed. Started at 09:37. Beside it ran three RTL and testbench branches
(their benches, mutant runs and placement trials at three threads) and
two CI rehearsals.

=====================  ==========  =================  ===========  ==========
Stage                  Ended       Setup SS (ps)      TNS (ns)     Hold (ps)
=====================  ==========  =================  ===========  ==========
synthesis              09:43       n/a                n/a          n/a
placement              09:53       -5,435.5           -10,506      not run
repair                 10:20       -38.0              -0.26        not run
tree                   10:40       -601.6             n/a          n/a
tree, setup repair     11:30       -82.5              -4.5         n/a
tree, hold repair      11:39       -79.2              -3.7         +4.4
global route           11:49       -63.9              -6.0         -39.1
detailed route         13:22       n/a                n/a          n/a
ECO, before repair     13:35       -59.3              -3.4         -51.3
ECO, repaired          13:44       0.0                0.0          +10.0
ECO, routed again      15:13       -20.0              -0.22        -7.9
flavour swaps          15:19       -2.5               n/a          +1.6
=====================  ==========  =================  ===========  ==========

(The placement row is before any repair and the tree row before the
tree's repair; hold is the worse of the two corners. Placement and the
tree stages estimate wires, the global route uses its own parasitics,
and the ECO rows the routed wires' extraction with the kit's rules.)
Placement and repair repeat repair-9 exactly (WNS -38.0 ps, TNS
-0.26 ns), since they ran on the same RTL at the same thread count.

The global route's congestion report holds 216 entries (flow-20: 266,
cts-2's trial: 359). The tree stage's hold repair inserted 9,280 and then
4,768 buffers, against 1,702 and 63 in flow-20 and 710 and 31 in cts-2's
trial on the RTL before look-ahead costing; the first round ended with
RSZ-0064 and the second left its last endpoint on a lane's scan input
(``g_lane[2].u_lane.u_satd.hold[0][241]/SI``). Why the look-ahead RTL
needs twenty times the buffers was not found.

The first detailed route at fourteen threads ended after iteration 8
with no violation (79 min, peak 31.2 GB; markers by iteration 107,289,
23,872, 20,921, 1,194, 148, 37, 17, 17, 0), with no antenna violation and
1,154,509 fill cells. On its extraction setup read -59.3 ps at SS
(``u_model.points`` to ``u_model.sorted``), better than flow-20's -112.8
ps at the same point, and hold -51.3 ps. The ECO stage's repair put a
buffer at 242 outputs, inserted 1,146 buffers on 677 slew nets, 73 for
setup and 166 for hold, and changed 3,839 instances on 7,183 nets; it
read 0.0 ps of setup and +10.0 ps of hold before its route of every net.

The ECO stage's route of every net ran from 13:44 to 15:05 (70 min 22 s
of routing at fourteen threads, peak 30.9 GB) and stopped after its 30
iterations with one marker left, an M2 spacing marker at the above-row
SRAM ``u_neighbor.g_above[3]`` (markers by iteration 110,119, 24,677,
21,016, 1,371, 151, 23, 10, 10, then 1); no antenna violation. On its
extraction, setup at SS reads -20.0 ps (TNS -0.22 ns; worst a clock
gate's output into ``cw_data[96]``) and hold -7.9 ps (a scan shift path
of lane 2's ring); flow-20 read -76.9 ps, -0.88 ns and -14.5 ps at the
same point. 234 lines of the stage's slew and capacitance report remain.

The flavour swap stage (registers allowed to go slower for hold, as in
eco-10) changed 650 cells for setup and 369 for hold, and on its own
extraction reads -2.5 ps of setup at SS and +1.6 ps of hold at FF. The
final stage and the GDS followed (15:21). The make was then stopped as
sign-off began, when the session had to land; the sign-off ran in the
next session on the same build folder.

Sign-off
--------

A checkout of 7bbf441 with ``FLOW_DIR=build/flow26`` rebuilt nothing
(every stage's stamp unchanged) and ran ``make signoff ... SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` from 15:47 to 18:05 (the sign-off run 2 h 17 min).
The project's own checks passed: the scan shift of all 16 chains (3,190
cycles), XPROP, the floorplan check's bad cases and the floorplan check on
the final database. The last line::

    SIGNOFF FAIL blackbuck_cmd (not signed off): 20 passed; failed: routing, drc; open: size, rtl, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim (22 runs), equiv,
structure, crossings, placement, macros, grid, lvs (traced, no short and
no open), power (198.6 mW on the workload at TT), ir, corners,
parasitics, sdc, constrained, exceptions. The misses:

- ``routing`` did not finish: the run's memory guard (a script of the
  session, which kills the largest process outside the flow when less
  than 6 GB are free) took one of sign-off's routing tiles for a trial's
  process, since sign-off starts its tools in process groups of their
  own. Its other five items passed. The guard now spares every process
  outside the trials' folders; the check was not run again on this
  database.
- ``drc``: 9 markers of V1.S.2 (corner-to-corner spacing of two V1 cuts
  with M2 end-caps, 23 nm), a rule that the detailed router does not
  model; the 172,317 markers in the 17 rules that stock blocks break too
  are not judged. A search of the final database for the cells under
  each marker (0.2 um around it) finds an ``ICGx8DC`` clock gate copy
  under every one, the gate cell that the tree stage uses since cts-2,
  and two or three such gates side by side under five of them.
- ``slack``: setup at SS -2.5 ps on one endpoint (``u_xform`` bank to
  ``r2_error``), output setup at SS -10.3 ps (``rec_data[13]``, 2 ports),
  hold at FF -10.1 ps on 8 endpoints (``coef_ready`` to
  ``u_east.coef_read_pointer``), in both modes; met at TT.
- ``clocks``: port skew at SS 60.3 ps against 47.6 (47 of 861 port
  registers, the worst ``u_xform.u_engine.buffer[61][0]``), at TT 49.2 ps
  (17); clock-pin slew at TT 114.4 ps against 60 at 76 of 46,520 pins
  (flow-19: 1,239 pins).
- ``electrical``: slew over at 234 pins at SS, 28 at TT and 26 at FF (the
  worst ``_243026_/B`` at 462 ps, and scan enable pins of the clock gate
  copies), and 14 inputs (``rst_n``, ``reg_rst_n``, ``s_axi_araddr[11:0]``)
  that meet logic with no buffer.
- ``size``, ``rtl`` and ``goals`` as on the pending list: 209,459 logic
  cells; the rtl check on the synthesis renames (17 outputs, 9,378 of
  46,626 next states, 304 of 2,034 macro inputs); pair8 574, pair16 2,751,
  pair32 21,610 on 7bbf441's RTL, which predates the first unit's
  look-ahead.

``--record`` wrote 21 figures to ``runs/signoff.csv``.

.. image:: flow-21.png
   :alt: flow-21's routed and filled layout with placement density
