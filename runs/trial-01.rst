A whole layout with the own trunk, spares and the SI hold margin
================================================================

This run builds revision 2 anew by the whole flow at commit 3532c1a, with
the spare cells fixed before global placement, the core clock's own trunk
(28 gate taps and 4 register taps, eight-way then four-way), tree buffers
sized to 55 ps at SS on the estimate, and hold repaired with the scan-in
pins at 8 ps and the rest at 15 ps. It is a trial of the next release's
flow, not a release run: the checkout was a worktree of this machine's
repository with ``build/tech`` and ``build/synth`` copied from an earlier
build of the same inputs, it ran beside other work, and the sign-off run
had no locked copy beside it, so ``lock`` was not judged.

Run
---

``make gds THREADS=8`` from 20:22 to 21:51 UTC on 2026-12-26 (the tree stage
was restarted once at 20:33 when its insertion setting changed), then
``signoff run signoff/dronero_ore.toml -j 8`` on its ``build/pnr/final.*``
(17 min), our clock report on the final database, ``make clock-power``,
``make hold-classes``, the spare checks at every stage, and the SLVT, size,
floorplan and scan checks.

.. list-table:: Stage times and peak memory
   :header-rows: 1

   * - stage
     - time
     - peak
   * - tree
     - 7 min 39 s
     - 2.3 GB
   * - global route with repair
     - 15 min 52 s
     - 3.2 GB
   * - detailed route (14 threads, 0 violations)
     - 44 min 46 s
     - 28.5 GB
   * - timing ECO, setup and hold
     - 3 min 46 s
     - 2.4 GB
   * - fill and GDS
     - 33 s
     - 1.0 GB

Sign-off
--------

