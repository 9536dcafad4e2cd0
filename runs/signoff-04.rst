Release candidate
=================

This run was the first candidate for release 1.0; signoff-05 replaced it,
because this one missed the skew target at SS. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran in a clean clone of commit 3d145e8 with an empty
build folder, from 22:42 to 00:06 UTC. Every check of the sign-off run passed
except ``record``, which failed only because the pending list still held a row
for it ("nothing fails under the pending row dronero_ore:record: remove the
row"), and the step's own log was lost to a missing folder. Commit ace0cc3 on
main fixes those two and changes no stage's input, so
``make signoff`` in the same clone at ace0cc3 reused every stage by its
content hash and ran the sign-off command and our own checks again on the same
database. The figures below are from that run unless marked.

What changed since the third run
--------------------------------

Only the grid, after its design review (DR-8e to DR-8k): a column on every
macro supply pin (55 for each net on a bank, 217 on the profile SRAM), a stack
at any rail end more than one M9 pitch past the last, and feed points only on
straps with 1 um under a pad (135 VDD and 108 VSS points).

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
     - 8 min
     - clk_core mean 357.0 ps, sinks 339 to 413 ps at SS (747 leaves padded); hold +17.0 / +15.4 / +15.0 ps
   * - global route
     - 13 min
     - no overflow, 28.8% of resources (M3 55.6%); SS setup +15.0 ps, hold +19.0 / +17.6 / +15.0 ps
   * - detailed route, 14 threads
     - 26 min, 29.3 GB
     - 0 violations
   * - ECO, setup
     - 1.4 min
     - SS setup -37.5 to +5.0 ps with 1,046 swaps
   * - ECO, hold
     - 2 min
     - hold -0.7 ps on one endpoint by the ECO's own multi-corner timing, 9 swaps

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dronero_ore: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-03
     - release
   * - setup WNS SS / TT / FF (ps)
     - +6.0 / +156.1 / +227.8
     - +5.0 / +166.5 / +223.9
   * - hold WNS SS / TT / FF (ps)
     - +1.9 / -3.7 / -5.9
     - +1.6 / +2.9 / +4.8
   * - pins over the slew limit
     - 4 to 6
     - 0
   * - clock-pin slew at TT, worst
     - 49.0 ps
     - 58.1 ps
   * - drop VDD / VSS
     - 1.86% worst rail
     - 1.50% / 1.41% (10.5 mV at bank 6, 9.85 mV in the channel)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - placed instances (sign-off's count)
     - 64,136
     - 64,985
   * - SLVT share
     - 1.4%
     - 1.1%
   * - power
     - 82.4 mW
     - 85.1 mW

The ECO's own timing read -0.7 ps of hold on one endpoint with the three
corners in one session; sign-off, one corner at a time, finds none.

Our own checks
--------------

* Scan shift through all 16 chains (1,640 shift cycles), the four-state run,
  SLVT share and the floorplan check pass.
* Size: 54,694 placed instances at placement, +1.3% against 54,000; 64,994 in
  the final database. Of the 10,300 added, 7,468 are hold cells, 1,361 tree
  buffers, 1,093 gate clones, 968 port buffers (at placement) and 959 tree and
  route repair buffers.
* The clock report fails. clk_core: mean 350.6 ps at SS, skew 86.6 / 78.0 /
  73.4 ps at SS / TT / FF, over the 80 ps target at SS. clk_ctrl: mean 411.5
  ps, skew under 9 ps. The worst slew on the clock network is 175.7 ps at SS,
  on the builder's upper levels (cts-03), against our 60 ps limit at every
  pin; sign-off's bar on the sink pins passes at 58.1 ps.
* The RC fit fails its first target: 57.8% of 7,983 nets over 20 um within 10%
  against 90%. Global-route WNS +11.2 ps against sign-off's +5.0 ps, within
  its 25 ps; the routed wires read -37.5 ps before the ECO.
* Stage margins: 185 ps at placement, 130 ps at the tree, 55 ps at global
  route; 23,569, 23,809 and 25,828 endpoints meet them, and none of those fails
  at sign-off. The placement and tree margins are set by SI pins, whose chains
  are stitched again after the tree, and are over 10% of the period for that
  reason.

Hand-off views
--------------

``make views`` built every view from the release database and each passed its
check: the abstract (979 signal pins, supplies on M9, M1 to M8 obstructed),
the netlist, the SPEF of each corner read back with no node lost, the SDC of
each mode read back unchanged, and the SS, TT and FF models within 0.6 ps of
flat timing on the listed arcs against a 2 ps tolerance. The models' earliest
clock-to-output arrivals, which they do not hold, are 8 to 17 ps later than
flat timing's at FF.

Not run
-------

Nothing else; signoff-05 took the leaves padded to 30 ps and a 30% slew
margin at global route.
