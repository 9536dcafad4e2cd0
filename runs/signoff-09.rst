Release 1.3 run
===============

This is the run behind release 1.3. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran once in a clean clone of commit 62831ac, with
the locked copy beside it and an empty build folder, from 08:49 to
11:00 UTC on 2026-12-27. It rebuilt release 1.2 from cf17d16 by its own
flow, put revision 3 on it as a metal-only ECO with its spare cells, and
signed the result off. The sign-off command ended ``SIGNOFF PASS`` with
``frozen``, ``equiv`` and ``lock`` judged, and wrote ``runs/signoff.csv``.
Of ``make signoff``'s 23 steps, 21 passed and 2 failed: the count
of clock metal over spare cells (63 shapes over 57 spares, as in release
1.2) and the layer RC fit (55.3% of nets within 10%). Both come from release
1.2's layout, which a metal-only change keeps, and both are listed in
signoff/pending. ``make views`` on the run's database passed.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - what it did
   * - release 1.2, synthesis to GDS
     - 70 min 39 s (08:49:55 to 10:00:34)
     - 28.5 GB (detailed route)
     - ``git archive`` of cf17d16 into ``build/release-1.2/src`` and its
       own ``make final gds`` at eight threads: tree 8 min 38 s, global
       route 16 min 28 s, detailed route 33 min 23 s, timing ECO 3 min 43 s
   * - ECO patch
     - 7 s
     - 0.4 GB
     - 36 spares (34 gates, 2 flops), 80 nets touched; the committed
       used-spare list equals the one written
   * - ECO route
     - 14 min 4 s
     - 16.0 GB
     - 97 nets listed and 1 changed beside them rerouted, 0 left without
       wire, 0 clock wires changed, 0 router markers
   * - final database and GDS
     - 18 s
     - 0.7 GB
     - the routed database as it is; no cell and no fill added
   * - revision 3 synthesis
     - under 1 min
     - -
     - the reference of ``equiv``
   * - sign-off
     - 19 min 14 s
     - -
     -
   * - own checks
     - 24 min 20 s (10:35 to 11:00)
     - -
     - listed below

The rebuilt release 1.2 against signoff-08's build folder
(``scripts/compare_builds.sh``, runs/release-1.3/compare_start.txt): every
database the same byte for byte but the global route's, whose DEF and
guides are the same text (its access points are stored in another order,
as place-03 found), and the final database the same byte for byte; the GDS
the same but for its 201 date stamps. The ECO's start is therefore
release 1.2's final database. The ECO's final DEF is the same text as that
of the third trial in runs/eco-05.rst, and every sign-off figure equals that
trial's.

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  crossings    3 of 3 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  electrical   13 of 13 items passed, 171 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  corners      11 of 11 items passed, 178 s
    PASS  macros       11 of 11 items passed, 199 s
    PASS  bench        16 of 16 items passed, 203 s
    PASS  frozen       12 of 12 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 332 s
    PASS  exceptions   3 of 3 items passed, 610 s
    PASS  clocks       16 of 16 items passed, 611 s
    PASS  constrained  19 of 19 items passed, 611 s
    PASS  sdc          23 of 23 items passed, 612 s
    PASS  power        4 of 4 items passed, 650 s
    PASS  rtl          6 of 6 items passed, 696 s
    PASS  routing      5 of 5 items passed, 871 s
    PASS  ir           2 of 2 items passed, 877 s
    PASS  gatesim      24 of 24 items passed, 1007 s
    PASS  drc          3 of 3 items passed, 1076 s
    PASS  mutants      2 of 2 items passed, 1101 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dronero_ore: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized``
0, ``cells_moved`` 0, ``nets_rerouted`` 98. Every kept item (ports,
placement, base_layers, pins, pin_order, outline, clock_tree, M8, V7, M9,
V8) has 0 changes; ``frozen.except`` allows the two changes of the clock
tree, the used flops ``spare_01_sdfh_0`` and ``spare_30_sdfh_0`` joining
their leaf nets. ``equiv`` proved 12,687 registers' next states, clocks and
resets, 619 outputs and 653 macro inputs equal to the revision 3
synthesis.

