Grid redesign on copies of signoff-02's databases
================================================

The first grid failed sign-off on drop (15.1% VDD, 28.5% VSS), one VDD to VSS
short on M8 and four via and M8 rules, for the causes written in signoff-01's
record. The grid of commit 6a61ff4 replaces it with the design in the plan's
power section: a 0.144 um M8 strap of its own net on every rail, across the
macros, 1.6 um M9 straps at 5.4 um, single-cut rail stacks under every second
M9 strap and single-cut macro columns, with the bumps re-planned and the feed
points regenerated.

No flow was run end to end. The grid stage ran on three copies of signoff-02's
databases:

* ``floorplan.odb``, for the grid alone: the kit's deck on a GDS of the supply
  nets (``scripts/grid_drc.sh``, the deck at 4 threads, M1 and V1 left out
  because the rails and their V1 arrays are pdngen's as before), and our own
  check of shorts, stacks and track share (``scripts/check_grid.tcl``).
* ``final.odb`` with its VDD and VSS special wiring and pins removed and the
  grid rebuilt, for sign-off's ir check (``--only ir``). Its signal wires were
  not rerouted, so some of them touch the new stacks. The ir check reads only
  the supply nets.
* ``place.odb`` rebuilt the same way, for a global route alone with the flow's
  layers, adjustment and pin access (``scripts/grid_groute.tcl``, 4 threads).
  The old grid was routed the same way on the original ``place.odb``.

The flow's own floorplan, grid and placement stages then ran at 41837bd from
the synthesized netlist of signoff-02 (4 threads). The grid stage took 9 s,
placement 7 minutes at 1.3 GB, and the placement report and the floorplan and
scan check both passed.

The tree and the flow's global route (``ROUTE_STAGE=groute``) followed on
that placement, so the first global route of the stage compares directly with
signoff-02's ``groute.log``:

.. list-table::
   :header-rows: 1

   * - layer
     - resources, signoff-02
     - resources, new grid
     - usage, signoff-02
     - usage, new grid
   * - M2
     - 584,167
     - 585,124
     - 34.97%
     - 35.07%
   * - M3
     - 811,161
     - 849,977
     - 54.42%
     - 53.65%
   * - M4
     - 627,629
     - 634,905
     - 15.77%
     - 15.66%
   * - M5
     - 702,636
     - 744,152
     - 35.82%
     - 32.95%
   * - M6
     - 599,314
     - 601,885
     - 6.21%
     - 5.64%
   * - M7
     - 572,217
     - 603,250
     - 9.73%
     - 8.35%
   * - all
     - 3,897,124
     - 4,019,293
     - 27.95%, no overflow
     - 27.12%, no overflow

Wire length was 749,795 um against 749,137, and SS setup before repair
-32.1 ps against -62.2 ps. After the stage's repair, SS setup was +40.1 ps and
hold +5.7 ps (signoff-02: +40.1 and +6.1 ps), in 17 minutes at 3.2 GB. The
placement differs from signoff-02's, so only the resources follow from the
grid alone.

Sign-off's ir check on the old grid, with the old feed points, gave signoff-02's
figures again (15.059% and 28.451%), so the copy and the method agree with the
run. With the new bump plan the old grid still fails, so most of the gain is
the grid's:

::

    FAIL  ir  drop/VDD: 7.305 % (at most 3), 51.1 mV at hold12302 (2.403, 82.35)
              drop/VSS: 18.48 % (at most 3), 129 mV at u_seq.bank[4].ram.macro (58.472, 48.864)
    new grid:
          ir  drop/VDD: 1.6384 % (at most 3), 11.5 mV at u_seq.bank[6].ram.macro (58.472, 135.648)
              drop/VSS: 1.6516 % (at most 3), 11.6 mV at delaybuf_1_clk_core (47.358, 114.48)

The drop maps of the new grid (drawn by ``scripts/drop_map.py``, since
replaced in doc/img by the release run's) had no pixel
over 3%. What drop there is sits in short marks near the macros' edges and
near the east edge of the die.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first grid
     - this grid
   * - worst drop VDD / VSS, sign-off's ir check, old bump plan
     - 15.06% / 28.45%
     - -
   * - the same, new bump plan
     - 7.31% / 18.48%
     - 1.64% / 1.65%
   * - deck markers in rules that sign-off judges (M8.L.1, V6.S.1-2-3,
       V8.S.1-2, V8.W.1)
     - 4,996, 1, 7,878, 10,580
     - none
   * - deck markers in rules that stock blocks break too
     - M8.S.8 2,496, M8.W.2 19,126, V2.M3.AUX.2 2, V4.M5.AUX.2 2,
       V5.M6.AUX.2 3, V6.M7.AUX.2 2, V7.M8.AUX.2 6
     - M8.S.8 832, V5.M6.AUX.2 1, V7.M8.AUX.2 1
   * - VDD and VSS shapes overlapping on one layer
     - 12,294, all on M8
     - none
   * - rail pieces without a stack (of 2,111)
     - 0
     - 0
   * - rail stacks
     - 14,366, two cuts on each level
     - 7,145, one cut
   * - SRAM stacks
     - 3,939, two cuts on each level
     - 928 columns, one cut
   * - track share M3 / M4 / M5 / M6 / M7
     - 0.56 / 3.78 / 1.20 / 1.92 / 1.57%
     - 0.06 / 0.30 / 0.32 / 0.43 / 0.44%
   * - global route on the placed copy: overflow, usage, wire
     - 0, 26.41%, 705,457 um
     - 0, 25.49%, 702,087 um
   * - global-route resources M3 / M5 / M7
     - 811,161 / 702,636 / 572,217
     - 849,977 / 744,152 / 603,250

The deck runs hierarchically, so a marker inside a via cell counts once for
the cell, however often the via is used. The V5.M6.AUX.2 and V7.M8.AUX.2
markers are inside the kit's VIA56 and VIA78 and stand for every stack. M8.S.8
asks 1 um beside any M8 edge longer than 1 um, which the LEF's spacing table
(40 nm for straps under 0.5 um) does not, and it marks each pair of
neighbouring straps once. Sign-off judges none of these three. V4.M5.AUX.2 is
gone, because every V4 now sits under an M5 strip of its own width.

Checks seen to fail
-------------------

``scripts/check_grid.tcl`` exits 1 on the first grid (12,294 overlaps) and on
this grid with the stacks of the bottom VSS rail removed (one rail without a
stack). ``scripts/bump_sources.tcl`` exits 1 on a database without M9 straps,
the grid stage exits 1 when 300 columns are asked of the profile SRAM (it has
217 pins of each net), and ``scripts/grid_drc.sh`` exits 1 without a database.

Not run
-------

* Repair after global route, detailed routing and the later stages with this
  grid, and sign-off's drc, routing, lvs and grid checks on a routed block. The router's own checks of
  the stacks and patches are therefore untested.
* The deck on the full-chip GDS. Markers between the grid and signal wires can
  only be judged after detailed routing.
* The deck on M1 and V1, which the grid leaves as they were.
