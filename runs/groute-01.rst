Tree slew, crossing hold and clock metal at global route
========================================================

trial-01's second run (commit e0d401c, trial-01.rst) left three things open
before the release run: 12 tree pins over 60 ps of slew at SS, hold at FF on
two ``clk_core`` to ``clk_ctrl`` reads at sign-off (-3.1 ps), and clock metal
on M2 over spare cells. These runs read that run's databases against its own
sign-off extraction, changed the flow, and judged each change at global
route. The probe scripts that read the databases (slew at every tree pin,
one hold path, guides over spares, trunk guides by layer) were kept outside
the repository; what each measured is written here.

Slew on global-route wires
--------------------------

Slew at SS at every input pin of a tree cell (buffers and clock-gate clones,
1,631 pins), timed once on the global-route estimate of the run's
``groute.odb`` (fitted layer values, as the stage times it) and once on
sign-off's SS extraction of its ``final.odb``:

* every one of the 12 pins over 60 ps on the extraction read 56.7 ps or more
  on the estimate; the worst, the clock pins of the four bank 1 clones
  (``u_seq.bank[1].buffer.entry[*].gate.u_cell_leaf2/CLK``), 61.2 to 61.6 ps
  against 67.0 to 67.5 ps extracted;
* over the pins above 40 ps, extracted minus estimate lay between -9.6 and
  +5.9 ps, median -3.0 ps;
* on the estimate, 135 pins were over 50 ps, 58 over 52 ps, 24 over 54 ps.

The placement estimate that the tree stage sizes on had put the same pins
under its 50 ps goal, so the estimate at global route follows the routed
wires and the tree stage's does not. Global route now sizes the drivers
again on its own wires to 52 ps (``groute_clock_slew_goal``): the worst
difference seen, 5.9 ps, under 60 ps with 2 ps to spare. Each round changes
drivers inside an incremental global route and legalizes them
(flow/lib/clock_drivers.tcl, shared with the tree stage).

The first run of it stopped at the repair that follows with EST-0104
(inconsistent parasitics state): the driver swaps leave nets marked invalid
that a global-route estimate does not clear. A placement estimate ahead of
the global-route one clears them, and the second run went through.

Hold on core-to-control reads
-----------------------------

The failing read, ``u_seq.read_record[22]`` to ``u_ctrl.last_ring[11]/D``
at FF, on the global-route estimate and on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - part of the path
     - global route (ps)
     - extracted (ps)
     - change
   * - launch clock to the flop's clock pin (own trunk, two builder levels, clone)
     - 209.9
     - 190.4
     - -19.5
   * - clock-to-output and the read's wire and two cells
     - 97.6
     - 88.4
     - -9.2 (QN load 14.6 against 11.4 fF)
   * - capture clock to the flop's clock pin (13 root pads, three levels)
     - 270.8
     - 265.4
     - -5.4
   * - slack
     - +20.4
     - -3.1
     - -23.5

The core clock's trunk reads 19.5 ps faster on extracted wires, the control
clock's chain of pads only 5.4 ps, and the read's own wire 9.2 ps: these
reads lose hold from global route to sign-off that no path inside one clock
loses. The worst crossing read +15.2 ps at global route (``axi_rdata[11]``,
+2.3 ps at sign-off). Hold repair now takes the crossings first, to 30 ps at
the tree and at global route (``crossing_hold_margin``,
``groute_crossing_hold_margin``), with every other path cut for that pass
and the cuts taken back after it. The reset inputs' own hold exception was
checked to survive the cut and its removal (no path from either reset pin
before, during and after, on the run's ``groute.odb``).

Runs
----

Both ran from trial-01's second run's databases at 7 or 8 threads, outside
make.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - tree stage
     - global route
   * - A (tree and global route from that run's ``place.odb``)
     - crossings to 30 ps; sizing at global route; M2 capacity cut over the
       spare clusters (below)
     - 178 hold cells on the crossings, 61 and 1 in the other passes; hold
       after repair +25.4 / +20.3 / +10.3 ps at SS / TT / FF; 8 min 51 s
     - sizing: 17, 7 and 5 nets over 52 ps in three rounds, 13, 3 and 1
       drivers changed, the rest driven by ICGx5 clones (the largest clone,
       not in the size list) onto register pins; every tree pin 51.7 ps or
       less at SS on the estimate (28 over 50); worst crossing +30.2 ps at
       FF; 39 hold cells in round one, 31 in round two; setup +14.9 ps, hold
       +12.2 ps at FF (the 8 ps in-leaf scan margin); no overflow; 19 min 28
       s, 3.4 GB
   * - B (global route only, from that run's ``cts.odb``)
     - as A, with the clock layer range at M6 to M7 in place of M4 to M7
     - (that run's tree)
     - trunk nets (114) guided 720.5 um on M6 and 1,121.2 um on M7 and none
       lower, against 598.5 um on M4, 1,124.6 on M5, 109.4 on M6 and 27.4
       on M7 in run A; no overflow; setup +13.1 ps, hold +12.0 ps at FF

Clock metal over spares
-----------------------

The global router keeps clock nets to the clock layer range (M4 to M7 here)
only above the leaves: the leaf nets took M2 and M3 like signals, with M2
guides up to 9.7 um long (trial-01's second run's ``groute.odb``: 540 pairs
of a clock guide on M1 or M2 and a spare under it). Run A cut M2's
global-route capacity to nothing over each cluster's outline
(``set_global_routing_region_adjustment`` with an adjustment of 1.0 on 33
boxes), with no overflow; its clock guides still covered spares 531 times,
mostly single gcells at clock pins beside the clusters and runs of two to
four gcells along a cluster's row. The cut did not keep the leaves off the
spares and was taken out of the flow. The detailed router's own M2 use on
the leaf nets decides the routed count, which only a routed run shows.

Trunk on M6 and M7
------------------

Run B shows that the global router puts the whole trunk on M6 and M7 when
the clock range starts at M6, with no overflow and setup at +13.1 ps
(run A, from another tree-stage database: +14.9 ps). It also
moves every other clock net above the leaves to M6 and M7. It was not taken
into the release run: the tree stage aims at the target less the routed
drift, which was measured with the trunk on M4 and M5 (cts-05), and no
detailed route of it was run. Both are open.

Leakage step
------------

The timing ECO's leakage step (eco-04) is merged with the step off in the
block's ECO settings (``eco_leakage_step 0``), because on a routed database
of this tree it cut leakage at TT by 0.6% for 34 minutes. With the step off
the ECO hands ``eco_setup.odb`` on as ``eco_leakage.odb`` and says so in
its summary; this was run once on trial-01's second run's database.

Builds compared
---------------

``make compare-builds`` (scripts/compare_builds.sh) compares two build
folders stage by stage. Run on trial-01's two builds (3532c1a with the
mirroring pass, e0d401c without), it failed as it should: the synthesis
netlist, floorplan and grid the same byte for byte, placement different in
25,398 lines of sorted DEF (cell orientations, the mirroring pass), and
every later stage different; the leakage-step database missing from both.
