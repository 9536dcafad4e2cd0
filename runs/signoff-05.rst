Release 1.0 run
===============

This is the run behind release 1.0. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran once in a clean clone of commit 3ffa559 with an
empty build folder, from 00:13 to 01:52 UTC on 2026-12-26. The sign-off command
ended ``SIGNOFF PASS`` and wrote ``runs/signoff.csv``. Of ``make signoff``'s
own steps, our clock report failed on the slew inside the clock tree and the
RC fit on its share of nets; every other step passed.

What changed since signoff-04
-----------------------------

* Leaves are padded to within 30 ps of the latest sink on the estimate, in
  place of 50 ps, because signoff-03 and signoff-04 routed to 92.4 and 86.6 ps
  of skew at SS.
* Global route repairs slew and capacitance to a 30% margin, in place of 20%,
  because signoff-03 left four to six scan-enable pins 2% over the limit.
* A try at a 25 ps hold margin at global route (commit 23318d6) found 8,119
  endpoints under it and had not finished its first repair pass after half an
  hour; that run was stopped, and the margin stays at 15 ps.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 14 min
     - 54,694 placed instances
   * - clock tree
     - 11 min
     - clk_core mean 372.9 ps, sinks 363 to 413 ps at SS on the estimate (1,302 leaves padded); hold +15.5 / +15.5 / +15.0 ps
   * - global route
     - 14 min
     - no overflow, 28.9% of resources (M3 55.3%); SS setup +15.0 ps, hold +18.0 / +17.8 / +15.0 ps
   * - detailed route, 14 threads
     - 27 min, 29.5 GB
     - 0 violations
   * - ECO
     - 3.5 min
     - SS setup -39.9 to +5.4 ps with 1,784 swaps; no hold miss

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS dronero_ore: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-02
     - signoff-04
     - release 1.0
   * - setup WNS SS / TT / FF (ps)
     - +6.1 / +168.9 / +226.7
     - +5.0 / +166.5 / +223.9
     - +5.4 / +161.5 / +218.0
   * - hold WNS SS / TT / FF (ps)
     - -6.1 / +0.1 / -6.3
     - +1.6 / +2.9 / +4.8
     - +10.3 / +10.3 / +5.6
   * - clock-pin slew at TT (sign-off)
     - 82.4 ps, 39 pins over
     - 58.1 ps
     - 51.3 ps
   * - port skew, clk_core at SS
     - 31.3 ps
     - 46.9 ps
     - 29.3 ps
   * - drop VDD / VSS
     - 15.1% / 28.5%
     - 1.50% / 1.41%
     - 1.51% / 1.42%
   * - DRC, router violations
     - 4 grid rules, 0
     - 0, 0
     - 0, 0
   * - placed instances (sign-off's count)
     - 63,314
     - 64,985
     - 66,732
   * - power
     - -
     - 85.1 mW
     - 92.4 mW
   * - verdict
     - FAIL
     - FAIL on a stale pending row, then PASS
     - PASS

Our own checks
--------------

* Scan shift through all 16 chains (1,640 shift cycles), the four-state run,
  SLVT share (1.2%) and the floorplan check pass.
* Size: 54,694 placed instances at placement, +1.3% against 54,000; 66,741 in
  the final database. Of the 12,047 added, 7,927 are hold cells, 2,571 tree
  buffers (1,302 of them leaf pads), 1,093 gate clones, 1,037 tree and route
  repair buffers and 968 port buffers.
* Clock report: clk_core mean 368.8 ps at SS (target 350 within 25), skew
  71.1 / 68.2 / 66.2 ps at SS / TT / FF, all under 80; clk_ctrl mean 412.7 ps,
  skew under 9 ps. It fails on the slew inside the tree: 188.3 ps at SS at the
  input of ``clkbuf_leaf_20_clk_core_trunk_2_net`` on the builder's upper
  levels, against 60 ps at every pin (cts-03).
* RC fit: 57.1% of 8,049 nets over 20 um within 10% against 90% (fails);
  global-route WNS +8.1 ps against sign-off's +5.4 ps, within 25 (the routed
  wires read -39.9 ps before the ECO).
* Stage margins: 190 ps at placement, 120 ps at the tree, 45 ps at global
  route, from the worst loss among endpoints under 235 ps at each stage;
  23,497, 24,201 and 25,899 endpoints meet them, and none of those fails at
  sign-off. The placement and tree margins are over 10% of the period because
  the SI pins' chains are stitched again after the tree, so their earlier
  slacks belong to other paths.

Hand-off views
--------------

``make views`` in the same clone built every view from the release database,
and each passed its check: the abstract (979 signal pins, supplies on M9, M1
to M8 obstructed), the netlist, the SPEF of each corner read back with no node
lost, the SDC of each mode read back unchanged, and the SS, TT and FF models
within 0.6 ps of flat timing on the listed arcs against a 2 ps tolerance. The
models' earliest clock-to-output arrivals, which they do not hold, are 8 to 32
ps later than flat timing's.

New checks seen to fail
-----------------------

* The floorplan check, with the block's frozen outline set 2.16 um taller in a
  copy of the set-up, failed on this run's database: ``FAIL: core 139.104 x
  224.640 um, frozen outline 139.104 x 226.800 um``.
* The views' net-name check failed on signoff-02's routed database, whose trunk
  nets share their buffers' names: ``ERROR: 3 nets named like an instance:
  clk_core_trunk_0 clk_core_trunk_1 clk_core_trunk_2``.
* The size check failed when given a final database as the placement one
  (63,323 instances, +17.3% against 54,000), and the clock report fails on
  this run's tree slew.

Not run
-------

The delay-cell ECO (``make eco-reroute``) was not run on this database.
