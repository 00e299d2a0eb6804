eco-11: the closing ECO on flow-21's database
=============================================

The closing ECO (``make close``, flow/eco.tcl and flow/eco_route.tcl
with ``ECO_INPUT=11_eco``, ``ECO_NAME=11_close`` and the settings of the
``closing eco`` group) repeats the ECO stage's repair on its routed
database and routes only the changed nets again. The trial ran it on
flow-21's database after the flavour swaps (build/eco11, whose
``11_eco.odb`` links to flow-21's ``11_eco_swap.odb``), with main's
scripts run one by one outside the stamps, four threads for the
sessions and eight for the route.

Why
---

flow-21's sign-off left setup -2.5 ps on one endpoint and -10.3 ps on
two outputs, hold -10.1 ps at FF on eight endpoints behind ``coef_ready``,
234 slew pins at SS and 14 inputs with no buffer. Each needs a buffer or
a resize, hence a route; the ECO stage's route of every net had given
back about 20 ps of setup (flow-21: 0.0 ps before it, -20.0 ps after).

First try
---------

Extraction of the input, 2 minutes. The repair buffered the 14 inputs,
inserted 302 buffers on 222 nets and resized 17 cells by repair_design
(with ``scan_en``'s case analysis lifted, as in the ECO stage), and 438
hold buffers in one round (hold on the flow's extraction +1.6 to +10.0
ps; setup -2.5 ps, no setup repair, since setup repair under the
incremental global route stopped with GRT-0703 in eco-1 and eco-2). It
changed 1,005 instances and 1,909 nets; the incremental global route
took the wires off those nets. (The database was written under a wrong
name, since a loop variable overwrote the stage's name; it was renamed,
and the script's variable has its own name since.)

The route of the changed nets stopped three times on a pin without an
access point, each time on a scan pin of an unchanged register beside
new buffers: ``g_lane[0].u_lane.g_cross.u_cross.shift_mask[0][8]/SE``
and ``g_lane[0].u_lane.u_satd.late[0][32]/SE`` in the first iteration
of the first two attempts, and after 16,963 and 6,225 markers in the
third attempt's iterations 0 and 1, ``u_xform.u_quant.s3_rate[1][0]/SI``
in its iteration 2. The stage then stops, as written after three
attempts (18:12 to 19:12, peak 29.4 GB).

Second try
----------

With the scripts of commit 16d7155: repair_design keeps ``scan_en``'s
case analysis (``CLOSE_REPAIR_SCAN_EN = 0``), and the new and resized
cells keep one site from their neighbours at their legalization
(``CLOSE_NEW_CELL_PADDING = 1``), from 19:14 on the same input. The
repair gave the same figures (14 inputs buffered, 302 buffers on 219
nets, 17 cells resized, 438 hold buffers, hold +10.0 ps, 1,005 cells
new or changed, 1,909 nets left without wires for the route).

The route stopped on the first try's first pin,
``g_lane[0].u_lane.g_cross.u_cross.shift_mask[0][8]/SE``, in its first
attempt's iteration 0 (19:42), so neither change removes the cause. The
run was stopped there, for the memory that the next flow's tree stage
needed.

Result
------

The closing repair itself works on the routed database and mends hold
and the unbuffered inputs, but a route of its changed nets alone does
not finish on this design: the pins without an access point are scan
pins of registers that the repair did not change. For two of them
(``u_satd.late[0][32]`` and ``u_quant.s3_rate[1][0]``), the repair run
once more on the same input with the second try's settings
(``11_probe_repaired.odb``) leaves the register, its place, its
neighbours in the row (fill aside) and the names of its SE and SI nets as
they were before the repair, so the cause lies outside the pin's own
row; which shapes take the access points away was not found. The ``closing eco`` group is
therefore set to pass the ECO stage's database on (hold iterations,
repair_design and input buffers off, commit after 16d7155), and the ECO
stage, which routes every net again, now buffers the unbuffered inputs
itself (``ECO_BUFFER_INPUTS``). Setup was not repaired, the swap and
final stages did not run, and nothing was signed off.

The committed settings were then run once on the same input: the stage
passed the database on, with its extraction, in 8 minutes
(``11_close.odb`` and ``11_close.spef``).
