Verification
============

The top-level bench ``tb_blackbuck_cmd`` is written from the interface and
function chapters alone. It drives the west streams and the AXI4-Lite port,
takes the east streams, and compares every output beat with the expected
files of one case in ``tests/cases``, which the reference model writes. The
bench reads the files with ``$readmemh`` and writes none. Each run prints
``BENCH PASS`` as its last line, or ``BENCH FAIL`` after the errors it found.

Verilator builds the bench with ``--binary --timing``, and each run takes
the plusargs of one row below with ``+period_ns`` added last. ``clk`` has
that period, and ``clk_reg`` toggles on every rising edge of ``clk``, so its
rising edges fall on every other ``clk`` edge. ``+case=NAME`` replaces the
case of a run, ``+case_root=DIR`` the folder of the cases, and
``+progress=N`` prints the stream counts every ``N`` cycles.

Runs
----

============================  ==========================  =====================================================
Plusargs                      Case                        What the run checks
============================  ==========================  =====================================================
``+test=workload``            ``work4x4`` to ``work32``,  Back-to-back dependent units of one shape, west always
                              one for each unit shape,    valid and east always ready. Prints each shape's
                              in order of samples         longest interval and mean, and for each class of
                                                          samples per plane the longest interval with the
                                                          shape that sets it: ``pair8_cycles`` (64 and
                                                          below), ``class128_cycles``, ``pair16_cycles``,
                                                          ``class512_cycles`` and ``pair32_cycles``, with the
                                                          means of the 8 x 8, 16 x 16 and 32 x 32 cases. Its
                                                          activity gives the power figure.
``+test=random +seed=1``      ``random1``                 Units at QP 0 in the CTU at the picture's corner,
                                                          with register reads and writes without a commit
                                                          beside the streams: a first 32 x 32 unit whose
                                                          levels sit next to a level step in every beat
                                                          lane, 32 x 4 and 4 x 32 strips, and a 32 x 32 unit
                                                          at 1023 beside reconstructed zeros, so that levels
                                                          reach 32767. ``rec_ready`` is held low at the start
                                                          until the decision queue is full.
``+test=random +seed=2``      ``random2``                 Random units over every candidate and, with
                                                          ``random1``, every shape, up to the last CTU of a
                                                          row, with register traffic as above, at QP 51 with
                                                          DM's mode bits above DC's, so that DM gives way to
                                                          a cheaper duplicate. ``dec_ready`` is held low at
                                                          the start until the decision queue is full.
``+test=backpressure``        ``short``                   Random gaps in every west stream, random ready on
                                                          every east stream and random ``bready`` and
                                                          ``rready``.
``+test=axi``                 ``short``                   Reset values, read and write with strobes, undefined
                                                          and read-only addresses, address and data in both
                                                          orders, back-pressure on both responses, a write
                                                          and read of one register together, a second write
                                                          behind a held response, and a commit while idle
                                                          followed by writes without a commit ahead of the
                                                          case.
``+test=reset_core``          ``short``                   ``rst_n`` alone, in each of 16 cycles of a commit,
                                                          then nine times in mid-traffic.
``+test=reset_reg``           ``short``                   ``reg_rst_n`` alone, in each of 16 cycles of a
                                                          commit, then eight times in mid-traffic.
``+test=reset_both``          ``short``                   Both resets together, in each of 16 cycles of a
                                                          commit, then seven times in mid-traffic.
``+test=edges``               ``edges``                   Units at quadrant and CTU edges. On the top row of
                                                          a CTU whose above row the previous CTU did not
                                                          write, the content aims for a cross-component win
                                                          with a top or full template, and 4-wide units there
                                                          see the above side alone. On 32 x 32 units it aims
                                                          for a DM win with angular mode 34, which reads the
                                                          far end of the above-right range.
``+test=ties``                ``ties``                    Equal costs in ``J1`` and ``J2``.
``+test=mixed``               ``mixed``                   A 32 x 32 unit won by the second candidate followed
                                                          by dependent 8 x 8 units. Prints
                                                          ``mixed_mean_cycles`` and ``mixed_cycles``.
                                                          Every unit right of the unit before it whose left
                                                          entries change from row to row has luma mode 0
                                                          and HOR first or second in ``J1`` (10 units).
============================  ==========================  =====================================================

