repair-12: placement and repair of the merged transform and costing branches
=============================================================================

``make repair FLOW_DIR=... THREADS=3`` in fresh build folders of a
worktree of main, on two commits: 065316e (branch ``xform9``, the 8x8
transform of xform-2 with the engine's rounding offset a stage ahead and
a second-candidate win's decision pushed with ``win_valid``, merged with
branch ``desc-cut``, the registered look-ahead rule and the lanes'
select copies of desc-1), and cff3cc7, which registers the winner rule in
a fourth cost cycle. Timing at SS with ideal clocks and placement
parasitics, as for the other repair runs. The floorplan reads 52.9% of
the core less the keep-out on both (the floorplan check allows 51 to 53).

=============================  ==============  ==============
Figure                         065316e         cff3cc7
=============================  ==============  ==============
WNS after repair (ps)          -54.8           -12.4
TNS after repair (ns)          -0.115          -0.054
Worst endpoint                 ``dq_data[30]``  ``u_xform.load_data[62]``
Area after repair (um2)        n/a             57,938
Logic cells (synthesis)        n/a             215,327
Registers                      n/a             47,361
=============================  ==============  ==============

On 065316e the worst path ran from ``u_xform.second_number_lower``
through the winner rule, whose select reaches every field of the
decision record, into the record registers ``dq_data``, which sit beside
``cmd_east``, their reader: 350 ps of wire buffers and 191 ps of wire
into the last pin. cff3cc7 registers the rule in the cycle before the
decision, so the decision comes one cycle later (bench-14: pair8 459 to
460). On cff3cc7 the worst endpoints are in ``cmd_xform``:
``dequant_left`` to ``load_data`` (-12.4 ps) and the engine's
``inverse`` to ``step`` (-12.3 ps). The logic cell count is
``signoff run --only size`` on this netlist (209,402 in repair-11, before
both branches). Nothing after the repair stage was run on either commit.
