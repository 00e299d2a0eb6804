Runs
====

One row for each run that decided something. Slack figures are at the SS
corner in the ``func`` mode with placement parasitics, 30 ps uncertainty
and 5% derates, ideal clocks unless the stage says otherwise; the SRAM
timing rests on a typical-only view with a 10% derate, so every figure
that depends on it is an estimate.

==========  =======  ================================  ========  ========  =========  ========  =======  ==========
Run         Commit   Stage reached                     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)
==========  =======  ================================  ========  ========  =========  ========  =======  ==========
bench-1     959cae1  testbench, 11 runs, mutants       n/a       n/a       n/a        n/a       n/a      n/a
place-1     31d1d63  placed, no timing repair          -1.517    -807.3    -0.005     not run   not run  49,760
repair-1    f835fee  placed and repaired               -0.301    -928.1    not run    0         not run  50,765
repair-2    0349200  placed and repaired               -0.207    -187.5    not run    not run   not run  57,282
flow-1      0349200  clock trees, hold repair          -0.336    -301.8    -0.195     stopped   not run  61,902
repair-3    dcc47c7  placed and repaired               -0.362    -68.8     not run    not run   not run  59,318
repair-4    5bd8f71  placed and repaired               -0.043    -2.5      not run    not run   not run  59,360
bench-2     cfd0fe5  testbench, mutants, coverage      n/a       n/a       n/a        n/a       n/a      n/a
repair-5    5e08e53  placed and repaired               -0.231    -74.1     not run    not run   not run  60,820
flow-2      2eb6609  clock trees, hold, global route   -0.365    -160.9    -0.189     10,787    not run  65,640
repair-6    df4a724  placed and repaired               -0.012    -0.044    not run    not run   not run  60,619
bench-3     b937694  testbench, mutants                n/a       n/a       n/a        n/a       n/a      n/a
flow-3      df4a724  clock trees, hold, global route   -0.245    -51.5     -0.174     27,460    not run  64,954
repair-7    c584ccc  placed and repaired               -0.032    -0.349    not run    not run   not run  56,782
flow-4      e050092  clock trees with setup repair     -0.088    -2.2      -0.168     not run   not run  60,916
bench-4     0ea3942  testbench, mutants                n/a       n/a       n/a        n/a       n/a      n/a
flow-5      0ea3942  tree stages, GRT; DR stopped      -0.093    -3.6      -0.102     1,488     stopped  60,780
bench-5     566b132  testbench, mutants, coverage      n/a       n/a       n/a        n/a       n/a      n/a
flow-6      ec3bdbc  tree stages, GRT, DR unfinished   -0.200    -4.4      -0.077     672       1,206    60,787
freeze-1    57dd776  RTL freeze                        n/a       n/a       n/a        n/a       n/a      n/a
flow-7      4fe11bf  DR to 892 violations, no DB       n/a       n/a       n/a        672       892      60,787
bench-6     ed1b490  testbench, mutants, coverage      n/a       n/a       n/a        n/a       n/a      n/a
repair-8    ed1b490  placed and repaired               -0.070    -3.0      not run    not run   not run  56,810
flow-8      91c05dd  DR, GDS, every sign-off check     -0.214    -21.5     -0.109     672       892      60,787
flow-9      401e7b4  tree stages, GRT, no DR           -0.186    -41.4     -0.108     182       not run  59,650
bench-7     fd5b9d5  CI: testbench, mutants, coverage  n/a       n/a       n/a        n/a       n/a      n/a
synth-1     34344d9  synthesis, rtl check and gatesim  n/a       n/a       n/a        n/a       n/a      n/a
ir-1        7b48cf0  sign-off ir, mid-height feeds     n/a       n/a       n/a        n/a       n/a      n/a
ir-2        4483b8d  sign-off ir, four feed points     n/a       n/a       n/a        n/a       n/a      n/a
flow-10     4483b8d  DR, GDS, every sign-off check     -0.229    -48.4     -0.083     182       1,239    59,650
flow-11     9cf6052  gate copies, tree stages, GRT     -0.177    -25.7     -0.008     171       not run  61,682
flow-12     9cf6052  coef queue RTL, synthesis to GRT  -0.158    -16.2     -0.042     302       not run  62,089
flow-13     fdef927  gates drive registers, GRT        -0.142    -13.1     -0.018     193       not run  59,225
flow-14     be6b9a1  wires estimated on M2, GRT        -0.116    -2.9      -0.048     237       not run  59,510
flow-15     0421583  make from synthesis to GRT        -0.138    -3.8      -0.023     193       not run  59,303
eco-1       a622faa  ECO repair on flow-10, no route   -0.152    -35.2     +0.010     n/a       n/a      60,864
flow-16     e6e59c3  DR, GDS, every sign-off check     -0.119    -4.6      -0.044     193       0        59,303
flow-17     abdf710  ECO repair; its route stopped     -0.054    -1.8      +0.010     n/a       not run  59,711
flow-18     ca9c7b4  ECO route of every net            -0.059    -2.1      -0.001     n/a       44       59,711
flow-19     d5e0683  clean checkout to sign-off        -0.098    -4.7      -0.043     207       0        59,339
eco-2       67ba0cd  ECO setup repair; GRT-0703        -0.054    -1.8      not run    n/a       n/a      59,711
eco-3       2737457  ECO repair, no incremental GRT    -0.040    -0.1      +0.010     n/a       n/a      59,712
eco-4       2737457  ECO repair, output buffers, GRT   -0.040    -0.1      +0.010     955       n/a      59,737
eco-5       2737457  ECO repair, wires off before GRT  -0.040    -0.1      +0.010     240       n/a      59,737
eco-6       e3656ed  ECO repair by make on flow-19     -0.044    -0.1      +0.010     168       n/a      59,701
cts-1       00de1a6  free leaves delayed, tree to GRT  -0.107    -3.0      -0.014     240       not run  59,535
cts-2       08d928b  ICGx8DC gates, tree to GRT        -0.111    -3.4      -0.014     359       not run  61,097
flow-20     348d470  clean checkout, ECO on, to GDS    -0.077    -0.9      -0.015     266       0        59,951
repair-9    09d4cc6  look-ahead costing, repaired      -0.038    -0.265    not run    not run   not run  57,141
bench-8     355d224  testbench, mutants, coverage      n/a       n/a       n/a        n/a       n/a      n/a
repair-10   355d224  rank and mask registered          -0.172    -8.93     not run    not run   not run  57,280
xform-1     dafb212  placed, repaired; bench groups    -0.220    -38.4     not run    not run   not run  59,908
eco-8       348d470  ECO, changed nets only; stopped   -0.001    -0.0      +0.010     n/a       28,386   59,951
bench-9     ec24d3f  testbench, mutants, coverage      n/a       n/a       n/a        n/a       n/a      n/a
eco-9       b1fd734  flavour swaps, whole sign-off     -0.025    -0.03     -0.011     n/a       0        59,951
eco-10      d8bedca  flavour swaps with registers      -0.025    n/a       -0.002     n/a       n/a      59,951
repair-11   5af0fad  CTU's first unit ahead, repaired  -0.035    -0.303    not run    not run   not run  57,154
bench-10    caaedb6  testbench, mutants, coverage      n/a       n/a       n/a        n/a       n/a      n/a
bench-11    0a96d0a  testbench, mutants, coverage      n/a       n/a       n/a        n/a       n/a      n/a
bench-12    ed5af8f  testbench, mutants, coverage      n/a       n/a       n/a        n/a       n/a      n/a
xform-2     8cabaaa  placed, repaired; bench groups    -0.176    -2.35     not run    not run   not run  n/a
flow-21     af4d91a  GDS, whole sign-off               -0.010    -0.020    -0.010     216       9        61,428
xform-3     0738aef  placed, repaired; bench groups    -0.132    -0.60     not run    not run   not run  57,773
desc-1      7c8c807  placed, repaired; bench groups    -0.007    -0.022    not run    not run   not run  58,016
handoff-2   7bbf441  hand-off views of flow-21         n/a       n/a       n/a        n/a       n/a      n/a
views-1     368f64a  hand-off views read back, FAIL    n/a       n/a       n/a        n/a       n/a      n/a
views-2     b194755  hand-off views rewritten, PASS    n/a       n/a       n/a        n/a       n/a      n/a
synth-2     f6563c8  synthesis trials, rtl check       n/a       n/a       n/a        n/a       n/a      n/a
repair-12   cff3cc7  merged branches, repaired         -0.012    -0.054    not run    not run   not run  57,938
bench-14    cff3cc7  testbench, mutants, coverage      n/a       n/a       n/a        n/a       n/a      n/a
eco-11      16d7155  closing ECO on flow-21            -0.003    n/a       +0.010     n/a       stopped  n/a
flow-22     cff3cc7  tree stages, global route         -0.107    -13.39    -0.033     691       not run  61,931
bench-15    fe9a42f  testbench, every unit shape       n/a       n/a       n/a        n/a       n/a      n/a
capacity-1  2e88763  east buffer capacity, 9 runs      n/a       n/a       n/a        n/a       n/a      n/a
flow-23     bbf8a8b  GDS, edge-fed IR, ECO stage off   -0.058    n/a       -0.029     691       5        61,931
bench-16    e5931f5  workload, shapes near 192/384     n/a       n/a       n/a        n/a       n/a      n/a
ir-3        afbf6bd  OpenROAD grid analysis, 3 grids   n/a       n/a       n/a        n/a       n/a      n/a
flow-24     12c5d79  GDS, ECO repair on flow-23        +0.005    0.0       -0.013     691       8        62,331
==========  =======  ================================  ========  ========  =========  ========  =======  ==========

