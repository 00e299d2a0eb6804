flow-4: setup repair with the tree, on repair-7
==============================================

The pass continues repair-7 (``make grt FLOW_DIR=build/flow6`` on commit
e050092 for the clock tree stages): the tree, then the new electrical and
slow-corner setup repair with the tree, then hold repair at both corners,
then global route. Four threads. The grid still had the full via stacks
of flow-3.

::

    cts: mean arrival clk 658.0 ps, clk_reg 190.9 ps at the slow corner
    cts: 20 balance buffers, mean arrival clk 658.0 ps, clk_reg 661.5 ps
    worst slack max -282.7
       0* | ... | -227.652 |   -19204.2 |   -54779.5 |    886 | u_xform.u_engine.group\[2\]$_DFFE_PP_/D
    final | ... |  -73.194 |    -3676.8 |     -256.8 |      7 | _352381_/ENA
    worst slack max -89.6
    tns max -671.9
    [INFO RSZ-0046] Found 31395 endpoints with hold violations.
        0 | ... | -240.460 | -346463.312 | u_luma_fetch.g_set[0].g_bank[0].u_sram.u_macro/wd_in[9]
    final | ... | -168.651 |  -49170.230 | u_neighbor.g_above[0].u_sram.u_macro/wd_in[52]
    worst slack max -87.6
    worst slack min -167.6
    tns max -2214.2
    Design area 60916 um^2 51% utilization.

=================================  ==========  ==========
Figure after the tree stages       flow-3      flow-4
=================================  ==========  ==========
Setup WNS at SS                    -245.3 ps   -87.6 ps
Setup TNS at SS                    -51.5 ns    -2.2 ns
Hold WNS at FF                     -174.0 ps   -167.6 ps
Cells and macros                   64,954 um2  60,916 um2
=================================  ==========  ==========

The electrical and setup repair with the tree took about ten minutes. The
worst setup endpoints left are clock gate enables (``_352381_/ENA``),
whose check is against the gate's own clock pin, high in the tree.

The hold misses left are SRAM write data. The worst, at the FF corner:

::

     43.7  411.8 ^ clkbuf_leaf_110_clk_regs/Y (BUFx8_ASAP7_75t_L)
    146.7  558.5 ^ u_neighbor.g_above[0].u_sram.u_macro/clk (fakeram_256x64)
     50.0  616.5   library hold time
          -167.6   slack (VIOLATED)

The clock tree stage hangs each SRAM on the nearest leaf of the register
tree, and in the north-west corner, which holds few registers, that was one
leaf for five SRAMs (the four north-west luma banks and one above-row
buffer), up to 79 um from its buffer, so their clocks arrive 147 ps after
the leaf. Each SRAM now gets a buffer of its own beside its clock pin, fed
from the net ahead of that leaf (commit 7c09570), which the next pass
(flow-5) uses.

The second worst kind is a path from the free registers' branch to a gated
one, ``u_xform.u_engine.s3b_group`` to ``s4_group`` (launch 344 ps, capture
450 ps at FF, -47.6 ps), with 748 ps of setup slack at SS, so setup does
not stand in the way of its repair; the cap of 2,000 hold iterations is
the likely limit, which has not been checked.

Global route on this database, with the full via stacks, was left running
while flow-5 was set up; its result is not part of this record.
