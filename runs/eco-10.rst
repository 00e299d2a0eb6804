eco-10: registers may go slower for hold in the flavour swap stage
==================================================================

eco-9 left 50 hold endpoints under the swap stage's 5 ps margin at FF,
with the worst at -10.7 ps, on scan shift paths where one register's
``QN`` drives the next register's ``SI`` with no cell between. The stage
kept every register's master, so these paths had nothing to swap. From
commit d8bedca on, a register may change to a slower flavour for hold,
under the same rule as any other cell: its output must keep
``SWAP_HOLD_SETUP_SLACK_PS`` (60 ps) of setup slack afterwards. Registers
still never go faster.

The run is ``make eco-swap`` on a trial folder that holds eco-9's input,
flow-20's ECO database and its extraction (``11_eco.odb`` and
``11_eco.spef``), with four threads: 9 min 11 s, 12.5 GB peak.

::

    swap: min round, 238 endpoints under 5 ps, 884 cells slower
    swap: min round, 16 endpoints under 5 ps, 18 cells slower
    swap: min round, 11 endpoints under 5 ps, 0 cells slower
    swap: 609 swaps for setup, 902 for hold

======================================  ============  ============
Stage's own extraction, ``func``        eco-9         eco-10
======================================  ============  ============
Setup at SS                             -24.6 ps      -24.6 ps
Hold at FF                              -10.7 ps      -1.7 ps
Cells swapped for setup / hold          609 / 723     609 / 902
======================================  ============  ============

The worst hold path left is a scan shift path whose launching register is
already of the slowest flavour and whose capture clock arrives 62.8 ps
after the launch clock (``g_lane[2].u_lane.g_side[0].ring[689]`` to
``ring[390]``); the next ones, at +2.7 ps, run from ``coef_ready`` to
``u_east``'s slot registers. Sign-off was not run on this database, and
the ``shift`` mode's figures are sign-off's only.
