eco-9: flavour swaps after the ECO stage
========================================

The flavour swap stage (``flow/eco_swap.tcl``, ``make eco-swap``, new in
commit b1fd734) on flow-20's ECO database, in a trial folder that holds
flow-20's stages with their stamps, followed by the final stage and a
whole ``make signoff`` of the result at eight jobs.

Why
---

flow-20's ECO repair reached -0.5 ps of setup and +10.0 ps of hold, and its
route of every net gave -76.9 ps and -14.5 ps back. A route of the changed
nets alone did not converge (eco-8). The flavours of an ASAP7 cell (R, L,
SL) share its outline and pin shapes, so a cell can change flavour on a
routed database and every wire stays valid.

Changes
-------

The stage reads the ECO stage's database and the parasitics that its route
extracted. Each setup round takes every path under 5 ps at the slow corner
and changes each cell on it one flavour faster (R to L, L to SL). Each hold
round takes every path under 5 ps of hold and changes each cell one flavour
slower (SL to L, L to R), keeping a swap only if the cell's output still
has 60 ps of setup slack afterwards. Registers, clock gates and macros keep
their masters. The stage then checks that no net, place or instance
changed and that each changed master is the same cell in another flavour
with the same outline, and fails otherwise.

``repair_timing -sequence vt_swap`` stopped the session twice with a
segmentation fault in ``GlobalRouter::addDirtyNet``, called from
``dbInst::swapMaster``, also with ``est::set_parasitics_src placement``;
``replace_cell`` swaps the same masters without it. A first version of the
hold round crashed in ``PathExpanded::expand``, because a slack query
updates the timing and frees the paths that ``find_timing_paths`` returned,
so the rounds now read every path's pins before they query a slack.

Result
------

The stage's own report (slow and fast corners, the ECO route's extraction;
a swapped cell's nets are estimated from placement)::

    swap: max round, 73 endpoints under 5 ps, 534 cells faster
    swap: max round, 8 endpoints under 5 ps, 70 cells faster
    swap: max round, 3 endpoints under 5 ps, 5 cells faster
    swap: max round, 2 endpoints under 5 ps, 0 cells faster
    swap: min round, 238 endpoints under 5 ps, 718 cells slower
    swap: min round, 50 endpoints under 5 ps, 5 cells slower
    swap: 609 swaps for setup, 723 for hold

=========================  ===============  ===============
Figure                     flow-20 (ECO)    eco-9 (swaps)
=========================  ===============  ===============
Setup WNS, slow corner     -76.9 ps         -24.6 ps
Setup TNS                  -882.0 ps        -27.2 ps
Hold WNS, fast corner      -14.5 ps         -10.7 ps
Cells changed              n/a              1,332
Cell area                  59,951 um2       59,951 um2
=========================  ===============  ===============

The two setup endpoints left (``u_xform.request_address[2][6]`` and
``[0][6]``) start at ``u_xform.pass_candidate`` and ``pass_plane``, whose
gated clock arrives 140 ps after the free capture register's; every cell on
them is SL already. The hold misses left are scan shift paths, a register's
``QN`` straight into the next one's ``SI``, with no cell to swap.

Sign-off
--------

``make signoff FLOW_DIR=build/trial/eco9 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` from a worktree of commit b1fd734 ran the final stage,
the project's own checks and the whole ``signoff run``, beside the
look-ahead costing and transform trials and two CI rehearsals. Its timing
agrees with the stage's own report to the tenth of a picosecond at SS:

=========================  ==========================  ==========================
Figure (sign-off)          flow-20 (partial run)       eco-9
=========================  ==========================  ==========================
Setup, SS, ``func``        -76.9 ps, 53 endpoints      -24.6 ps, 2 endpoints
Setup, TT and FF           met                         met (+130.2 ps at TT)
Hold, SS                   -4.2 ps                     +5.8 ps in both modes
Hold, TT                   -9.1 ps                     -2.9 ps in both modes
Hold, FF                   -14.5 ps                    -10.7 ps in both modes
Slew pins, SS / TT / FF    217 / 26 / 27               216 / 27 / 28
Capacitance pins           0                           0
SLVT share                 1.2% (3,070 cells)          1.5% (3,678 cells)
=========================  ==========================  ==========================

The hold misses left are scan shift paths with no cell between a
register's ``QN`` and the next one's ``SI`` (``g_lane[2]`` ring registers,
62 ps of clock skew), and at FF the ``cw_data`` registers into the
coefficient buffers' ``wd_in`` behind their clock gate. The slew misses
are flow-20's: the worst are the scan enable pins of the copies of the
clock gate ``_352946_`` (524 ps against 320), whose net has 25 loads over
66 x 74 um behind one ``BUFx12f`` that the ECO stage's ``repair_design``
inserted; a flavour cannot mend a slew of that size, and a new buffer
needs a route.

The function, logic and layout groups passed as in flow-19: bench,
coverage, mutants, all 22 gate-level runs, equivalence, structure,
crossings, placement, macros, grid, IR drop, power, DRC on the windows
that sign-off draws, LVS by tracing. The size and rtl items stay open,
as in flow-19. The own checks passed: the scan shift simulation through
all 16 chains (3,189 cycles), the four-state simulation, the floorplan
check on the final database with its bad inputs failing, grid share and
SLVT share. No cell moved, so flow-20's layout picture stands for it.

Sign-off's lines for the groups that had reported when this record was
written, 2 h 53 min into the run::

    PASS  bench        15 of 15 items passed, 339 s
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  lvs          7 of 7 items passed, 2220 s
    PASS  gatesim      22 of 22 items passed, 4388 s
    PASS  mutants      2 of 2 items passed, 4919 s
    PASS  drc          3 of 3 items passed, 5653 s
    OPEN  rtl          3 of 6 items passed, 5690 s
    PASS  power        4 of 4 items passed, 5816 s
    PASS  ir           2 of 2 items passed, 7902 s
    OPEN  electrical   6 of 13 items passed, 9220 s
    OPEN  slack        31 of 36 items passed, 9252 s
    PASS  corners      11 of 11 items passed, 9252 s

Its audit of the ``func`` mode's constraints at SS had run for 15 minutes
then, and the clocks, routing, sdc, constrained and exceptions items had
not reported; the run was stopped at the end of the session, so this run
has no verdict line and its figures were not written to
``runs/signoff.csv``.

The stage's consistency checks (connectivity, places and outlines) did
not fail in this run and were not run on a bad input.