A throughput figure is the longest interval in ``clk`` cycles between
successive ``dec`` transfers of one case, and the mean interval is printed
beside it.

Cases
-----

The eleven runs must take less than 40 s together, because the gate-level
runs and the mutant runs of sign-off repeat them. A quadrant of small units
takes about 8,000 cycles and a 32 x 32 unit about 21,000, so a case holds
only the quadrants that its checks need. ``model/gen_cases.py`` stops a
case after ``quadrant_count`` quadrants, and the quadrants that it keeps are
those that the whole case would hold, unit for unit. A case may end inside
a CTU. The block then waits idle for the next quadrant, and the run ends or
resets the core before the next case.

===============  ==========================================================  =====
Case             Quadrants sent                                              Units
===============  ==========================================================  =====
``work4x4``      quadrant 0 of CTU 1                                         64
``work4x8``      quadrant 0 of CTU 3                                         32
``work8x4``      quadrant 0 of CTU 9                                         32
``work8``        quadrant 0 of CTU 3                                         16
``work4x16``     quadrant 0 of CTU 5                                         16
``work16x4``     quadrant 0 of CTU 15                                        16
``work8x16``     quadrant 0 of CTU 11                                        8
``work16x8``     quadrant 0 of CTU 17                                        8
``work4x32``     quadrant 0 of CTU 7                                         8
``work32x4``     quadrant 0 of CTU 21                                        8
``work16``       quadrant 0 of CTU 9                                         4
``work8x32``     quadrant 0 of CTU 13                                        4
``work32x8``     quadrant 0 of CTU 23                                        4
``work16x32``    quadrants 0 and 1 of CTU 19                                 4
``work32x16``    quadrants 0 and 1 of CTU 25                                 4
``work32``       quadrants 0 to 2 of CTU 15                                  3
``random1``      CTU 0                                                       12
``random2``      CTU 28 of row 5, quadrants 0 and 1 of CTU 29                78
``edges``        CTUs 6 and 7 of row 2, quadrants 0 and 1 of CTU 6 of row 3  143
``ties``         quadrant 0 of CTU 12                                        6
``mixed``        quadrants 0 to 2 of CTU 20                                  21
``short``        quadrant 0 of CTU 0                                         9
===============  ==========================================================  =====

Each workload case sends one quadrant of one shape in coding order, two
for 16 x 32 and 32 x 16 and three for 32 x 32, so that every shape gives at
least two intervals. Cases of one CTU and the first quadrant of the next
gave no shape a longest interval more than one cycle longer (bench-15). The
cases hold angular DM wins and wins by the second candidate, but no change
of CTU, so a change of the RTL that lengthens the first unit of a CTU
should be measured once more on the longer cases.

``edges`` sends the two CTUs of row 2 and the top quadrants of the CTU
below the first, whose above row is read back from the above-row buffers
after the second CTU. The bottom quadrants of the first CTU and the whole
second CTU are split into 8 x 8 units, the cheapest to run, and the first
eight quadrants hold all 16 combinations of the availability flags.
``short`` holds nine units in one quadrant, so its west streams end before
its first unit starts, and a reset on a west transfer falls before any
unit is costed.

Checks in every run
-------------------

=====================================  ==============================================================
Check                                  Rule
=====================================  ==============================================================
Output beats                           Every ``coef``, ``rec`` and ``dec`` beat equals the next line of
                                       its expected file, and no beat comes beyond the expected count.
Case completion                        Every west beat is accepted, every expected beat arrives, and
                                       nothing more comes out in the following 400 cycles.
Valid and ready                        A valid output that is not taken stays high with its payload
                                       unchanged until it is, on the east streams and on both AXI
                                       responses.
Register responses                     Every AXI response is ``OKAY`` and follows its request, and no
                                       write address or data is taken before the previous write
                                       response.
Reset gating                           From the third edge after a reset input falls until two edges
                                       after it rises, every ready and valid output of that domain is
                                       low.
Status after a case                    ``STATUS`` reads core idle with no commit pending, and ``UNITS``
                                       equals the number of decisions since the core's reset.
Case files                             ``count.hex`` matches the other files and the descriptors, and
                                       a missing, short or long file fails the run.
Watchdog                               A run fails after 60,000 cycles without a stream transfer or
                                       after 4,000,000 cycles in all.
=====================================  ==============================================================

