capacity-1: east buffer capacity with one stream held
=====================================================

The interface gave a table of how many units the block finishes while one
east stream is held not ready and the others are ready, but no committed
run stood behind it and it did not say what was counted. A second set of
counts for the same conditions differed from it: ``rec`` held, five units
of 8 x 8 or 16 x 16 and four of 32 x 32; ``coef`` held, two units of
32 x 32; ``dec`` held, three units.

``make capacity`` (2e88763) now measures it. ``tests/capacity/run.sh``
builds the RTL that ``design.json`` lists with the kit's models of
``DFFHQNx1_ASAP7_75t_R``, ``ICGx1_ASAP7_75t_R`` and the two ``fakeram``
macros, taken from the kit at run time with the macro write made plain as
in the four-state run. It uses Verilator 5.046 rather than Icarus, because
Icarus cannot read the RTL and the elaborated netlist took 2 min 47 s to
compile under Icarus in ``make xprop`` before its first cycle, while the nine runs here
take about 1.1 million cycles. The cases ``capacity8``, ``capacity16`` and
``capacity32`` hold 16, 12 and 7 units of one size from the first unit of
a CTU, at the reset configuration. Each run holds one stream low from
reset, keeps the west streams valid and the other east streams ready, and
counts once no port has transferred a beat for 65,536 cycles. It then
releases the stream and compares every beat with the model's files to the
end of the case. A run fails if every unit of its case went out, if the
held stream has no beat waiting at the stall, or if any other gap between
transfers exceeds half the window. The longest such gap was 20,498 cycles,
in the 32 x 32 runs.

Counts
------

Three counts were taken at the stall:

- units: the units whose beats on the two ready streams have all been
  transferred, from the ports (the test's count, compared with
  ``tests/capacity/expected.txt``);
- decisions: the decisions the transform stage has made, read from
  ``u_xform.win_valid`` inside the block, for this record only;
- descriptors: the descriptors taken on ``desc``.

::

    CAPACITY case capacity8 held dec units 5 decisions 6 descriptors 12 beats dec 0 rec 80 coef 160 stalled at cycle 68857, quiet since 3321
    CAPACITY case capacity16 held coef units 4 decisions 4 descriptors 10 beats dec 4 rec 256 coef 0 stalled at cycle 76217, quiet since 10681
    CAPACITY case capacity32 held rec units 4 decisions 4 descriptors 7 beats dec 4 rec 0 coef 2048 stalled at cycle 150923, quiet since 85387
    CAPACITY case capacity32 held coef units 1 decisions 1 descriptors 7 beats dec 1 rec 256 coef 0 stalled at cycle 87875, quiet since 22339
    CAPACITY PASS: 9 counts as tests/capacity/expected.txt gives them

========  ========  =========  ======  ==========  ===========
Held      Units     Interface  Other   capacity-1  capacity-1
                    before     counts  units       decisions
========  ========  =========  ======  ==========  ===========
``dec``   8 x 8     5          3       5           6
``dec``   16 x 16   5          3       5           6
``dec``   32 x 32   5          3       5           6
``rec``   8 x 8     5          5       5           6
``rec``   16 x 16   5          5       5           6
``rec``   32 x 32   4          4       4           4
``coef``  8 x 8     5          none    5           6
``coef``  16 x 16   4          none    4           4
``coef``  32 x 32   1          2       1           1
========  ========  =========  ======  ==========  ===========

The descriptors taken were 12, 12 and 7 with ``dec`` or ``rec`` held and
12, 10 and 7 with ``coef`` held. In every run the ready streams had sent
whole units only.

The units follow from the buffers. With ``dec`` held, one record waits at
the port and four in the decision queue, so five units go out on ``rec``
and ``coef``. A sixth unit is decided and waits to enter the full queue,
which gives six decisions without a beat of it on any port. With ``rec``
held the same holds, except that at 32 x 32 the first unit of the second
CTU waits for the CTU buffer, so four units are decided. With ``coef``
held the 512-beat coefficient buffer takes four 16 x 16 units (128 beats
each) or one 32 x 32 unit (512 beats), and the next unit is not decided;
8 x 8 units (32 beats) stop at the queue as with ``dec``.

The interface's table equals the units count, which is what a consumer
that takes one stream only after another needs, and the interface now
says so before the table and names this run. The other set of counts is
given by none of the three counts (``dec`` three, ``coef`` 32 x 32 two),
and the conditions it was taken under are not recorded, so the difference
stays unexplained.

The test was seen to fail on a wrong count: ``tests/cases/capacity_bad``
gives ``coef`` 32 x 32 as 2, and ``make capacity`` requires the compare
step to reject it on the same nine runs:

::

    CAPACITY MISS coef held, 32x32: 1 units, the table gives 2

``make capacity`` took 1 min 54 s on one core, 72 s of it the Verilator
build.

Not checked
-----------

Units of mixed sizes, a stream held from a unit other than the first of a
CTU, two streams held at once and any configuration other than the reset
values were not run. The decisions count depends on a signal inside
``cmd_xform`` and is not compared with a table. The bad table is compared
with the nine measurements of the good run rather than simulated again.
The runs are two-state RTL simulations, so unknown values are not
modelled, and no netlist was simulated.