Area is the placed standard cells and macros. The slack of flow-1 to
flow-5 is with propagated clocks after the tree, their hold at the FF
corner. flow-2 runs on the database of repair-5, flow-3 on repair-6, flow-4
and flow-5 on repair-7's netlist. The overflow of flow-2 is that of a
global route with two congestion iterations after the tree, that of flow-3
of one iteration, that of flow-5 (3,042 after one iteration) and flow-6 of
the global route stage's three iterations. The DRC column of flow-6 is the
detailed router's violation count after its ninth iteration of 20, when
the session ended (136,715 after the first); flow-5's
detailed route stopped in its first iteration on SRAM pins off the routing
grid. freeze-1's commit is that of the frozen RTL. flow-7 routes flow-6's
global-route database (its overflow and area are flow-6's; its timing was
not measured again) and counts 892 violations after iteration 10 of the
detailed route, when the fill stopped the stage before the database was
written. bench-6 and repair-8 run on the first RTL change after the freeze,
which is not in main (bench-6). flow-8 routes flow-6's global-route
database again and runs every sign-off check on it: its slack is
sign-off's with extracted parasitics, setup at SS and hold at FF, and its
DRC column the router's count. flow-9 runs the clock-gate change with a
registered ``units_sent``, the frozen outline and leaf-ordered chains;
its slack is with the global route's parasitics after a tie per constant
load, and its overflow leaves out three edges that single clock nets
fill (flow-9 record). The global route of flow-1 was stopped
unfinished after 70 minutes. repair-1 includes the global route of its
database (no overflow).