Each run starts with both resets low for 20 ``clk_reg`` cycles. A read of
``ID`` and a write of ``QP`` are offered during the reset and must complete
after it. The case's configuration is then written and committed, and
descriptors are sent only once ``STATUS`` shows the commit taken.

Resets in a commit and in mid-traffic
-------------------------------------

Before its case, each reset run places its reset in each cycle of a commit
while the core is idle. ``COMMIT`` is written with 1, and the reset falls 0
to 15 ``clk`` cycles after the edge of the write's data beat, for 16 cycles
of its clock. The 16 cycles span the whole transfer between the clocks
with margin, since in the RTL of run bench-11 the pending bit, the core's
acknowledge and its return all fall within five cycles of the data beat.
The first access after the reset is made at once, a read of ``STATUS``
after ``rst_n`` alone and the read of ``ID`` and write of ``QP`` after
``reg_rst_n``. The commit write must get its response unless ``reg_rst_n``
fell, and a new commit must then be taken, after which ``STATUS`` reads
idle with no commit pending.

In mid-traffic, each reset falls on the edge of a transfer on a chosen
stream or at a random cycle, for the minimum of 16 cycles of its clock or
for a random longer time.

=====================================  ==============================================================
Run                                    Sequence and checks
=====================================  ==============================================================
``reset_core``                         Falls on a transfer of ``luma``, ``orig``, ``desc``, ``coef``,
                                       ``rec``, ``dec`` and an AXI write address, then twice at random
                                       cycles. The west streams offer the first beat of the case again
                                       through the reset, and a commit is written while the core is
                                       held, so the first cycle after the reset may already transfer.
                                       The AXI write in flight must complete. After the last reset the
                                       whole expected output must appear.
``reset_reg``                          Falls on a transfer of ``luma``, ``dec``, and each AXI channel,
                                       then at a random cycle, while random register writes without a
                                       commit run beside the streams. A read of ``ID`` and a write of
                                       ``QP`` are offered through the reset. Registers must read their
                                       reset values afterwards, the streams go on, and every output must
                                       still match the committed configuration.
``reset_both``                         Falls on a transfer of ``luma``, ``desc``, ``dec``, ``coef``, an
                                       AXI write address and write data, then at a random cycle. After
                                       both rise the configuration is written and committed again, and
                                       the case restarts from its first beat.
=====================================  ==============================================================

An AXI transaction in flight when ``reg_rst_n`` falls may go without a
response; every other one must get its response within 256 ``clk_reg``
cycles.

East buffer capacity
--------------------

``tests/capacity/run.sh`` (``make capacity``) simulates the RTL of
``design.json`` in Verilator with the kit's cell and SRAM models, taken from
the platform at run time, on the cases ``capacity8``, ``capacity16`` and
``capacity32``. For each unit size and each east stream it holds that
stream not ready from reset while the other two are ready, waits until no
port has transferred for 65,536 cycles, and counts the units whose beats on
the ready streams have all been sent. The nine counts must equal
``tests/capacity/expected.txt``, which gives the table of the interface
chapter. The stream is then released, and every beat must match the model's
files to the end of the case. ``tests/cases/capacity_bad`` holds a wrong
table, and the make target requires that it fails.

Four-state reset simulation
---------------------------

``tests/xprop/run.sh`` simulates the RTL of ``design.json`` in Icarus
Verilog with the kit's cell models for every kit cell that the RTL
instantiates and the kit's SRAM models, all taken from the platform at run
time. Every input is held at a known value, both resets are held low for 16
cycles of their clocks, and for 64 cycles after the release every ready and
valid output and ``s_axi_bresp`` and ``s_axi_rresp`` must be known. The
script exits with a non-zero status otherwise. ``+reset_cycles=N`` changes
the reset length, and the check fails with a length of one cycle.

Icarus cannot parse the package file, so the script falls back to the design
as Yosys elaborates it with ``read_slang``, written out as Verilog after
``proc`` and ``bwmuxmap``. The SRAM models are copied with their write
corrected to replace the old word and without their timing placeholders,
which Icarus does not parse.

Design review tests
-------------------

=======  ======================================================================================
Item     Test
=======  ======================================================================================
DR-1     ``pair8_cycles``, ``class128_cycles``, ``pair16_cycles``, ``class512_cycles`` and
         ``pair32_cycles`` of the workload run against 192, 384, 768, 1,536 and 3,072 cycles,
         checked by sign-off against the goals.
