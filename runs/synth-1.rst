synth-1: register names kept through synthesis for the rtl check
================================================================

Sign-off's ``rtl`` check pairs every register of the final netlist with
the RTL's. On flow-6's netlists it failed on about 10,000 registers,
although ``equiv`` (synthesized against final netlist) and gate-level
simulation passed. The runs below are ``signoff run --only rtl -j 1`` on
synthesized netlists of the frozen RTL (commit 0c8e993), each read into a
database without placement, with its own ``--out``. They ran beside
flow-8's detailed route.

Causes
------

A register without a partner leaves every register that it feeds
unproved, so a few kinds of change cascaded:

- ``memory_share`` and ``opt_mem_widen`` packed array words together
  (``u_neighbor.top_cb``, 64 words of 10 bits, became two of 320), in 49
  arrays.
- ``memory_dff`` merged read registers into memory read ports, which
  ``memory_map`` then built again under new names (``u_east.record``, the
  west luma FIFO and 19 lookup tables).
- ``opt_mem`` dropped constant bit lanes of arrays and renumbered the
  rest, so that bit 16 of ``u_xform.staged_word`` held another RTL bit.
- ``fsm`` recoded ``u_ctrl.state``, ``u_xform.state`` and three
  ``first_length`` registers to one-hot.
- Registers without reset were merged with an identical twin or replaced
  by the constant they load (``u_luma_fetch.data_x[0]``, the bits behind
  ``dec_data[15:12]``). From unequal start states these are not equal to
  the RTL.

Fix
---

``flow/synth.tcl`` writes out synth's steps with four changes: no
``fsm``, ``-keepdc`` on the ``opt`` passes, ``wreduce`` and the
``opt_merge`` ahead of the clock gates, no ``opt_mem`` or ``memory_dff``,
and ``memory_share -nowiden``. Clock gating is unchanged.

Results
-------

=======================  ========================  =====================
Item                     Before (flow-6 synth)     After
=======================  ========================  =====================
Outputs proved           235 of 239                239 of 239
Next states proved       36,416 of 46,502          47,816 of 47,819
Registers without pair   1,477 RTL, 566 netlist    0
Macro inputs proved      1,730 of 2,034            2,034 of 2,034
Check time               1,123 s                   679 s
Cells after synthesis    209,242                   214,539
Area after synthesis     49,944.3 um2              50,813.1 um2
Flops                    46,422                    47,816
=======================  ========================  =====================

The three points left (``u_xform.u_quant.s2_product``, bit 5 of words 1 to 3)
rest on 64 random runs of 20,000 cycles without a difference, as the
check does for an incomplete proof. Gate-level simulation of the new
netlist passed all 22 runs (1,415 s) with the workload figures unchanged.
The run's only failing item was the pending row for ``rtl``, which stands
for the final netlist. The area grows 1.7%, because every register now
stays; timing with it has not been measured. flow-9 ran on the synthesis
before this change.

The change is not in main. With the outline frozen at freeze-1 the
larger netlist fills 53.0% of the core less the keep-out at the
floorplan, and the floorplan check, which holds that figure within one
point of the plan's 52%, fails on it. A pass of this synthesis with the
flow of flow-9 to the global route (``build/flow11``) also came out
worse on every figure: setup WNS -223.8 ps and TNS -96.0 ns, hold
-130.2 ps after 26,120 hold buffers, and an overflow of 340 on 333 edges
outside single clock nets (flow-9: -202.0 ps, -28.6 ns, -108.3 ps,
19,685 buffers, 102 on 101 edges).
It stays on the branch ``rtlnames`` (commit 34344d9) until either the
outline is sized again for it, which moves the grid and the die-area
goal, or the extra registers are accepted at 53%.
