bench-7: CI run of the clock-gate RTL with the registered unit count
===================================================================

The run is ``bash .ci/run`` with an empty HOME on a clean clone of commit
fd5b9d5 (branch s6: the clock-gate enable change of bench-6, ``units_sent``
counted a cycle after its handshake from a register, the outline frozen,
leaf-ordered chains and the placement stop at 11% overflow). It passed in
1,127 s, beside a detailed route at fourteen threads. Sign-off's lines for
the testbench groups:

::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 159 s
    PASS  coverage     10 of 10 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 734 s
    mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    mutants control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)
    coverage lines 99.972 %, branches 99.792 %

The throughput figures are unchanged (pair8 585, pair16 2,818, pair32
21,869 cycles), and the bench, which reads ``UNITS`` once the core is
idle, does not see the count's extra cycle. The four survivors are those
of bench-5 and bench-6 (``rec_hit`` at ``cmd_east.sv:426``, lane 1's Cb
window shift register, lane 2's ring copy of group 9 and the idle SATD
operand). The floorplan check passed every item on the placed database,
among them the power sources against the strap ends, which the frozen
outline keeps.