ir-1 runs sign-off's ``ir`` check alone on flow-8's database with one
more feed point on every strap, at mid-height (ir-1 record), and ir-2 with
the plan's four.

flow-11 to flow-15 are judged at the global route: slack with the global
route's parasitics, setup at SS and hold at FF. flow-11 and flow-13 start
from the repaired databases of flow-9 and flow-12, flow-14 from the placed
database of flow-12, and flow-15 is a whole build of the next pass.

flow-10 routes flow-9's global-route database and runs sign-off on it,
until the out-of-memory handler killed the run in its routing check; its slack is sign-off's, setup at SS and hold at FF, its
overflow and area flow-9's, and its DRC column the router's count.

eco-1 runs the ECO stage's repair alone on flow-10's routed database
with its extracted parasitics, without legalization or route: its slack
mixes extracted parasitics on unchanged nets with placement estimates on
the nets that the repair changed, setup at SS and hold at both corners.

flow-16 routes flow-15's global-route database and runs every sign-off
check on it, to the end; its slack is sign-off's, setup at SS and hold at
FF, its overflow and area flow-15's, and its DRC column the router's
count.

flow-17 runs the ECO stage on a copy of flow-16's routed database; its
slack is the stage's own after the repair and before the route, on
extracted parasitics for unchanged nets and placement estimates for the
changed ones, setup at SS and hold at both corners. Its route stopped on
pins without an access point (flow-17 record).

flow-18 runs the ECO stage's route session on flow-17's repaired
database, every net routed again on its guide; its slack is the stage's
own on the extraction of its routed result, setup at SS and hold at FF,
and its DRC column the router's count after iteration 10.

