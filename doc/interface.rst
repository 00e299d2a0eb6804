Interface
=========

This chapter gives everything that is seen at the ports and registers of
``blackbuck_cmd``. Streams use valid and ready: a beat is transferred on a
rising edge of its clock where both are high. A valid, once raised, stays
high with its payload unchanged until the beat is transferred. Every port is
registered inside the block.

Ports
-----

======================  =====  =====  ===========  ==========================================
Port                    Dir    Bits   Clock        Function
======================  =====  =====  ===========  ==========================================
``clk``                 in     1                   core clock, 1,050 MHz
``clk_reg``             in     1                   register clock, ``clk`` / 2, rising edges aligned
``rst_n``               in     1      async        core reset, low active
``reg_rst_n``           in     1      async        register reset, low active
``luma_valid``          in     1      ``clk``      reconstructed luma stream
``luma_ready``          out    1      ``clk``
``luma_data``           in     80     ``clk``      eight luma samples
``orig_valid``          in     1      ``clk``      original chroma stream
``orig_ready``          out    1      ``clk``
``orig_data``           in     80     ``clk``      four Cb and four Cr samples
``desc_valid``          in     1      ``clk``      unit descriptor stream
``desc_ready``          out    1      ``clk``
``desc_data``           in     32     ``clk``      one descriptor
``coef_valid``          out    1      ``clk``      winner's levels
``coef_ready``          in     1      ``clk``
``coef_data``           out    64     ``clk``      four levels
``coef_info``           out    16     ``clk``      position, plane and last flags
``rec_valid``           out    1      ``clk``      winner's reconstruction
``rec_ready``           in     1      ``clk``
``rec_data``            out    80     ``clk``      eight chroma samples
``dec_valid``           out    1      ``clk``      decision
``dec_ready``           in     1      ``clk``
``dec_data``            out    32     ``clk``
``s_axi_awvalid``       in     1      ``clk_reg``  AXI4-Lite write address
``s_axi_awready``       out    1      ``clk_reg``
``s_axi_awaddr``        in     12     ``clk_reg``
``s_axi_wvalid``        in     1      ``clk_reg``  AXI4-Lite write data
``s_axi_wready``        out    1      ``clk_reg``
``s_axi_wdata``         in     32     ``clk_reg``
``s_axi_wstrb``         in     4      ``clk_reg``
``s_axi_bvalid``        out    1      ``clk_reg``  AXI4-Lite write response
``s_axi_bready``        in     1      ``clk_reg``
``s_axi_bresp``         out    2      ``clk_reg``
``s_axi_arvalid``       in     1      ``clk_reg``  AXI4-Lite read address
``s_axi_arready``       out    1      ``clk_reg``
``s_axi_araddr``        in     12     ``clk_reg``
``s_axi_rvalid``        out    1      ``clk_reg``  AXI4-Lite read data
``s_axi_rready``        in     1      ``clk_reg``
``s_axi_rdata``         out    32     ``clk_reg``
``s_axi_rresp``         out    2      ``clk_reg``
``scan_en``             in     1                   scan shift enable
``scan_in``             in     16                  scan chain inputs
``scan_out``            out    16                  scan chain outputs
======================  =====  =====  ===========  ==========================================

``scan_in`` and ``scan_out`` are connected by the scan stitching step of
the flow; the RTL ties ``scan_out`` low. ``scan_en`` must be low in
functional operation.

Pictures, CTUs and quadrants
----------------------------

The block works on one quarter of the picture, 1920 x 1080 chroma samples
(3840 x 2160 luma). A CTU is 64 x 64 chroma samples; the 30 CTUs of a row
are numbered 0 to 29 from the west. Each CTU has four quadrants of 32 x 32
chroma samples in z-order: 0 north-west, 1 north-east, 2 south-west, 3
south-east. CTUs and the quadrants inside them are processed in raster and
z-order, and every unit lies inside one quadrant. The last CTU row holds 56
picture rows. Its quadrants are sent whole, with any samples below the
picture, and no unit lies below the picture.

Luma stream
-----------

For every quadrant the luma search sends its 64 x 64 reconstructed luma
samples as 512 beats. Beat ``b`` carries the luma rows ``2r`` and ``2r + 1``
and the columns ``4c`` to ``4c + 3``, where ``r = b / 16`` and
``c = b % 16``. The samples are packed as two 2 x 2 quads:

==========  ================  ==========  ================
Bits        Luma position     Bits        Luma position
==========  ================  ==========  ================
9:0         (4c, 2r)          49:40       (4c + 2, 2r)
19:10       (4c + 1, 2r)      59:50       (4c + 3, 2r)
29:20       (4c, 2r + 1)      69:60       (4c + 2, 2r + 1)
39:30       (4c + 1, 2r + 1)  79:70       (4c + 3, 2r + 1)
==========  ================  ==========  ================