DR-2     The workload figures are the longest interval between decisions, with the mean printed
         beside them, over cases that include angular DM modes and wins by the second candidate.
DR-3     The throughput figures of the workload run. The top-level bench sees only the ports, so
         the one window a cycle of the broadcast is asserted in the unit benches.
DR-4     Not a bench item. Sign-off ``ir`` with the strap ends as the only sources, and the grid
         track-share check.
DR-5     Not a bench item. The floorplan check on the placed database.
DR-6     ``reset_core``, ``reset_reg`` and ``reset_both``: resets on the edge of a transfer on
         every stream and of an AXI write, with the reset gating and response checks above.
DR-7     ``tests/xprop/run.sh``, and the gate-level runs of sign-off from random starts.
DR-8     Not a bench item. The scan shift simulation through all 16 chains.
DR-9     ``reset_reg`` on the case ``short``, whose configuration differs from the reset values,
         and the commit sequence of the ``axi`` run.
DR-10    The ``mixed`` run and its mean interval.
DR-11    The ``edges`` run, whose units sit at the edges of quadrants and CTUs.
=======  ======================================================================================

Not covered
-----------

A commit pending when ``reg_rst_n`` falls is tested only while the core is
idle, because in traffic whether the core takes it first depends on where
the next unit boundary falls. Unaligned register addresses are not used.
``STATUS`` is checked for idle after reset and after each case, and for its
reserved bits during traffic, but not for the cycle in which a pending
commit is taken while the core is busy.

Mutant survivors
----------------

Four mutants survived the first mutant run. Each was flipped in a copy of
the RTL and every output compared cycle by cycle over all eleven runs. Two
change nothing: an idle operand of the SATD adder tree carries group index
0 and never reaches a block sum that is taken, and the transform engine's
chunk limit, reloaded while busy, keeps its value because the size changes
only once a pass has been written back. The CTU read retry on ``rec``
(``rec_hit`` in ``cmd_east``) shifts ``rec_valid`` and ``rec_data`` by a
cycle with the same data in the same order, which the interface allows, so
no bench can catch it without a cycle count in the specification. The luma
template capture mutant of ``cmd_neighbor`` forces the capture of one column
pair only (chroma columns 54 and 55); as drawn it changes no port in the
eleven runs, while the same fault on every pair fails eight of them and
pairs 7, 15, 23 and 31 are caught. Whether pair 27 can be reached is not
settled, so that mutant stands as an open survivor.

Six mutants survived the second run. Each was injected into a copy of the
RTL, and the port outputs of all eleven runs were compared cycle by cycle
with those of the unchanged RTL. Four change no output in any cycle, and the
other two move some outputs later with the same beats in the same order.
None of them can be caught at the ports, for the reasons in the table. The
lane reasons rest on the costing plan of ``cmd_ctrl``, in which lane 1 costs
only DC, HOR and the cross-component candidates and lane 2 only HOR, VER and
BI.

==========================================  =====================================================
Mutant                                      Why no run can catch it
==========================================  =====================================================
``cmd_east``, ``rec_hit`` stuck at 0 in     The retry of a CTU read that meets a reconstruction
the retry request                           write is issued a cycle later, so ``rec`` moves by a
                                            cycle with the same data in the same order.
``cmd_xform``, bit 0 of                     The copy can only read lower, so a reconstruction
``row_pairs_copy`` stuck at 0               pass may start a row pair later, and its outputs come
                                            later with the same values.
``cmd_lane_window``, lane 1 Cb, bit 8 of    The element carries ``R[-63]`` or ``R[1]`` only into
``shift64`` element 2 (reported as          entry 2 of the coarse windows with select 0 and 8,
``shift64[64]``)                            which only vertical angular and bilinear predictions
                                            use, and lane 1 costs neither.
``cmd_lane_dc``, lane 2 ``plane`` held at   Lane 2 never costs DC, so its DC value is never
0                                           selected.
``cmd_lane``, lane 2 Cb ring load of group  The group holds ``R[52]`` to ``R[55]``, and HOR, VER
29 stuck at 0                               and BI read no entry beyond ``R[33]`` and ``R[-33]``.
``cmd_lane_satd``, lane 1 ``group_valid``   The same idle operand as in the first run, with group
held high                                   index 0, which restarts a block sum that the next
                                            block restarts again.
