synth-2: the synthesis changes that the rtl check needs on main's RTL
======================================================================

Sign-off's ``rtl`` check pairs each register of a netlist with the RTL's
and proves their next states equal from matching start states. synth-1
found why it failed and kept every register, on the RTL of commit 0c8e993.
This run repeats the search on main's RTL (commit e9c323e, the RTL of
repair-11), where synthesis already keeps flop names with ``splitnets``
and ``rename -wire``, and takes synth-1's changes one group at a time,
cheapest first.

Each trial is ``make synth FLOW_DIR=build/sN THREADS=3`` in a build folder
of its own, about four minutes. Its ``1_synth.v`` is read into a database
with the flow's technology, cell and macro LEFs and no placement
(``read_verilog``, ``link_design``, ``write_db`` to ``final.odb`` in
OpenROAD), and checked with ``signoff run signoff/blackbuck_cmd.toml
--only rtl -j 1 -D flow=build/sN --out build/signoff/rtl-sN``. s0 is the
flow of main, and its netlist has the cells and area of repair-11's
synthesis.

Trials
------

=====  ================================================  =======  ======  ==========  ==================  ======
Trial  Changes                                           Cells    Flops   Area (um2)  rtl items passed    Check
=====  ================================================  =======  ======  ==========  ==================  ======
s0     none (main)                                       209,457  46,605  50,011.3    3 of 6              1003 s
s1     synth's steps written out, no ``fsm``, no         209,475  46,581  50,006.9    stopped (SIGTERM)   794 s
       ``memory_dff``, ``memory_share -nowiden``
s2     s1 and no ``opt_mem``                             209,531  46,581  50,031.9    4 of 6              870 s
s2r    s2's netlist, its unpaired RTL registers in       209,531  46,581  50,031.9    4 of 6              1384 s
       ``[[retimed]]``
s3     s2 and ``-keepdc`` on every pass, ``opt_merge``   214,275  48,004  50,861.7    7 of 8, see below   896 s
       included
s4     s3, but the ``opt_merge`` ahead of the clock      211,327  46,749  50,310.0    not run
       gates without ``-keepdc``
s5     s3, but ``opt_expr`` without ``-keepdc``          214,460  48,004  50,869.9    not run
s6     s3 and ``opt_mem``                                214,153  47,894  50,809.4    4 of 6              862 s
=====  ================================================  =======  ======  ==========  ==================  ======

Cells, flops and area are those of ``reports/synth_stat.txt``, macros
included in the area. The items are ports, outputs, registers, clocks,
resets and macros, and a seventh, the random runs, where a proof is
incomplete. Every trial passed ports, clocks and resets. s3's first check was
stopped by a SIGTERM after 766 s, and it ran again on the netlist of
``build/s3c``, which the committed script gives identical to s3's.

=====  ===================  ===========================  ===================  =======================
Trial  Outputs differing    Next states differing        Macro inputs         RTL registers unpaired
=====  ===================  ===========================  ===================  =======================
s0     17 of 239            9,313 of 46,012              306 of 2,034         2,154
s2     0 of 239             7,826 of 47,296              306 of 2,034         863
s2r    0 of 239             8,056 of 47,289              306 of 2,034         892
s3     0 of 239             0 of 48,007 (3 on random)    0 of 2,034           0
s6     11 of 239            262 of 48,524                0 of 2,034           0
=====  ===================  ===========================  ===================  =======================

Causes
------

A register without a partner leaves every register and output that it
feeds unproved, so the 2,154 unpaired RTL registers of s0 cost 9,313 next
states. In s0 they were ``u_neighbor.top_cb`` and ``top_cr`` (840 bits,
words packed together by ``memory_share``), ``u_xform.staged_word`` and
``feed_pending_data`` (96, bit lanes renumbered), ``u_east.record`` (20,
read registers taken into the memory), ``u_ctrl.state`` and
``u_xform.state`` (recoded), and 1,191 lane and control registers, 859
of which were still unpaired in s2.
With synth's steps written out without ``fsm``, ``memory_dff``,
``opt_mem`` and widening (s2), 1,295 of them found their partner and
every output was proved, for 20.6 um2 more than s0. s1 and s2 have the
same number of flops, so the bit lanes that ``opt_mem`` drops are not kept
as flops without it either. s1's check was stopped by a
SIGTERM after 794 s while the machine was short of memory, so whether
``opt_mem`` alone renames registers on this RTL was not measured.

