Clock metal over spares after the release 1.2 run
=================================================

The release 1.2 run (signoff-08) has 63 clock shapes on M1 or M2 over 57
spares in 15 of the 33 clusters. Every one is on a leaf net, nearly all
gate clones' output nets, as an M2 run of 0.1 to 3 um along a cluster's row
and its vias to M3. The global router keeps clock nets to the clock layers
(M4 to M7) only above the leaves, so the leaves take M2 like signals.
groute-01 cut M2's global-route capacity over each cluster's outline and
kept no clock guide off the spares (540 to 531 pairs of a guide and a spare
under it).

These trials started from the release run's ``cts.odb`` (commit cf17d16)
and ran global and detailed route with the flow's commands outside make, at
7 or 8 threads for global route and 14 for detailed route, beside each
other and beside other runs. Each was judged by ``make check-spare-clock``
on its routed database (before the timing ECO, which changes no wire).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock guides over spares (pairs)
     - global route
     - detailed route
     - clock shapes over spares
   * - release 1.2 run
     - none
     - 611
     - no overflow, setup +10.7 ps
     - 0 violations
     - 63 over 57 spares
   * - A
     - M2 capacity cut to nothing over each cluster's outline widened by
       0.6 um on every side, so that whole gcells fall inside
       (``set_global_routing_region_adjustment``, 33 boxes)
     - 315
     - no overflow; setup +15.0, hold +12.2 ps at FF
     - 0 violations, 39 min, 28.7 GB
     - 13 over 6 spares
   * - C
     - A, and a ring of hard placement blockage 2.0 um wide beside and
       0.54 um above and below each cluster, so that no cell sits next to a
       spare (placement, tree and global route run again)
     - 0
     - placement HPWL 515,818 um against 495,571 (+4.1%); no overflow
       (28.7% of capacity used against 27.9%); setup +15.1, hold +11.3 ps
       at FF
     - 0 violations, 40 min, 28.9 GB
     - 3 over 1 spare

In A the 13 shapes left are stubs of 0.2 to 1.3 um on four clone output
nets and one builder leaf net, each beside a register clock pin next to a
cluster: the capacity cut keeps the runs along a row off the clusters but
not a pin's own access.

In C the 3 shapes left are one 0.09 um M2 stub and its two vias on a
clone's output net (``u_seq.queue.slot[5].entry_clk_leaf61``) over the
spare flop ``spare_29_sdfh_1``. The ring cost 4.1% of placement wire length,
and the tree stage's setup slack at TT and FF fell (+103.0 and +155.1 ps
against +131.4 and +201.8 ps in the release run; SS, which binds, stayed at
0.0 ps after repair). The clock report, the timing ECO and sign-off were not
run on either trial.

The flow on main carries both as block settings left off (``spare_m2_cut``
and ``spare_ring`` in flow/dronero_ore/spares.tcl), so that main still
builds release 1.2's layout: a clean build of the commit that added them
(f583a3f) gave the release run's databases byte for byte through global
route (synthesis netlist, floorplan, grid, placement, tree, global route);
detailed route and later were not rebuilt. Turning them on is a change of
layout for a later release, which needs its own run.
