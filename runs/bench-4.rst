bench-4: testbench and mutants on the RTL of repair-7
=====================================================

The run is the CI command (``bash .ci/run``) on a clean clone of commit
0ea3942, with an empty home folder, which holds the RTL of repair-7 (lanes
built for their candidate sets) and the bench case that puts levels next
to a level step. It passed in 17 minutes 43 seconds. Sign-off's own lines:

::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 637 s
    PASS  placement    2 of 2 items passed, 19 s

=================  ===========  ==========
Figure             bench-3      bench-4
=================  ===========  ==========
pair8, longest     585          585
pair16, longest    2,818        2,818
pair32, longest    21,869       21,869
Mutants caught     27 of 30     28 of 30
Control mutants    17 of 20     18 of 20
RTL simulation     74 s         51 s
=================  ===========  ==========

The throughput figures are unchanged, as the lane change leaves out only
logic that the costing plan never selects. The simulation time is that of
a machine running a layout pass beside it.

Four mutants survived: the CTU read retry (``rec_hit``) and the idle SATD
operand, both read in the verification plan, and two new lane sites, an
element of lane 1's Cb window shift register and the ring copy of group 9
in lane 2. The quantizer mutant of bench-3 is not among the survivors.
