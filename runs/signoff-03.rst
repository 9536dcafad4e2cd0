Third whole sign-off run
========================

This run took the new grid, the hold and clock-tree changes and the corrected
size target through the whole flow and sign-off, by ``make signoff THREADS=8``
in a clean clone of commit ea003b7 with an empty build folder. It started at
21:58 and the last of our own checks ended at 23:30. The verdict was
``SIGNOFF FAIL`` on two items: one event-input endpoint missed hold by 5.9 ps
at FF, and four to six pins on the scan-enable nets of the gate clones were
2% over the 320 ps slew limit. The power grid, LVS, routing, DRC, the drop and
the clock-pin slew now pass.

What changed since the second run
---------------------------------

* The power grid is the one design of grid-01: an M8 strap on every rail,
  M9 straps at 5.4 um, single-cut rail stacks and macro columns, and the bump
  arrays of the new feed plan.
* Hold is repaired at SS, TT and FF from the tree on, to 15 ps at the tree and
  at global route, with the HB delay cells freed for hold repair alone.
* The scan chains are stitched again after the tree by clock leaf (cts-03).
* Each SRAM clock pin has a driver of its own; gate clones are bounded at 60
  um as well as 12 flops.
* Global route reads the fitted layer capacitance and repairs setup to 15 ps
  (rcfit-02).
* The outline is fixed in the block's set-up at 143.424 by 228.96 um.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 8 min
     - clk_core mean 350.1 ps, sinks 334 to 404 ps at SS; hold +17.3 / +15.9 / +15.0 ps (SS / TT / FF)
   * - global route
     - 12 min
     - no overflow, 28.7% of resources (M3 55.2%); SS setup +15.0 ps, hold +18.6 / +19.8 / +15.0 ps
   * - detailed route, 14 threads
     - 23 min, 28.7 GB
     - 0 violations
   * - ECO, setup
     - 1.4 min
     - SS setup -51.4 to +6.0 ps with 2,448 swaps
   * - ECO, hold
     - 2 min
     - hold -6.2 ps on one endpoint, no cell on its path to swap

Sign-off
--------

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/FF: 6 pins over; worst wire11247/A 0.3324 ns (at most 0.32),
                 u_emit.g_lane[0].u_format.u_pass2_gate.u_cell_leaf23/SE 0.3317 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.00593 ns (at least 0), ev_data[255] to u_seq.skid_data[255]$_DFF_P_/D;
                 1 of 27065 endpoints miss
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL dronero_ore (not signed off): 26 passed; failed: slack, electrical; open: record

.. list-table:: Against the second run
   :header-rows: 1

   * - figure
     - signoff-02
     - signoff-03
   * - setup WNS SS / TT / FF (ps)
     - +6.1 / +168.9 / +226.7
     - +6.0 / +156.1 / +227.8
   * - hold WNS SS / TT / FF (ps)
     - -6.1 / +0.1 / -6.3
     - +1.9 / -3.7 / -5.9
   * - hold endpoints missing
     - 20
     - 1
   * - clock-pin slew, TT
     - 82.4 ps, 39 pins over
     - 49.0 ps, none over
   * - drop (worst rail)
     - 15.1% VDD, 28.5% VSS
     - 1.86%
   * - VDD-VSS shorts, grid DRC rules
     - 1, 4 rules
     - 0, 0
   * - placed instances (final)
     - 63,323
     - 64,136 (sign-off's count)
   * - hold cells
     - 7,103
     - 7,120
   * - SLVT share
     - 3.4%
     - 1.4%

The hold miss is the event input ``ev_data[255]`` into ``u_seq.skid_data[255]``.
Global route timed it at +15 ps at FF, and the routed wires took 21 ps of it,
more than the 12 ps of drift that set the margin. The path has one cell, a
BUFx16f already in RVT, so the ECO's swaps cannot slow it. The slew misses are
2% over the limit, on the scan-enable net of the gate clones and one repair
buffer on it, which global route's 20% margin left too close. The next run
repairs hold to 25 ps and slew and capacitance to a 30% margin at global route.

Our own checks
--------------

* Scan shift through every chain, the four-state run, size, SLVT share and
  the floorplan check pass. Size: 54,694 placed instances at placement (+1.3%
  against 54,000), 64,145 in the final database; 7,120 of the difference are
  hold cells, 1,086 gate clones and 911 tree buffers.
* The clock report fails. On the routed wires clk_core has a mean of 340.8 ps
  at SS and a skew of 92.4, 81.9 and 75.9 ps at SS, TT and FF, over the 80 ps
  target at SS and TT. The earliest sinks are the gated flops of queue slot 6
  (309 ps) and the latest those of bank 1's write buffer (402 ps); the tree
  stage's estimate had them 70 ps apart, and routing moved the early leaves 25
  ps earlier. The next run pads leaves to within 30 ps of the latest sink on
  the estimate, in place of 50. The worst slew on the clock network is 179.5
  ps at SS at the input of ``clkbuf_leaf_20_clk_core_trunk_2_net`` on the
  builder's upper levels (cts-03); sign-off's bar on the sink pins passes at
  49.0 ps.
* The RC fit fails its first target: 57.6% of 7,974 nets over 20 um within
  10% of extracted capacitance. Its second target now passes: global-route WNS
  +4.5 ps against sign-off's +6.0 ps. That sign-off figure is after the ECO;
  the routed wires read -51.4 ps before it.
* Stage margins: 160 ps at placement, 130 ps at the tree and 50 ps at global
  route, from the worst loss among endpoints under 235 ps at each stage; 23,960,
  23,986 and 25,790 endpoints meet them, and none of those fails at sign-off.
  The placement and tree margins are set by SI pins, whose chains are stitched
  again after the tree, so their earlier slacks belong to other paths.

Not run
-------

The hand-off views were not built from this run. The record check has no
``runs/signoff.csv`` to compare with; the release run writes it.
