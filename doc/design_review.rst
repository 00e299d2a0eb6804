Design review
=============

The first plan of the block was reviewed before any design work by working
concrete cases through it and recomputing its budgets. Cases DR-1 to DR-11 come from
the first review and R-1 to R-6 from a second reading. Each row gives the
failing case, its severity, the fix or the reason for none, and the run
that covers it. A run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the transform's pass latencies counted and candidates split
       across lanes, an 8 x 8 pair at three lanes takes 193 to 206 cycles.
     - serious
     - Costing by broadcast passes, one candidate a lane. The proposed
       register store is not built, because the current bank set is read
       only by the broadcast (the west writes only the other set) and the
       transform path holds its own copy. Look-ahead costing of the next
       unit's candidates with references outside the unit in transform,
       which leaves at most eight candidates (three passes) on the chain,
       the first unit of a CTU included, whose look-ahead gather keeps the
       top store's columns of the unit in transform for a later write-back.
       The chain estimate is about 174 cycles.
     - ``+test=workload``, figures ``pair8_cycles``, ``pair16_cycles`` and
       ``pair32_cycles``, measured at 1,282, 3,730 and 22,463 cycles in run
       bench-1, at 581, 2,814 and 21,853 in run bench-2 and, with the
       look-ahead, at 574, 2,751 and 21,610 in run bench-8 and, with the
       first unit of a CTU costed ahead, at 538, 2,751 and 21,610 in run
       bench-10, so the budgets are still missed (open item); the
       look-ahead's choice of candidates is checked by the unit testbench
       of ``cmd_ctrl``, and its rings, at CTU starts too, by that of
       ``cmd_neighbor``
   * - DR-2
     - Loops of 188 and 196 cycles average 192, yet every unit with an
       angular DM breaks the limit.
     - serious
     - The figures are the longest interval between successive decisions,
       with the mean beside them. The workload includes angular DM modes
       and wins by the second candidate.
     - ``+test=workload``, its figures against the goals (missed in bench-1,
       open item)
   * - DR-3
     - The four current banks give four words a cycle, one lane's need, and
       arbitration among lanes takes about 297 cycles for an 8 x 8 pair.
     - serious
     - ``cmd_luma_fetch`` broadcasts one window a cycle to every lane. No
       bank arbiter is needed, because only the broadcast reads the current
       set.
     - ``+test=workload``. The bench cannot look inside the block, so the
       one-window-a-cycle rule is checked by the unit testbench of
       ``cmd_luma_fetch`` only
   * - DR-4
     - M7 straps fed only at the north and south edges drop about 4.3% at
       mid-height.
     - serious
     - Withdrawn. The proposed feed points between the strap ends need a
       layer above M7, which the product does not have (R-1). The straps
       are fed at their north and south ends only, with M5 straps in
       parallel, and no grid within the track shares holds 2.5% from the
       ends at the workload's current (plan, Power grid).
     - Sign-off ``ir`` with the strap ends as the only sources, and the
       grid track-share check. The target is open (see the README's
       targets table)
   * - DR-5
     - Read over the whole core, 52% shrinks the outline to 273 x 195 um,
       and the macro bands no longer fit.
     - serious
     - Utilization is defined over the core less the keep-out, which gives
       294 x 210 um. The outline joins the limits as ``die_area_um2`` at RTL
       freeze.
     - The floorplan check in CI on the placed database, 52.0% in run
       place-1
   * - DR-6
     - With synchronously reset boundary flops, ``luma_ready`` stays high for
       up to three edges after ``rst_n`` falls and beats are lost. An AXI
       write accepted as ``reg_rst_n`` falls gets no response.
     - serious
     - Every ready and valid output is gated by its domain's synchronized
       reset. A beat in the two synchronizer cycles is dropped with the
       domain's state, and the AXI master is reset with ``reg_rst_n``. The
       proposed asynchronous assertion gave way to R-3.
     - ``+test=reset_core``, ``+test=reset_reg`` and ``+test=reset_both``,
       a reset in the cycle of a transfer on every stream
   * - DR-7
     - A clock gate whose enable starts at 0 stays closed through reset, and
       its registers keep their start values.
     - serious
     - ``cmd_clock_gate`` is open while its domain is in reset, and the
       minimum reset length includes the gate latch.
     - The four-state simulation in CI. The reset runs on the netlist from a
       random start state are planned
   * - DR-8
     - Through the chip's divider, ``clk_reg`` shifts 500 times in a load of
       1,000 cycles while the core chains shift 1,000 times.
     - serious
     - In scan mode the chip bypasses its divider and drives ``clk_reg``
       from the 10 ns clock of ``clk``, in phase. The shift constraints time
       both at 10 ns.
     - The scan shift simulation through all 16 chains, both clocks from
       one edge (planned)
   * - DR-9
     - A register reset alone changes the configuration of later units
       unseen, depending on where the unit boundaries fall.
     - serious
     - The core keeps its own configuration copy on ``clk``, loaded at a
       unit boundary after a commit, and ``reg_rst_n`` leaves it.
     - ``+test=reset_reg`` in mid-traffic, units against the model with the
       committed configuration, and in each cycle of a commit while the
       core is idle (run bench-11)
   * - DR-10
     - After a 32 x 32 pair, a dependent 8 x 8 waits about 375 cycles for a
       whole coefficient buffer.
     - minor
     - Coefficient regions are allocated by address range, and a unit waits
       only while its region overlaps words not yet sent.
     - ``+test=workload``, a 32 x 32 pair won by the second candidate and
       then dependent 8 x 8 pairs (``+test=mixed``)
   * - DR-11
     - A unit at the left edge of the second quadrant needs luma columns 61
       to 63 of the first, which have been overwritten.
     - minor
     - The filter pads at the unit's left edge, so no luma column outside
       the unit is kept. The edge stores keep downsampled luma templates
       with Cb and Cr.
     - ``+test=random`` and ``+test=edges``, units at quadrant and CTU edges
       against the model
   * - R-1
     - A mid-height M7 feed needs a layer above M7 to spread the current
       from a bump, and the stack has none. A 210 um strap fed at its ends
       drops about 4.3%.
     - serious
     - The finding stands. The block is supplied at its strap ends only,
       and sign-off's sources are those ends.
     - Sign-off ``ir`` with the strap ends as the only sources. The target
       is open (see the README's targets table)
   * - R-2
     - The model applied to downsampled luma changes the prediction. With
       10 bits, the model 2L - 500 on a centre of 1000 and sides of 0 gives
       500 instead of 512.
     - serious
     - The model is applied to each full-resolution sample, and the clipped
       result is downsampled. Templates use downsampled luma, and the
       broadcast carries full-resolution luma.
     - The lane unit tests, and ``+test=random`` against the model
   * - R-3
     - A reset asserted asynchronously but used as a synchronous reset can
       clear some configuration flops and miss the commit flag on the same
       edge, loading a half-cleared configuration.
     - serious
     - Assertion and release are both synchronized by two flops. The
       registers, the clock-gate enables and the handshake gating use that
       signal, and the minimum reset is 16 cycles.
     - ``+test=reset_reg``, ``+test=reset_core``, ``+test=reset_both`` and
       the four-state simulation
   * - R-4
     - Above 64 samples per plane the transform would need two bank windows
       a cycle, for the second candidate's residual and the first
       candidate's reconstruction.
     - serious
     - The transform path keeps the prediction and the original of each
       block in its own buffers, and nothing is read twice from the banks.
       A 32 x 32 unit fits only one plane at a time, so lane 0 feeds each
       candidate twice; its samples come from the banks again, which the
       west side does not write.
     - ``+test=workload``. The 16 x 16 and 32 x 32 budgets are still missed
       for the transform's own throughput (run bench-1)
   * - R-5
     - ``clk`` and ``clk_reg`` arrive through separate branches of the chip,
       and without a limit a hold miss on the commit path could load a
       mixed configuration.
     - serious
     - The integration notes limit the arrival difference at the ports to
       20 ps, and the constraints add it to the uncertainty between the two
       clocks.
     - Sign-off timing in both modes (planned; the constraints carry the
       20 ps)
   * - R-6
     - Equal costs had no tie rule, so a decision could depend on the
       costing order.
     - serious
     - The lower candidate number wins every tie, in the best-two ranking
       and in the final decision.
     - ``+test=ties`` and the model's self-checks