Used spares
-----------

From ``flow/dronero_ore/eco_spares.csv`` (``make check-eco-spares``)::

    cluster 00: 11 used (AO22 1, INV 3, NAND2 3, NOR2 3, OAI21 1)
    cluster 01: 11 used (AO22 1, INV 2, NAND2 3, NOR2 3, OAI21 1, SDFH 1)
    cluster 06: 8 used (BUF 1, INV 1, NAND2 3, NOR2 3)
    cluster 09: 1 used (NAND2 1)
    cluster 12: 1 used (BUF 1)
    cluster 18: 1 used (BUF 1)
    cluster 30: 3 used (AO22 1, INV 1, SDFH 1)
    eco spares: 36 used in 7 clusters

The spare check passed on release 1.2's six stage databases with no used
spare, and on the ECO's patch, route and final databases with the list:
36 used, 558 unused beside 66 tie cells, none moved, resized, turned or
off its tie nets. None of the 57 spares under clock metal is used.

Targets against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-08)
     - release 1.3 (signoff-09)
   * - ``frozen``
     - not judged
     - passes; 0 cells added, removed, resized or moved; 98 nets
       rerouted
   * - ``equiv``, ``rtl``
     - pass against revision 2
     - pass against revision 3
   * - setup WNS SS / TT / FF
     - +8.3 / +146.6 / +200.4 ps
     - +8.3 / +145.3 / +200.3 ps
   * - hold WNS SS / TT / FF
     - +24.9 / +14.4 / +4.1 ps
     - +24.9 / +15.8 / +4.1 ps
   * - our clock report at SS
     - clk_core 344.9 ps, skew 44.7; clk_ctrl 428.0; worst pin 56.7 ps
     - clk_core 345.2 ps, skew 44.9; clk_ctrl 429.0; worst pin 57.0 ps,
       no tree pin or sink over 60
   * - skew TT, FF
     - 34.0, 33.7 ps
     - 34.0, 33.7 ps
   * - IR drop VDD, VSS
     - 1.50%, 1.39%
     - 1.50%, 1.39%
   * - SLVT share
     - 0.5%
     - 0.5% (330 of 60,588)
   * - DRC, LVS, routing
     - clean
     - clean
   * - bench figures, latency
     - 16 of 16, 8 cycles
     - 16 of 16, 8 cycles, with the revision 3 cases
   * - scan
     - 16 chains shift
     - 16 chains in 1,650 shift cycles; chain 15 (clk_ctrl) 359 flops and
       chain 11 (clk_core) 824, each with its used flop
   * - ``power_mw`` at TT
     - 79.46 mW
     - 79.47 mW (clock 7.01, leakage 1.23)
   * - clock metal over spares
     - 63 shapes over 57 spares
     - 63 over 57 (with the used-spare list), none used
   * - layer RC fit
     - 55.3%; global-route WNS +13.7 against +8.3 ps
     - 55.3%; +13.3 against +8.3 ps
   * - stage margins
     - met
     - met: 175, 140 and 50 ps, no endpoint that met its margin fails

New paths
---------