eco-2 to eco-5 run the ECO stage's repair session on flow-16's routed
database with setup repair on, eco-6 on flow-19's; their slack is the
stage's own after the repair, on extracted parasitics for unchanged nets
and placement estimates for the changed ones, setup at SS and hold at
both corners, and their overflow column the count of entries in the
congestion report of the stage's global route (eco-2 and eco-3 stop
before it).

cts-1 builds the tree stages and the global route again from flow-19's
repaired database with one buffer after each tree leaf of free registers;
its slack is the global route's, setup at SS and hold at both corners.

cts-2 builds the tree stages and the global route again from flow-20's
repaired database with ICGx8DC clock gates, five gates to a tree cluster
and BUFx8 free-leaf buffers; its slack is the global route's.

flow-20 runs make signoff from a clean checkout of 348d470 with the ECO
stage on, stopped as sign-off began; its slack is sign-off's timing in a
partial run after the ECO stage, setup at SS and hold at FF, its overflow
the count of its global route's congestion entries, its area the ECO
stage's, and its DRC column the ECO stage's route count.

xform-1 places and repairs a trial transform engine that is not in main;
its slack is dafb212's repair. eco-8 runs the ECO stage on a copy of
flow-20's routed database with only the changed nets routed again; its
slack is the repair's before the route, which was stopped with the
marker count given. eco-9 runs the flavour swap stage on flow-20's ECO
database and a whole sign-off of the result; its slack is sign-off's,
setup at SS and hold at FF, and its DRC column is sign-off's. eco-10
runs the swap stage with registers allowed to go slower on eco-9's input;
its slack is the stage's own extraction. flow-21 runs make signoff from an empty
build folder on af4d91a (the worktree moved to 7bbf441 during the tree
stage), and its sign-off on the same build folder; its slack is sign-off's
(setup at SS, output ports included, and hold at FF), its overflow the
global route's congestion entries, its DRC sign-off's judged markers, and
its area the ECO stage's.

flow-19 runs make signoff from a clean checkout of d5e0683 (ECO stage
off); its slack is sign-off's, setup at SS and hold at FF, its overflow
the count of entries in its global route's congestion report, its area
the global route's, and its DRC column the router's count.

repair-9 and repair-10 place and repair the look-ahead costing RTL in
fresh build folders with three threads, and so does repair-11 with the
first unit of a CTU costed ahead. repair-10 adds two registers to
repair-9's RTL, and its placement puts a ``cmd_xform`` register far from
its logic, so the RTL of repair-9 is kept.

desc-1 places and repairs three commits of the merged transform RTL in
fresh build folders with three threads, ece5b91 (-0.130 ns, TNS -11.57
ns), 3f852e3 (-0.156 ns, -3.29 ns) and 7c8c807, whose figures the row
gives.

views-1 reads back flow-20's and flow-21's hand-off views against their
final databases with ``scripts/check_views.py``. Both sets fail the same
items. views-2 writes flow-21's views again with derated models,
early models for hold, ``pg_pin`` groups, the kit's operating conditions
and the keep-out open in the abstract, and the check passes them.

repair-12 places and repairs main after the merge of the transform and
costing branches (065316e: -0.055 ns, TNS -0.115 ns) and after the winner
rule was registered (cff3cc7), whose figures the row gives. bench-14 runs
the five bench groups on cff3cc7. eco-11 runs the closing ECO on flow-21's
database after its flavour swaps; its slack is the repair's on its own
extraction before the route, and its route stopped on pins without an
access point. flow-22 continues
repair-12's build folder through the tree stages and the global route;
its slack is the global route's. bench-15 runs the bench group alone on
fe9a42f, with one workload case for each unit shape. capacity-1 runs
``make capacity`` on 2e88763. bench-16 runs the workload test on variant cases
of four shapes, other seeds, CTUs and quadrant counts, on e5931f5.

ir-3 runs OpenROAD's own grid analysis on flow-23's routed database,
with its grid built again and fed at the M7 strap ends only: the grid as
routed for calibration and three grids with M7 and M6 at their track
limits and M5 at 43%, 86% and 100%. Scaled to sign-off, the widest reads
3.2% on VDD against 2.5%. flow-24 continues flow-23's build folder through the
ECO stage's repair and route of every net; its figures are sign-off's.
