bench-6: testbench, mutants and coverage on the clock-gate enable change
========================================================================

The run is sign-off's CI groups (``signoff run signoff/blackbuck_cmd.toml
--only lock,design,bench,mutants,coverage -j 1``) on the RTL of commit
ed1b490, the first change after the freeze (freeze-1): the head vector's
pass read a cycle early into a register, and the registers that load on
the engine's start, ``coef_ready`` or ``dec_ready`` kept ungated. It ran
on one core at low priority beside flow-7's detailed route, which is why
the bench's runs took 59 s together (about 40 s alone). Sign-off's own
lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 698 s
    PASS  coverage     10 of 10 items passed, 796 s
    PASS  mutants      2 of 2 items passed, 3298 s
    mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    mutants control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)
    coverage lines 99.972 % (at least 90), 3629 of 3630 covered; not rtl/cmd_xform.sv:1042
    coverage branches 99.792 % (at least 90), 1439 of 1442 covered

The throughput figures are unchanged (pair8 585, pair16 2,818, pair32
21,869 cycles, longest interval), as the change moves no cycle. The four
survivors are bench-5's, at the lines that the change moved: ``rec_hit``
at ``cmd_east.sv:416``, lane 1's Cb window shift register
(``cmd_lane_window.sv:27``), lane 2's ring copy of group 9
(``cmd_lane.sv:367``) and the idle SATD operand (``cmd_lane_satd.sv:149``).

While the change was written, a check that compared the new register with
the read it replaces in every cycle ran through all eleven bench runs
(1.44 million cycles) without a mismatch; it is not part of the bench. The
ungated registers differ from the frozen RTL only in synthesis, which the
RTL bench cannot see: in the synthesized netlist all 355 marked flops are
clocked by ``clk`` directly and no gate enable depends on ``coef_ready``
or ``dec_ready``. Gate-level simulation, equivalence and the layout of
this RTL have not run yet.

The change is not in main. Synthesized with it, the design is larger by
about 50 um2, and the floorplan, which derives the outline from the
synthesized area, drew 412.78 x 294.84 um in place of the frozen
412.398 x 294.570 um; the M7 straps moved with it, and the CI run of the
change failed at the floorplan check, whose power sources no longer
matched the strap ends that sign-off is given. It was taken out again
(commit 7d760f6); it stays in the history for a pass whose floorplan
keeps the outline of the freeze.