Original chroma stream
----------------------

For every quadrant the luma search sends the 32 x 32 original Cb and Cr
samples as 256 beats. Beat ``b`` covers chroma row ``b / 8`` and columns
``4 (b % 8)`` to ``4 (b % 8) + 3``. Bits 39:0 carry the four Cb samples and
bits 79:40 the four Cr samples, the lowest bits holding the west-most.

The two streams of a quadrant may interleave freely. The block accepts the
data of at most one quadrant ahead of the one being processed, so the
streams stall while both luma bank sets are in use. Luma beat ``b`` is
stored together with chroma beat ``b / 2`` of the same quadrant, and the
stream that runs ahead stalls within two beats until the other catches
up. A source must therefore offer both streams at the same time and must
not hold one back until the other has finished.

Descriptor
----------

One beat on ``desc_data`` describes one unit. Units are processed in the
order of their descriptors, which must be the coding order.

=======  =====================  ==================================================
Bits     Field                  Meaning
=======  =====================  ==================================================
1:0      ``log2w``              chroma width 4 << ``log2w``
3:2      ``log2h``              chroma height 4 << ``log2h``
6:4      ``xq``                 x in the quadrant, in units of 4 samples
9:7      ``yq``                 y in the quadrant, in units of 4 samples
11:10    ``quadrant``           quadrant of the CTU, z-order
16:12    ``ctu_x``              CTU column, 0 to 29
22:17    ``luma_mode``          luma mode for DM, 0 to 34
23       ``avail_left``         the column to the left is reconstructed
24       ``avail_above``        the row above is reconstructed
25       ``avail_above_right``  the row above continues past the unit's right edge
26       ``avail_below_left``   the column to the left continues below the unit
27       ``last_in_quadrant``   the last unit of its quadrant
28       ``first_in_ctu``       the first unit of a CTU
31:29    reserved               0
=======  =====================  ==================================================

The unit must fit its quadrant. ``first_in_ctu`` is set on exactly the
first unit of each CTU, and ``last_in_quadrant`` on exactly the last unit of
each quadrant; the block uses them to load the above row of the CTU and to
release a luma bank set. Every quadrant holds at least one unit, its
``last_in_quadrant`` unit. The units need not cover the quadrant (an
inter-coded area needs no chroma intra decision), provided the
availability flags are correct. A unit is processed once its quadrant's luma and
chroma have arrived in full. The data of quadrant ``q + 2`` waits for the
bank set that the units of quadrant ``q`` release, so a quadrant's
descriptors must be offered without waiting for the data of the quadrant
after the next.

Decision
--------

One beat per unit, in unit order.

=======  ======================================================
Bits     Meaning
=======  ======================================================
3:0      winning candidate number
7:4      the other candidate number of the best two
8        the second candidate won
9        DM duplicated a fixed candidate
10       the winner has a non-zero Cb level
11       the winner has a non-zero Cr level
15:12    0
31:16    the winner's rate ``R``, saturated at 65535
=======  ======================================================

Levels
------

For each unit, ``N / 4`` beats of Cb levels and then ``N / 4`` beats of Cr
levels, in raster order of the coefficient block (``v`` rows, ``u``
columns). ``coef_data`` bits ``16 i + 15 : 16 i`` hold level ``i`` of the
beat as a two's complement value.

=======  ===========================================================
Bits     ``coef_info``
=======  ===========================================================
9:0      raster index of the beat's first level in its plane
10       plane, 0 Cb and 1 Cr
11       last beat of the plane
12       last beat of the unit
15:13    0
=======  ===========================================================

Reconstruction
--------------

For each unit, ``N / 8`` beats of Cb and then ``N / 8`` beats of Cr. A beat
is a 4 x 2 patch: bits 39:0 hold four samples of an even row, west-most
lowest, and bits 79:40 the four samples below them. Patches are sent in
raster order, left to right and then two rows down.

The three east streams are independent. Each carries the units in unit
order, and back-pressure on one stalls the block only once its buffers are
full. The block keeps at most five units that a stream has not sent in
full, one at its port and four in the decision queue. The ``rec`` stream also has
the CTU buffer, which holds one CTU, so the first unit of a CTU waits until
every unit of the CTU before has been sent. The ``coef`` stream also has the
coefficient buffer of 2,048 levels (512 beats), and a unit waits until its
levels fit beside those not yet sent. The table gives how far the block
goes on with one stream held not ready from the first unit of a CTU, the
other two ready and the west streams always valid, for units of one size.
It counts the units whose beats on the two ready streams have all been
transferred once the block has stopped (run capacity-1).

