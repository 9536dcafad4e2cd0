The timing ECO's clock step and hold buffers on the release 1.4 candidate
=========================================================================

This run tries the timing ECO's two new parts on the release 1.4 candidate's
routed database (signoff-10, commit ad4b0b7), before the release run of the
same flow. The candidate missed hold by 0.8 ps on one port path,
``ev_data[255]`` to ``u_seq.skid_data[255]``, whose only cell is an RVT port
buffer, so that no threshold-voltage swap could slow it; and our clock
report found two register clock pins over 60 ps at SS behind one
dispatch-queue gate clone.

Run
---

A copy of signoff-10's build folder, in a worktree at commit e80dcb1. The
ECO steps ran one by one at 6 threads (the flow pins 14), from the
candidate's ``route.odb``: ``ECO_STEP=clock``, ``setup``, ``leakage`` (off,
as in the flow), ``hold``, the ECO's route (``flow/lib/eco_route.py``) and
``ECO_STEP=check``, then the fill and GDS stages, from 00:51 to 01:38 UTC on
2026-12-28. ``signoff run signoff/dronero_ore.toml -j 2 --only
lock,slack,clocks,routing,drc`` then ran on that build with its own output
folder, beside the release run's detailed route.

Clock step
----------

At SS on the extracted wires, 7 clock pins were over the ECO's limit of
58 ps, the worst ``u_seq.queue.slot[4].stored[298]`` at 64.2 ps. Their nets
have two drivers, the gate clones ``u_seq.queue.slot[4].gate.u_cell_leaf20``
and ``u_seq.queue.slot[0].gate.u_cell_leaf20``, each an ICGx5 driving 10
registers spread over 33 um. Both moved from ICGx5_ASAP7_75t_L to
ICGx5_ASAP7_75t_SL in one pass, and no pin was left over 58 ps. A probe of
the slot 4 clone on the same extraction gave these slews at the two worst
pins:

.. list-table::
   :header-rows: 1

   * - master
     - stored[298]
     - stored[126]
     - arrival at stored[298]
   * - ICGx5_ASAP7_75t_L (as built)
     - 64.2 ps
     - 60.3 ps
     - 388.3 ps
   * - ICGx5_ASAP7_75t_SL
     - 57.9 ps
     - 53.6 ps
     - 378.6 ps
   * - ICGx8DC_ASAP7_75t_L (another outline)
     - 47.0 ps
     - 41.9 ps
     - 372.7 ps

The SLVT flavour keeps the outline and pins, so no wire changes; the larger
gates would need a new place. Setup WNS at SS stayed +32.6 ps; our hold
WNS at SS went from +0.2 to +0.7 ps.

Hold step
---------

Our timing at SS, TT and FF (the platform's extraction rules) put two
endpoints under the ECO's hold margin of 3 ps after the swap passes, which
found no cell to slow:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold before
     - setup before
     - hold after the route
     - setup after the route
   * - ``u_seq.skid_data[255]$_DFF_P_/D``
     - -3.5 ps
     - 386.7 ps
     - +11.8 ps
     - 359.4 ps
   * - ``u_ctrl.last_ring[10]$_SDFFE_PN0P_/D``
     - +1.8 ps
     - 528.8 ps
     - +13.7 ps
     - 501.7 ps

Each got one BUFx2_ASAP7_75t_R (``eco_hold_16872`` at 4.482, 74.250 um and
``eco_hold_16871`` at 36.234, 18.090 um), placed at its pin and legalised
with every other cell locked; no other cell moved. One buffer gained 15.3
and 11.9 ps of hold at FF and cost 27.3 ps of setup at SS, which the
block's ECO settings now quote (gain taken as 8 ps, cost as 30 ps).

ECO route
---------

The route took the 4 nets whose pins changed and 5 signal nets with M1 or
M2 metal over the new cells: 9 nets. No clock metal lay over a new cell.
The detailed route over the whole die ended after 2 iterations (6, then 0
markers by the router's count), changed no other wire and no clock wire,
and took 27.0 minutes at 6 threads with a peak of 14.2 GB.

The check step on the routed result found both endpoints meeting hold (the
table above) and our worst hold over the three corners at +3.0 ps. Run on
a copy of the database without the buffers (``eco_leakage.odb`` as its
input) with the same endpoint list, the check step failed as it should:
``ERROR: eco check: 1 endpoints with hold buffers still miss hold``
(``u_seq.skid_data[255]`` at -3.5 ps).

Sign-off
--------

``signoff run signoff/dronero_ore.toml -j 2 --only lock,slack,clocks,routing,drc``
on this build, 01:38 to 02:47 UTC, with the pending row for the hold miss
still in place:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - PASS
   * - slack
     - 36 of 37 items passed; the one that failed says that nothing fails
       under the pending row ``dronero_ore:slack:hold/*/FF`` and that the
       row should go. Hold +9.4 ps at FF, +16.7 at TT and +24.6 at SS, in
       func and shift; setup +32.6 ps at SS, +203.1 at TT and +254.7 at FF
       (func)
   * - routing
     - PASS, 5 of 5
   * - clocks
     - PASS, 16 of 16
   * - drc
     - PASS, 3 of 3 (the deck on 69 of the die's 345 windows, drawn by the
       command; whether they hold the two new cells was not looked up)

The other checks were not run on this build. Our clock report was not run
on it either; the ECO's clock step reads the same extraction at SS.

Decision
--------

Both parts go into the flow's ECO stage as tried, and the release run
builds the whole layout with them from an empty build folder.

Files
-----

``runs/eco-hold-01/``: the summaries of the clock, hold, route and check
steps, the check step's output on the database without the buffers, and the
sign-off command's verdict lines, each copied from the run's files.

Net names
---------

A second run of the hold step on the same input with the hold margin raised
to 12 ps (``ECO_HOLD_MARGIN=12``, a scratch build folder) put 173 buffers
ahead of 170 endpoints and listed 343 nets to reroute, 4 of them with
brackets in their names (``u_emit.sp_data\[230\]`` among them). The
database keeps such a name with its brackets escaped: ``findNet`` on
``u_emit.sp_data[230]``, the timing name that the step first wrote, returns
nothing, and on ``u_emit.sp_data\[230\]`` finds the net. The step lists
each net by its database name (commit 37d50da); the ECO's route fails on a
listed net that the database does not hold. The release's two buffers touch
no bracketed net, so its lists are the same either way. The scratch run was
not routed.

After commit f6e8b88 (behaviour unchanged: the hold step names the nets by
one procedure and no longer looks each one up again, since the route does),
the hold step ran again on the same input at 3 ps and at 12 ps, in scratch
build folders at 14 threads: ``eco_hold.odb``, ``eco_hold_cells.txt``,
``eco_hold_endpoints.txt`` and ``eco_hold_reroute.txt`` were the same bytes
as the earlier runs' at each margin. The ECO's route (flow/lib/eco_route.py),
given a list that holds ``u_emit.sp_data[230]`` by its timing name, stopped
before routing with ``ERROR: net u_emit.sp_data[230] to route is not in the
database``.