==========================================  =====================================================

The mutant report counts the elements of an unpacked array from the far
end, so ``shift64[64]`` is element 2, as the mutated netlist of sign-off
shows. Element 64 carries ``R[-1]`` into the first row of HOR in lane 1, and
the same fault there fails the workload run. The lanes are now built for
their candidate sets (``CANDIDATES`` of ``cmd_lane``), which leaves out the
DC unit of lane 2, the far ring entries of lanes 1 and 2 and the paths
that only DM and BI read. Whether any logic of the three lane mutants is
left in the netlist has not been checked; the next mutant run will show.

A later mutant run left one more survivor, bit 4 of a magnitude flipped in
the term of bit 1 of a scale nibble in ``cmd_xform_quant``, which moves a
level only next to a level step, so the first unit of ``random1`` now has a
residual whose levels sit next to a step in every beat lane at QP 0, and
``+test=random +seed=1`` fails with that fault in any of the four lanes and
four nibbles.

The mutant run on the lanes built for their candidate sets left two new
survivors besides the ``rec_hit`` retry and the idle SATD operand. Each was
injected into a copy of the RTL, and no port output of the eleven runs
changed in any cycle.

==========================================  =====================================================
Mutant                                      Why no run can catch it
==========================================  =====================================================
``cmd_lane_window``, lane 1 Cb, bit 8 of    The element carries ``R[-34]`` or ``R[30]`` only into
``shift64`` element 31 (reported as         entry 7 of the coarse windows with select 3 and 11.
``shift64[35]``)                            Lane 1 predicts from the window only for HOR, whose
                                            windows start at ``61 - y``, so select 3 comes only
                                            with rows 30 and 31, which read entries 9 and 10,
                                            and select 11 never comes.
``cmd_lane``, lane 2 Cb ring load of group  The rings change only during a gather or a reset,
9 stuck at 1                                and a pass starts only after cycles without a
                                            window, in which the copy is loaded in any case.
==========================================  =====================================================

A monitor of the ring ports over the eleven runs found ring changes only
in cycles without a window, except at the start of a core reset in the
reset runs, after which the reset itself loads every copy. The injection
was seen to reach lane 1, since the same fault on element 64 fails the
workload run.

The mutant run of the look-ahead RTL (bench-8) left one more survivor,
bit 1 of ``next_x`` inverted in the first test of lane 1's window order
(``g_lane[1].u_lane.next_x[1]``, ``cmd_lane.sv`` line 258). It changes
the order in which lane 1 steps through the windows for HOR, and with it
HOR's cost. Lane 1 costs HOR only in the first pass of a unit in which
DC or DM is not costed (see Schedule in the microarchitecture chapter).
With the configurations of the cases that happens only when DM is DC,
and no decision of the eleven runs depended on such a cost. The
``mixed`` case now gives luma mode 0 and HOR first or second in ``J1``
to 18 units. Each lies right of the unit before it, so its left entries
change with that unit and HOR is not costed ahead, and its left entries
differ from row to row, so a wrong window order changes the cost. With
the fault in lane 1 of a copy of the RTL, the ``mixed`` run fails at its
fourth decision (a 16 x 16 unit with HOR second), and six decisions had
changed when it stopped at its twentieth error. Sign-off's mutant run of
bench-9 catches the mutant in the ``mixed`` run.

The mutant run with the first unit of a CTU costed ahead (bench-10) left
one new survivor, among the control mutants: ``switched_ahead`` inverted
in the condition of ``start_fixing`` in ``cmd_neighbor`` (line 142). It
makes the first unit's own gather write back and reload the owed groups
even when the unit does not reach them. The rings stay right and only
that gather grows by a few cycles. Injected into a copy of the RTL, it
left every ``coef``, ``rec`` and ``dec`` beat of the eleven runs the
same and in the same order, and moved them later in the four runs with a
CTU switch gathered ahead (``workload``, both ``random`` runs and
``edges``), so no run can catch it without a cycle count in the
specification. The unit testbench of ``cmd_neighbor`` fails with it,
because it checks that such a gather takes no longer than a ring build
(5 cycles). The other survivors of that run are the ``rec_hit`` retry,
lane 1's Cb window element ``shift64[35]``, lane 2's ring load of group 9
and the idle SATD operand, explained above.
