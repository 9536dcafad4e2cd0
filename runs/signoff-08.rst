Release 1.2 run
===============

This is the run behind release 1.2. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran once in a clean clone of commit cf17d16, with the
locked copy beside it and an empty build folder, from 01:55 to 03:51 UTC on
2026-12-27. It built revision 2 from its RTL by the whole flow to GDS and
signed it off. The sign-off command ended ``SIGNOFF PASS`` with ``lock``
judged, and wrote ``runs/signoff.csv``. Of ``make signoff``'s own steps, 17
passed and 2 failed: the count of clock metal over spare cells (63 shapes
over 57 spares) and the layer RC fit (55.3% of nets within 10%). Both are
listed in signoff/pending. ``make views`` on the run's database passed.

A second clean clone of the same commit, at another path, ran ``make gds
THREADS=8`` alongside it, and ``make compare-builds`` compared the two
(below).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - what it did
   * - synthesis, floorplan, grid and placement
     - 9 min 34 s (01:54:56 to 02:04:30)
     - -
     - 55,417 placed instances at placement with the 660 spares (+2.6%
       against 54,000), placement and scan stitch as in trial-01
   * - tree
     - 7 min 48 s
     - 2.3 GB
     - driver sizes on the placement estimate: 37, 18 and 11 nets over 50
       ps in three rounds; hold repair at 30 ps on the crossings (178 cells),
       then 15 ps (61 cells) and 8 ps on in-leaf scan-in pins (1 cell);
       setup +0.2 ps, hold +10.3 ps at FF on the estimate
   * - global route
     - 16 min 37 s
     - 3.4 GB
     - driver sizes on global-route wires: 15, 6 and 5 nets over 52 ps, 11,
       2 and 1 drivers changed (the rest driven by the largest clone, onto
       register pins); two repair rounds with 10 and 17 crossing cells and
       11 others; no overflow; setup +10.7 ps, hold +12.2 ps at FF
   * - detailed route
     - 30 min 39 s
     - 28.6 GB
     - 0 violations
   * - timing ECO
     - 3 min 48 s
     - 2.3 GB
     - setup at SS +0.7 to +8.3 ps by 51 flavour swaps; leakage step not
       run (off in the block's ECO settings); hold at the three corners
       +1.6 to +3.3 ps by 1 swap
   * - fill and GDS
     - 25 s
     - 1.0 GB
     -
   * - sign-off
     - 25 min 40 s
     - -
     - alongside the second build's detailed route
   * - own checks
     - 21 min 56 s
     - -
     - listed below

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  crossings    3 of 3 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 223 s
    PASS  electrical   13 of 13 items passed, 225 s
    PASS  corners      11 of 11 items passed, 229 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  lvs          7 of 7 items passed, 264 s
    PASS  macros       11 of 11 items passed, 793 s
    PASS  coverage     3 of 3 items passed, 1034 s
    PASS  bench        16 of 16 items passed, 1041 s
    PASS  exceptions   3 of 3 items passed, 1120 s
    PASS  clocks       16 of 16 items passed, 1121 s
    PASS  constrained  19 of 19 items passed, 1121 s
    PASS  sdc          23 of 23 items passed, 1124 s
    PASS  rtl          6 of 6 items passed, 1163 s
    PASS  routing      5 of 5 items passed, 1197 s
    ...
    PASS  mutants      2 of 2 items passed, 1517 s
    PASS  ir           2 of 2 items passed, 1532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dronero_ore: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines left out between ``routing`` and ``mutants`` are the passing
``drc`` and ``gatesim`` checks. ``drc`` found 0 judged markers and 17,172 in
the rules that stock blocks break too, which it does not judge.

Targets
-------

Release 1.1's figures are from signoff-07 and from power-01 (its baselines).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1
     - release 1.2
     - met
   * - ``power_mw`` at TT, same workload
     - at most 87 mW
     - 92.48
     - 79.46
     - yes
   * - ``clock_power_mw`` at TT
     - at least 30% below 1.1's
     - 19.35
     - 7.00 (-63.8%)
     - yes
   * - slew at every clock pin of the tree at SS (our clock report)
     - 60 ps
     - 181.5 ps, 147 tree pins over
     - 0 of 1,698 tree pins and 0 of 12,701 sinks over; worst clock pin
       56.7 ps (a register pin)
     - yes
   * - ``clk_core`` mean insertion at SS, routed; skew
     - 350 ps within 15 ps; 80 ps at every corner
     - 372.2; 68.2
     - 344.9; 44.7 SS, 34.0 TT, 33.7 FF
     - yes
   * - ``clk_ctrl`` mean insertion at SS
     - 420 ps within 15 ps
     - 414.6
     - 428.0
     - yes
   * - hold-fix cell area
     - at least 30% below 1.1's
     - 808.7 um2 (7,927 cells)
     - 315.2 um2 (3,092 cells, -61.0%)
     - yes
   * - spare cells
     - about 1% of placed instances, about 30 clusters
     - none
     - 660 (1.19% of 55,417 at placement) in 33 clusters, in place and
       unchanged at all six stages
     - yes
   * - clock metal on M1 or M2 over a spare
     - none
     - no spares
     - 63 shapes over 57 spares
     - no
   * - setup and hold, SS, TT and FF, func and shift
     - no endpoint under 0 ps
     - +5.3 / +2.6 ps
     - +8.3 / +4.1 ps
     - yes
   * - drop per rail, SLVT share
     - 3%, 25%
     - 1.51%, 1.2%
     - 1.50%, 0.5% (330 of 60,588 cells)
     - yes
   * - DRC, LVS, routing
     - clean
     - clean
     - clean (0 judged markers, 0 router violations)
     - yes
   * - bench figures, latency
     - unchanged
     - 16 of 16, 8 cycles
     - 16 of 16, 8 cycles, the same figures
     - yes

Our clock report on the final database (sign-off's extraction rules, each
corner in a session of its own; ``runs/release-1.2/clock_report.txt``)::

    clock     corner   sinks   mean_ps    min_ps    max_ps   skew_ps   slew_ps  verdict
    clk_core  ss       12343     344.9     324.9     369.6      44.7      56.7  ok
    clk_ctrl  ss         358     428.0     424.1     432.4       8.3      40.9  ok
    clk_core  tt       12343     262.6     246.9     280.9      34.0      46.4  ok
    clk_ctrl  tt         358     315.8     312.5     319.5       7.0      32.9  ok
    clk_core  ff       12343     216.2     202.6     236.3      33.7      45.0  ok
    clk_ctrl  ff         358     249.3     245.7     252.8       7.1      29.8  ok

Sign-off's own clock figures: clock-pin slew 42.3 ps at TT, port skew 18.2
ps, skew 42.7 ps.

Clock power by class
--------------------

From sign-off's ``power/instances.tsv`` at TT (``make clock-power``;
``runs/release-1.2/clock_power.csv``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (mW)
     - release 1.2 cells
     - release 1.2 (mW)
     - share
   * - trunk and upper levels
     - 1.186
     - 377
     - 2.219
     - 31.7%
   * - leaf drivers
     - 0.454
     - 99
     - 0.467
     - 6.7%
   * - leaf pads
     - 13.359
     - 0
     - 0
     - 0
   * - gate clones
     - 1.967
     - 1,222
     - 2.112
     - 30.2%
   * - sink pins
     - 1.13
     - 12,701 pins
     - 1.132
     - 16.2%
   * - wire
     - 1.26
     - 1,609 nets
     - 1.072
     - 15.3%
   * - total
     - 19.35
     - 1,698 cells
     - 7.002
     - 100%

The 2,257 BUFx12f leaf pads are gone; the trunk, its taps and the tap pads
(BUFx2) now sit in the upper levels and cost 1.0 mW more than release 1.1's
three trunk buffers and builder levels did.

Hold-fix cells by class
-----------------------

``make hold-classes`` on the final database, classes at FF on sign-off's
extraction, power at TT (``runs/release-1.2/hold_cells.csv``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 cells
     - release 1.1 um2
     - release 1.2 cells
     - release 1.2 um2
     - release 1.2 mW
   * - SI
     - 5,624
     - 573.96
     - 936
     - 95.53
     - 0.033
   * - functional
     - 1,357
     - 138.29
     - 1,363
     - 138.76
     - 0.162
   * - port
     - 822
     - 83.83
     - 586
     - 59.81
     - 0.107
   * - crossing
     - 124
     - 12.66
     - 207
     - 21.13
     - 0.0002
   * - total
     - 7,927
     - 808.74
     - 3,092
     - 315.22
     - 0.301

3,069 of the cells are HB4xp67 (RVT), 12 BUFx2 and 11 BUFx4 (SLVT). The tree
stage's repair put in 240 of them.

The two clocks
--------------

``clk_ctrl`` now arrives 83.1 ps after ``clk_core`` at SS by our report's
means (release 1.1: 42.4 ps); sign-off's arrivals give 88.4 ps. Timed on
sign-off's extraction of this run's database (a session of our own, outside
the repository): core-to-control reads have +10.1 ps of hold at FF at the
worst (``u_counters.rejects[7]`` to ``u_ctrl.axi_rdata[7]``), held there by
207 crossing cells (release 1.1: 124); control to core has +240.0 ps of
setup at SS at the worst (``u_ctrl.cmd[82]`` to the ``scan_out[15]``
output), and +25.0 ps of hold at FF. Release 1.1's cross-clock setup was not
measured.

Worst paths
-----------

* setup at SS: ``u_seq.queue.head[0]`` to
  ``u_emit.g_lane[1].u_format.low_half[96]/D``, +8.3 ps (the next two +9.6
  and +9.8 ps);
* hold at FF, func and shift alike: the shift path
  ``u_emit.g_lane[1].u_format.low_half[110]/QN`` to
  ``u_seq.queue.slot[7].stored[230]/SI``, +4.1 ps, between two clock leaves
  (launch at 186.9 ps, capture at 235.7 ps); the next, into the SRAM
  ``u_seq.bank[1].ram.macro``, +8.0 ps;
* hold at SS: ``u_seq.update.up_disp[286]`` to
  ``u_seq.queue.slot[5].stored[286]``, +24.9 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - scan shift
     - pass: 16 chains, 0 broken, 66 spare flops on none, 1,648 shift
       cycles
   * - four-state reset run (xcheck)
     - pass after 6,308 cycles
   * - size
     - pass: 55,417 placed instances at placement, 60,597 in the final
       database (3,092 hold, 1,169 clones, 476 tree buffers, 660 spares)
   * - SLVT share
     - pass: 0.5%
   * - clock report
     - pass: every target met (above)
   * - floorplan and scan check
     - pass
   * - spares at placement, tree, global route, route, ECO, final
     - pass at each: 660 in place, none moved, changed or gone
   * - clock metal over spares
     - FAIL: 1,611 routed clock nets, 63 of their M1 or M2 shapes over 57
       spares in 15 clusters, all on the output nets of gate clones (M2 runs
       of 0.1 to 3 um along a cluster's row and their vias to M3)
   * - layer RC fit
     - FAIL: 55.3% of 7,787 nets over 20 um within 10% (90% asked); median
       +2.0%, 5th to 95th percentile -13.7% to +45.8%; global-route WNS
       13.7 ps against sign-off's 8.3 ps (+5.4, within 25)
   * - stage margins
     - pass: 175, 140 and 50 ps at placement, tree and global route, none
       of the endpoints that meet them fails at sign-off
   * - clock power by class
     - pass: classes sum to sign-off's 7.002 mW
   * - hold classes
     - pass

Two builds compared
-------------------

The second clone (``/work/rep12`` beside the first's ``/work/rel12``, the
same commit, its own empty build folder) built to GDS at eight threads, its
place, tree and global route alongside the first build's and its detailed
route alongside the first build's sign-off. ``make compare-builds``
(``runs/release-1.2/compare_builds.txt``)::

    same bytes  synth/dronero_ore.v
    same bytes  pnr/floorplan.odb
    same bytes  pnr/grid.odb
    same bytes  pnr/place.odb
    same bytes  pnr/cts.odb
    same bytes  pnr/groute.odb
    same bytes  pnr/route.odb
    same bytes  pnr/eco_setup.odb
    same bytes  pnr/eco_leakage.odb
    same bytes  pnr/eco.odb
    same bytes  pnr/final.odb
    dates only  pnr/final.gds (10412484 records equal, 201 date stamps left out)

Every database repeats byte for byte, global route included (place-03 had
seen global route store its access points in another order; this pair did
not). The build needs no root, mount, fixed path or fixed environment.

Views
-----

``make views THREADS=8`` in the same clone, on the run's database, passed
(03:47 to 04:03 UTC, beside the run's last own checks): the GDS, LEF,
netlist, the SDC of both modes (each read back the same, 2 clocks, 344
inputs, 635 outputs), and late and early timing models with a SPEF at each
corner, each corner in a session of its own. Every SPEF covers all 60,785
nets. The models agree with flat timing on the same database within 2.0 ps
on all 24 figures of their 6 arcs at each corner (worst +0.7 ps at SS, +0.4
ps at TT, +0.3 ps at FF).

Not run or open
---------------

* Clock metal over spares (DR-34): the flow has no remedy. The global
  router's clock layer range applies only above the leaves; a cut of M2's
  global-route capacity over each cluster kept no guide off them
  (groute-01). Every hit is a leaf net beside a cluster. Trials after this
  run, from its tree, are in spares-02: 13 shapes over 6 spares with the
  capacity cut widened to whole gcells, 3 over 1 with a placement keep-out
  ring as well.
* The layer RC fit, as in every release (signoff/pending).
* The trunk routes on M4 and M5, not M6 and M7 as the plan has it: global
  route puts it on M6 and M7 once the clock range starts there (groute-01),
  but the insertion drift was measured with M4 and M5 and no detailed route
  was run with it.
* The leakage step was not run (off in the block's ECO settings, eco-04).
