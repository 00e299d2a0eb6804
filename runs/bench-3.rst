bench-3: testbench and mutants on the RTL of repair-6
=====================================================

The run is the CI command (``bash .ci/run``) on a clean clone of commit
b937694, with an empty home folder, which holds the RTL of repair-6. It
passed in 30 minutes on a machine busy with a layout run. Sign-off's own
lines:

::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 109 s
            note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 825 s

=================  ===========  ==========
Figure             bench-2      bench-3
=================  ===========  ==========
pair8, longest     581          585
pair8, mean        524.0        528.0
pair16, longest    2,814        2,818
pair16, mean       2,685.6      2,689.6
pair32, longest    21,853       21,869
pair32, mean       21,340.0     21,356.0
Mutants caught     27 of 30     27 of 30
Control mutants    17 of 20     17 of 20
=================  ===========  ==========

The transform's new shift stage and the model's threshold count stage add
four cycles to an 8x8 pair. The eleven runs took 74 s under load, against
about 40 s on an idle machine.

Six mutants survived. Five are those of bench-2 (the CTU read retry and
four lane or SATD sites), read in the verification plan. The sixth, bit 4
of a magnitude flipped in the bit-1 term of a quantizer scale nibble, moves
a level only next to a level step; the first unit of ``random1`` now puts
levels there in every beat lane (commit c584ccc), and the injected fault
fails ``+test=random +seed=1`` in each of the sixteen lane and nibble
places. The mutants check has not run again since.