::

    SIGNOFF FAIL dronero_ore (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  record       21 of 24 items passed, 0 s
            fail cell_area_um2: 9553.3, recorded as 10696 (within 214)
            fail power_mw: 79.28, recorded as 92.48 (within 1.85)
            fail wire_length_um: 6.491e+05, recorded as 6.7596e+05 (within 1.35e+04)

Every check passed but ``record``, which holds the figures to release
1.1's recorded ones and fails on the three that this layout changes by
design: less cell area, less power and less wire. A release run writes its
own record (``--record``). The bench figures are release 1.1's.

.. list-table:: Against the next release's targets
   :header-rows: 1

   * - figure
     - target
     - release 1.1 (signoff-07, power-01)
     - trial-01
   * - ``power_mw`` at TT
     - at most 87 mW
     - 92.48
     - 79.28
   * - ``clock_power_mw`` at TT
     - at least 30% below 1.1's
     - 19.35
     - 6.83 (-64.7%)
   * - ``leakage_power_mw``
     - cut by RVT swaps
     - 1.247
     - 1.228 (no leakage pass yet)
   * - slew at every tree pin at SS, our report
     - 60 ps
     - 181.5
     - 65.4 (13 of 1,656 tree pins over, 0 of 12,343 sinks)
   * - clk_core mean insertion at SS, routed
     - 350 ps within 15
     - 372.2
     - 349.0
   * - clk_core skew SS / TT / FF
     - 80 ps
     - 68.2 / 65.5 / 63.8
     - 43.1 / 37.3 / 36.7
   * - clk_ctrl mean insertion at SS
     - 420 ps within 15
     - 414.6
     - 429.0
   * - hold-fix cells, by class
     - area at least 30% below 1.1's
     - 7,927 cells, 808.7 um2
     - 2,314 cells, 235.9 um2 (-70.8%)
   * - setup WNS SS / TT / FF, func
     - 0 ps
     - +5.3 / +158.0 / +213.4
     - +5.8 / +149.5 / +205.9
   * - hold WNS SS / TT / FF, func and shift
     - 0 ps
     - +11.1 / +12.0 / +2.6
     - +3.4 / +4.3 / +0.3
   * - IR drop
     - 3% per rail
     - 1.51%
     - 1.50%
   * - SLVT share
     - 25%
     - 1.2%
     - 0.6% (333 of 59,808)
   * - DRC, LVS, routing
     - clean
     - clean
     - drc 0, lvs pass, routing 0
   * - spare cells
     - about 1%, about 30 clusters
     - none
     - 660 in 33 clusters, every one in place at place, cts, groute,
       route, eco and final
   * - clock metal on M1 or M2 over a spare
     - none
     - no spares
     - 55 shapes over 45 spares (fail)

Clock power by class (``make clock-power``, sign-off's instances table at
TT, classes add up to ``clock_power_mw`` exactly):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (mW)
     - trial-01 (mW)
     - trial-01 cells
   * - trunk and upper levels
     - 1.186
     - 2.046
     - 367
   * - leaf drivers
     - 0.454
     - 0.469
     - 100
   * - leaf pads
     - 13.359
     - 0
     - 0
   * - gate clones
     - 1.967
     - 2.121
     - 1,222
   * - sink pins
     - 1.130
     - 1.132
     - 12,701 pins
   * - wire
     - 1.256
     - 1.059
     - 1,599 nets

Hold-fix cells by class (``make hold-classes``, classed at FF): SI 278
cells (release 1.1: 5,624), functional 1,318 (1,357), port 582 (822),
crossing 136 (124). The tree stage inserted 252 hold cells and global route
56; the timing ECO swapped 76 cells for setup and 25 for hold, from -4.0 ps
of hold to 0.

What this leaves open
---------------------

* Thirteen tree pins routed to between 60.2 and 65.4 ps at SS, the worst at
  the input of a split copy of a BUFx24 and the rest at clone clock pins.
  The tree now sizes to 50 ps on the estimate (commit e0d401c).
* Clock metal over spares: 55 clock shapes on M2 (and M2/M3 vias) over 45
  spare cells, from leaf nets that run along a cluster's row. The guides
  already have them: global route gives ``clknet_leaf_8_clk_core_trunk_42_net``
  an M2 guide from x 34.2 to 38.2 um in the row of cluster 15, since it
  opens M2 and M3 to hops between neighbouring pins whatever the clock layer
  range. The flow does nothing yet to keep clock wire off the clusters; a
  capacity cut on M2 over each cluster in global route is the first thing
  to try.
* Hold at FF ends at +0.3 ps. The data endpoints were left at the first
  pass's 10.8 ps (the repair reported RSZ-0064, unable to reach 15 ps), and
  the ECO's flavour swaps took the last 25 misses to 0. A larger tail at
  sign-off would fail.
* The trunk runs on M4 and M5, not on M6 and M7 (cts-05).
* The build repeats through the tree stage only (place-03), and this run
  still had the mirroring pass.
* No leakage pass ran; ``make views`` and the RC fit and stage margins did
  not run on this build.

A second run at e0d401c
-----------------------

The same flow at commit e0d401c, with placement without the mirroring pass
(place-03) and tree buffers sized to 50 ps on the estimate, ran
``make gds THREADS=8`` from 22:35 UTC and routed with 0 violations at 23:33.
Only our clock report ran on its routed database before this record was
written; its timing ECO, GDS and sign-off had not finished.

::

    clock     corner   sinks   mean_ps    min_ps    max_ps   skew_ps   slew_ps  verdict
    clk_core  ss       12343     344.3     324.2     367.1      42.9      67.5  clock-pin slew over 60.0
    clk_ctrl  ss         358     433.4     428.4     439.8      11.4      40.3  ok
    clk_core  tt       12343     262.0     246.0     281.0      35.0      62.7  clock-pin slew over 60.0
    clk_core  ff       12343     215.7     201.5     234.2      32.7      64.0  clock-pin slew over 60.0

Twelve tree pins are still over 60 ps at SS (worst 67.5 ps), now the clock
pins of the ``u_seq.bank[1].buffer`` clones beside bank 1, so a tighter goal
on the estimate does not reach them. Their routed wires, not the estimate,
have to decide their drivers.

Its timing ECO ended with hold at -9.5 ps (TNS -67.1 ps) after 31 flavour
swaps, on ``clk_core`` to ``clk_ctrl`` reads, with clk_ctrl 89 ps after
clk_core at SS::

    -9.5 u_seq.read_record[22]$_DFF_P_ -> u_ctrl.last_ring[11]$_SDFFE_PN0P_   (D, FF)
    -6.0 u_counters.events[3]$_SDFFE_PN0P_ -> u_ctrl.axi_rdata[3]$_SDFFE_PN0P_ (D, FF)
    -1.2 u_emit.g_lane[0].u_format.low_half[310]$_DFF_P_ -> u_seq.update.up_disp[230]$_DFF_P_ (SI, FF)

A flop-to-flop read has no cell that a slower flavour can slow, so these
need their hold margin at global route to cover the crossings' own drift
(hold-01: -14.2 ps at FF at the 1st percentile from global route to
sign-off, worst -14.6 ps), or a delay cell after routing. The one shift
path runs between two leaves, which now keep the data margin (c108d2a).
trial-01 passed the same reads with clk_ctrl 80 ps after clk_core.
The second run's sign-off, started at 23:45, failed ``slack`` on exactly
these reads::

    fail hold/func/FF: -0.003086 ns (at least 0), u_seq.read_record[22]$_DFF_P_/QN to u_ctrl.last_ring[11]$_SDFFE_PN0P_/D; 2 of 27248 endpoints miss, by 0.003192 ns in all