The 863 registers left in s2 are registers without reset that load the
same value as another one and were merged with it (``u_xform.r3_rec`` with
``rc_data``, ``a_orig_cb``, ``a_orig_cr`` and ``u_cross.sample`` of lanes 1
and 2 with lane 0's), and registers that load a constant and were replaced
by it. From free start states the RTL's copies differ, so the check finds
no partner for them. Most are lane registers (``c_base`` and ``d_low`` of
lane 1, ``f_step`` of lanes 0 and 2, ``u_cross.term`` and
``upper_triple``), and the split between the two kinds was not counted.

Listing those 863 RTL registers in ``[[retimed]]`` (s2r) did not help:
the check still counted 892 unpaired RTL registers and 77 unpaired
netlist registers, the next states that they feed still failed, and its
report notes no random runs. The list was taken out again.

``-keepdc`` on every ``opt`` pass, on ``opt_expr``, ``wreduce`` and the
``opt_merge`` ahead of the clock gates keeps those registers (s3), as in
synth-1. It costs 1,423 flops and 829.8 um2 over s2. Merging twins at the
last ``opt_merge`` alone (s4) saves 551.7 um2 of that but leaves the twins
unpaired, and ``opt_expr`` without ``-keepdc`` (s5) saves nothing (8.3
um2 more), so the cost lies in the kept registers and their input logic
rather than in logic that ``-keepdc`` leaves unsimplified.

Result
------

On s3's netlist the check proves every output, every macro input and
48,004 of 48,007 next states. The three left are bit 5 of
``u_xform.u_quant.s2_product`` words 0, 1 and 3, a restructured product,
and 64 random runs of 20,000 cycles found no difference::

    pass random | 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 3 of 146282 compare points rest on 20000 random cycles
    fail pending/* | nothing fails under the pending row blackbuck_cmd:rtl: remove the row

The run's only failing item is the pending row for ``rtl``, which stands
for the final netlist of a layout and stays until such a netlist passes.
No ``[[retimed]]`` entry is needed. Against main's synthesis of the same
RTL:

=====================  ==========  ==========  ===============
Figure                 s0 (main)   s3          Change
=====================  ==========  ==========  ===============
Cells                  209,457     214,275     +4,818 (+2.3%)
Flops                  46,605      48,004      +1,399 (+3.0%)
Clock gates            856         858         +2
Area (um2)             50,011.3    50,861.7    +850.3 (+1.7%)
=====================  ==========  ==========  ===============

``flow/synth.tcl`` now holds s3's steps with their reasons, and a
synthesis from it gives a netlist identical to s3's (``build/s3c``, and
``build/s3d`` from the script as committed with this record).

s6 puts ``opt_mem`` back into s3's steps. With ``-keepdc`` it drops 110
flops and 52.3 um2 that s3 keeps, and every RTL register finds a partner
by name, but some partners hold another RTL bit: ``coef_info[10:0]`` and
262 next states differ
(``u_xform.staged_word``, ``feed_pending_data``, ``u_east.coef_entry``
and ``record``, ``d_high`` of lane 1, ``f_step``), and 402 points are
undecided. So ``opt_mem`` stays out, and s3 is the smallest of the
trials that passes. s6's first check was stopped by a SIGTERM after 519
s while another run held 30 GB, and it ran again.

Not run
-------

Only synthesized netlists were checked. The final netlist of a layout
from this synthesis, which the pending row for ``rtl`` stands for, was not
built, so whether placement, repair and scan keep the pairs is not known.
``equiv`` compares the final netlist with the synthesized one and needs a
routed database, so it was not run; ``lock`` and ``design`` pass on the
same worktree (``--out build/signoff/eq-s2``). The floorplan, timing,
gate-level simulation and the floorplan check's utilization were not run
on the new netlist. synth-1 measured 53.0% utilization of the frozen
outline for 1.7% more area, outside the floorplan check's point, and s3
adds the same share, so the change is expected to fail that check in CI
as synth-1's did.
