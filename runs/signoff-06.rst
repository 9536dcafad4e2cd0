Release 1.1 run
===============

This is the run behind release 1.1. A clone of main was made at commit
1d4ea66 with an empty build folder, and ``make base-gds THREADS=8`` built
release 1.0 there from its own commit (05:47 to 07:09 UTC on 2026-12-26).
``make base-record`` then ran release 1.0's sign-off on that rebuild against
its recorded figures (07:10 to 07:42). The clone was moved to commit 8024678,
whose changes touch no input of the base, and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran there from 08:26, remaking nothing of the base.
The sign-off command ended ``SIGNOFF FAIL`` on routing and drc, and passed
every other check that it ran, ``frozen`` and ``equiv`` included.

Release 1.0 rebuilt
-------------------

The rebuild is not bit-exact: two cells were mirrored differently at
placement than in signoff-05's build, and the tree's repair then placed
1,174 cells differently. Release 1.0's own sign-off on the rebuild, against
its recorded figures (``runs/release-1.0/signoff.csv``), passed::

    PASS  routing      5 of 5 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS dronero_ore: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-05)
     - rebuild
   * - setup WNS, SS (ps)
     - +5.4
     - +5.1
   * - hold WNS (ps)
     - +5.6
     - +3.8
   * - cell area (um2)
     - 10,664.4
     - 10,664.4
   * - wire length (um)
     - 673,094
     - 673,080
   * - power (mW)
     - 92.41
     - 92.41

In the release run itself ``SIGNOFF_ARGS=--record`` reached the base's
sign-off through the environment, so that run wrote the base's figures
instead of comparing them (``N/A record``, SIGNOFF PASS otherwise), and the
RC fit's dependency ran the base's sign-off a second time. Both are fixed in
flow/eco.mk after the run; the comparison above is the run before, on the
same database.

The layer RC fit and the stage margins come from this rebuild: 57.4% of
nets over 20 um within 10% (fails, as in release 1.0), global-route WNS
+8.5 ps against sign-off's +5.1 ps (within 25), and stage margins of 190,
120 and 40 ps (place, tree, global route), which passed.

ECO
---

::

    eco patch: 234 cells added (33 flops, 0 delay cells), 312 fillers removed, 288 nets to route
    eco route: 700 nets rerouted, 0 left without wire, 85 markers left after 1 attempts, 304 markers on the start's wires alone
    eco setup: before, ss setup WNS 0.7 TNS 0.0, hold WNS 12.4 TNS 0.0 ps
    eco setup: after, ss setup WNS 5.1 TNS 0.0, hold WNS 12.4 TNS 0.0 ps
    eco setup: 13 cells swapped to another threshold voltage
    eco hold: 0 cells swapped to another threshold voltage

The patch and the route are described in run record eco-02. The route
changed the wires of 120 of the 9,149 nets kept as regular wires beside it,
which cost setup (+0.7 ps at SS after the route), and the threshold-voltage
ECO took it back to +5.1 ps with 13 swaps to a faster flavour in place.
Fill added 238 fillers. ``make gds`` took 26 minutes from the patch netlist
to the GDS.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  routing      4 of 8 items passed
            fail rules/Corner_Spacing/M3: 28 ... Corner_Spacing/M4: 2, Lef58EolKeepOut/M3: 12, Lef58SpacingEndOfLine/M3: 4
    FAIL  drc          3 of 4 items passed
            fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    SIGNOFF FAIL dronero_ore (not signed off): 26 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the clone has no locked copy beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-05)
     - release 1.1
   * - setup WNS SS / TT / FF (ps)
     - +5.4 / +161.5 / +218.0
     - +5.1 / +158.3 / +214.7
   * - hold WNS SS / TT / FF (ps), func and shift
     - +10.3 / +10.3 / +5.6
     - +12.4 / +13.1 / +3.9
   * - clock-pin slew at TT (sign-off)
     - 51.3 ps
     - 49.2 ps
   * - port skew (ps)
     - 29.3
     - 31.3
   * - drop VDD (sign-off's figure)
     - 1.51%
     - 1.51%
   * - routing markers, DRC
     - 0, 0
     - 46, 5 (M3.S.6)
   * - placed instances (sign-off's count)
     - 66,732
     - 66,966
   * - power
     - 92.4 mW
     - 92.5 mW
   * - frozen
     - -
     - 234 cells added, 0 removed, 13 resized in place, 0 moved, 664 nets rerouted

Our own checks
--------------

``make signoff``'s own steps: 6 of 8 passed beside the sign-off run, and 2
of 3 on the base.

* Scan shift through all 16 chains (1,662 shift cycles), the four-state run,
  SLVT share (1.2%, 819 of 66,966) and the floorplan and scan check (clk_core
  chains of 819 to 830 flops) pass.
* Size: 54,694 placed instances at placement (the base's, +1.3% against
  54,000), 66,975 in the final database, of which 234 are the ECO's cells;
  every other class is as in release 1.0.
* Clock report: clk_core mean 372.8 ps at SS (target 350 within 25), skew
  68.2, 65.5 and 63.7 ps at SS, TT and FF (under 80); clk_ctrl mean 413.8 ps,
  skew under 11 ps. It fails on the slew inside the tree, 181.5 ps at SS at
  the input of ``clkbuf_leaf_20_clk_core_trunk_2_net``, as in release 1.0.
* On the base: release 1.0's sign-off passed (above), the stage margins
  passed (190, 120 and 40 ps; 23,497, 24,201 and 26,045 endpoints meet them,
  none fails at sign-off), and the RC fit failed at 57.4%.

The whole ``make signoff`` took 51 minutes (08:26 to 09:17), of which the
ECO's stages took 26 and the sign-off run 17.

Hand-off views
--------------

``make views`` in the same clone built every view from the release 1.1
database, and each passed its check. The timing models agree with flat timing
within +0.6 ps (SS), +0.4 ps (TT) and +0.3 ps (FF) on the late and the early
side, 24 figures a corner.

What failed or was not run
--------------------------

* Routing and drc fail, as above. Each marker lies between a wire that the
  ECO's route laid or changed and a neighbour; seven route set-ups are in
  eco-02.
* The route step lists 700 nets as rerouted; 66 of them are named only by
  its checker's markers and were not routed again, so the list is a
  superset (sign-off counts 664 rerouted nets). The step lists such nets
  only when another attempt routes them since commit 96a3c3b.
* The base's record comparison comes from the run before this one, on the
  same database, as described above.