===========  ============  ============  ============
Held         8 x 8         16 x 16       32 x 32
===========  ============  ============  ============
``dec``      5             5             5
``rec``      5             5             4
``coef``     5             4             1
===========  ============  ============  ============

Registers
---------

The registers are on ``clk_reg`` at byte addresses of 32-bit words. Only
addresses with bits 1:0 zero select a register. A byte write uses the word's
address with its strobes, and other addresses are undefined. Writes
with any ``s_axi_wstrb`` bit low write only the enabled bytes. Reads of
undefined addresses return 0 with ``OKAY``; writes to them and to read-only
registers are ignored with ``OKAY``.

=======  ===============  ====  ===========  ===============================================
Offset   Name             Type  Reset        Fields
=======  ===============  ====  ===========  ===============================================
0x000    ``ID``           RO    0x424B4344   block identifier
0x004    ``QP``           RW    32           5:0 quantization parameter
0x008    ``LAMBDA_SATD``  RW    64           15:0 weight of mode bits in ``J1``
0x00C    ``LAMBDA_SSE``   RW    1024         15:0 weight of rate in ``J2``
0x010    ``COMMIT``       WO    0            0: writing 1 requests a commit, reads 0
0x014    ``STATUS``       RO    0x2          bit 0 commit pending, bit 1 core idle, which
                                             reads 1 while no descriptor is queued and the
                                             last unit's edges are written (its decision,
                                             levels and reconstruction may still wait to
                                             be sent, and a core reset drops them), and 0
                                             in core reset and while a descriptor waits
                                             for its quadrant's data
0x018    ``UNITS``        RO    0            31:0 decisions sent since the core's reset
0x020    ``MODE_BITS0``   RW    0x55354431   candidate ``i`` (0 to 7) in bits 4i+3:4i
0x024    ``MODE_BITS1``   RW    0x00000665   candidate ``8 + i`` (0 to 2) in bits 4i+3:4i
=======  ===============  ====  ===========  ===============================================

The core keeps its own copy of ``QP``, ``LAMBDA_SATD``, ``LAMBDA_SSE`` and
the mode bits, reset to the values above. A commit write sets the pending
bit. At the next unit boundary (before the core starts to cost a unit, or at
once while it is idle) the core copies the registers and the pending bit
clears. A unit uses the copy that stood when its costing began, for its whole
life. Writes without a commit change only the register domain.

Resets
------

Each reset input is synchronized to its own clock by two flip-flops, which
synchronize both its assertion and its release. The domain is in reset while
the synchronized signal is low. A reset must be held low for at least 16
cycles of its clock, which covers the synchronizer, the clock-gate latches
and the deepest pipeline.

======================  ==========================================================
Reset                   Effect
======================  ==========================================================
``rst_n`` alone         Clears the core: every unit, stream beat and decision in
                        flight is dropped, the stores and bank sets are empty, the
                        configuration copy takes its reset values and ``UNITS``
                        reads 0. The register domain keeps its registers; a
                        pending commit stays pending and is taken at the first unit
                        boundary after the core leaves reset.
``reg_rst_n`` alone     Clears the registers and a pending commit. The core keeps
                        its configuration copy and goes on; units in flight and
                        later ones use the copy unchanged. An AXI transaction in
                        flight is dropped.
both                    Both of the above.
======================  ==========================================================

After ``rst_n`` the west side starts again at the first quadrant of a CTU,
with descriptors that mark the row above and the column to the left of that
CTU unavailable, because the edge stores and above-row buffers hold nothing
valid.

While a domain is in reset, its ready and valid outputs are low, so no
transfer takes place at its ports. In the two cycles between the fall of a
reset input and the synchronized reset, beats may still be transferred; they
are dropped with the rest of the domain's state. The first cycle after the
synchronized reset rises may already transfer a beat.

Ordering and shared resources
-----------------------------

====================================  ======================================================
Where requests meet                   Outcome
====================================  ======================================================
Luma bank set, west write and core    Never on the same set. The west writes only a free set
read                                  and the core reads only the set of its current quadrant.
CTU chroma buffer, reconstruction     The reconstruction write wins the cycle and the east
write and east read                   reader waits. A region is overwritten only after the
                                      east stream has sent it.
Coefficient buffer, level write and   The level write wins the cycle and the east reader
east read                             waits. A region is reused only after it has been sent.
AXI write and read in one cycle       Both are served, and the read returns the value before
                                      the write.
AXI write and commit copy in one      The copy takes the value before the write.
cycle
Two AXI writes in flight              Served in order. A write address or data beat is
                                      taken no earlier than the edge after the previous
                                      response is transferred.
====================================  ======================================================