Read from the run's own extraction and constraints (the sign-off command's
SPEF and SDC of each corner, func mode) in a session of our own, through the
used spares:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - control flop ``spare_01_sdfh_0`` to core flop ``spare_30_sdfh_0`` (the
       crossing)
     - +573.6 ps
     - +173.5 ps
   * - core flop to the lanes' gate enables (the gated take)
     - +151.2 ps
     - +25.7 ps (its shift path into the next chain flop)
   * - the take's AO22 ``spare_30_ao22_0``
     - +110.1 ps
     - +135.5 ps
   * - the tail's AO22 ``spare_00_ao22_0``
     - +181.8 ps
     - +100.7 ps
   * - bit 0's stall NOR2 ``spare_00_nor2_0``
     - +162.5 ps
     - +171.1 ps
   * - into ``axi_bresp[1]``, ``axi_rdata[0]``, ``axi_rresp[1]``
     - +554.9, +329.3, +1,486.9 ps
     - +87.7, +163.7, +109.9 ps
   * - into the control flop's D
     - +479.7 ps
     - +83.8 ps
   * - into the two flops' SI
     - +1,005.6 and +2,175.2 ps
     - +30.4 and +23.6 ps

The worst setup path at SS is release 1.2's, ``u_seq.queue.head[0]`` to
``u_emit.g_lane[1].u_format.low_half[96]`` (+8.3 ps), and the worst hold
path at FF also (+4.1 ps).

Own checks
----------

Each step of ``make signoff`` after the sign-off command, with its time::

    gds passed in 5109 s
    signoff passed in 1154 s
    scan-shift passed in 294 s
    xcheck passed in 2 s
    size passed in 4 s
    slvt passed in 3 s
    clocks passed in 248 s
    floorplan passed in 23 s
    eco-spares passed in 1 s
    spares-place passed in 1 s
    spares-cts passed in 1 s
    spares-groute passed in 2 s
    spares-route passed in 2 s
    spares-eco passed in 2 s
    spares-start passed in 3 s
    spares-patch passed in 3 s
    spares-eco-route passed in 3 s
    spares-final passed in 3 s
    spare-clock FAILED in 6 s
    rc-fit FAILED in 194 s
    stage-margins passed in 177 s
    clock-power passed in 6 s
    hold-classes passed in 485 s

* scan-shift: ``scan shift: PASS, 16 chains, 1650 shift cycles``; the trace
  finds ``spare_30_sdfh_0`` on chain 11 (824 flops) and ``spare_01_sdfh_0``
  on chain 15 (359 flops), and the 64 unused spare flops on none.
* size: 55,417 placed instances at placement (+2.6% against 54,000), 60,597
  in the final database; slvt: 330 of 60,588 (0.5%).
* clocks: every target met (table above; runs/release-1.3/clock_report.txt).
* floorplan: the floorplan and scan targets met, both used flops on a chain
  of their own clock with SE on ``scan_en``.
* spare-clock (fails, pending row spare_clock_metal): ``63 over a spare``,
  the 57 spares of release 1.2's placement; the used spares' own nets do not
  count over them.
* rc-fit (fails, pending row rc_fit): 55.3% of 7,806 nets within 10%,
  median +1.8%, 5th to 95th percentile -13.8% to +45.7%; global-route WNS
  +13.3 ps against sign-off's +8.3 ps, within 25.
* stage-margins: 175, 140 and 50 ps at placement, tree and global route
  (release 1.2's stages), no endpoint that met its margin fails at sign-off.
* clock-power: 7.005 mW by class, equal to sign-off's
  (runs/release-1.3/clock_power.csv); hold-classes: 3,092 hold cells,
  315.2 um2, as release 1.2 (runs/release-1.3/hold_cells.csv).

Views
-----

``make views THREADS=8`` in the same clone, on the run's database, from
11:00 to 11:13, passed. The timing models agree with flat timing within
2.0 ps at every corner::

    model ss: 24 figures of 6 arcs within 2.0 ps, worst late +0.6 ps, worst early +0.7 ps
    model tt: 24 figures of 6 arcs within 2.0 ps, worst late +0.4 ps, worst early +0.4 ps
    model ff: 24 figures of 6 arcs within 2.0 ps, worst late +0.3 ps, worst early +0.3 ps

Not run: the unit benches and proofs (runs/units-rev3.rst ran them on the
same RTL), ``make hold-mutants`` (runs/bench-rev3.rst).
