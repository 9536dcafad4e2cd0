Hold margins from measured drift, and the hold cell per picosecond
==================================================================

The flow repairs hold to 15 ps at the tree stage and again at global route,
at SS, TT and FF, and release 1.1 carries 7,927 hold cells, 7,894 of them
HB4xp67_ASAP7_75t_R. This run measures how far hold slack moves from each of
those stages to sign-off, derives the margin each stage needs from that, and
rates every delay-like cell of the kit for the repair. No layout was run. All
figures come from our own sessions on stored databases, at commit 32e9908
(``make hold-margins`` and ``make hold-cells``), except where sign-off's own
output is named.

What was run
------------

.. list-table::
   :header-rows: 1

   * - step
     - input
     - sessions
   * - hold slack at every endpoint, func mode, each stage and corner in a
       session of its own (scripts/hold_margins.tcl)
     - the rebuilt release 1.0 of the signoff-07 run: ``cts.odb`` on the
       placement estimate, ``groute.odb`` on the global-route estimate with
       the fitted layer values, ``final.odb`` with its sign-off's SPEF of
       each corner
     - 9, two at a time, one thread each, 4 min 26 s
   * - drift, margins and check (scripts/hold_margins.py), with our sign-off
       slacks compared with that sign-off's ``timing/func/*/sta.tsv``
     - the nine slack files
     - 5 s
   * - slew, load and delay of every hold cell (scripts/hold_cell_loads.tcl)
     - release 1.1's final database with its sign-off's SPEF of each corner
     - 3, 1 min 32 s with the step below
   * - cell costs (scripts/hold_cells.py)
     - the kit's INVBUF Liberty files of every threshold voltage, release
       1.1's sign-off activity, power table and FF slacks
     - one process

The sign-off SPEF of the rebuilt release 1.0 is one extraction: its SS, TT
and FF files are the same file byte for byte, so the corners differ only in
their Liberty.

Our sign-off sessions against sign-off
--------------------------------------

Our sessions on ``final.odb`` read the same worst hold slack as sign-off at
each corner (FF +3.8, SS +7.6, TT +8.8 ps), and endpoint by endpoint::

    ss: sign-off times 27705 hold endpoints, ours agree within 0.005 ps (0 judged endpoints of ours are not in sign-off's list)
    tt: sign-off times 27705 hold endpoints, ours agree within 0.005 ps (0 judged endpoints of ours are not in sign-off's list)
    ff: sign-off times 27705 hold endpoints, ours agree within 0.005 ps (0 judged endpoints of ours are not in sign-off's list)

We time 41,493 endpoints because the flow's SDC leaves ``scan_en`` free.
The 13,788 beyond sign-off's are the scan-enable pins, which sign-off does
not time with ``scan_en`` at 0. They lose up to 177 ps from global route to sign-off, but
keep at least 58 ps (FF), and no margin below counts them.

The global-route database reads as the flow's own session left it (WHS
18.0, 17.8 and 15.0 ps at SS, TT and FF in both). The tree database does
not: the tree stage reported 15.5, 15.5 and 15.0 ps after inserting 5,575
hold buffers, and read back it gives 11.2, 7.6 and -2.9 ps, with 377 judged
endpoints under 15 ps at FF. Legalisation runs between that report and
``write_db`` (largest move 21.7 um). We did not find which change costs the
most, so the tree-stage drift below starts from the written database.

Drift
-----

Drift is the later slack minus the earlier one, so a loss is negative.
Judged endpoints, all classes:

.. list-table:: Hold drift of the 27,705 judged endpoints (ps)
   :header-rows: 1

   * - drift
     - corner
     - mean
     - 1st pct
     - 5th pct
     - worst
   * - tree to global route
     - SS / TT / FF
     - +4.9 / +2.8 / +1.6
     - -28.1 / -23.8 / -20.5
     - -7.6 / -8.5 / -9.3
     - -147.6 / -93.3 / -63.8
   * - global route to sign-off
     - SS / TT / FF
     - -3.2 / -1.7 / -0.9
     - -32.8 / -18.6 / -14.4
     - -17.9 / -9.9 / -7.2
     - -52.4 / -51.4 / -39.1
   * - tree to sign-off
     - SS / TT / FF
     - +1.7 / +1.1 / +0.6
     - -37.3 / -29.7 / -25.3
     - -18.9 / -13.2 / -11.3
     - -159.8 / -102.8 / -71.3

.. list-table:: By class at FF (ps), global route to sign-off and tree to sign-off
   :header-rows: 1

   * - class
     - endpoints
     - mean
     - 5th pct
     - worst
   * - si
     - 12,626
     - -0.7 / +0.7
     - -2.5 / -1.5
     - -18.4 / -36.4
   * - data
     - 13,892
     - -0.9 / +0.2
     - -9.3 / -17.1
     - -33.3 / -71.3
   * - port
     - 1,003
     - -3.6 / +5.8
     - -7.5 / -4.4
     - -39.1 / -37.6
   * - crossing
     - 184
     - -1.5 / +1.1
     - -11.4 / -9.8
     - -14.6 / -34.0

Every row of every corner is in ``runs/hold-01/hold_drift.csv``. The SI
stitches move least, and the large losses sit on long paths with plenty of
hold slack, which the setup repair at global route and the timing ECO make
faster.

Margins
-------

``stage_margins.py`` takes no percentile. A stage's setup margin is the
worst loss to sign-off among the endpoints under a fifth of the period at
that stage (235 ps), rounded up to 5 ps; the 5th and 95th percentiles are
printed only. Applied to hold, that window holds nearly every endpoint and
gives 160 ps at the tree and 55 ps at global route, set by long paths that
no repair brings near the margin.

Hold needs a narrower window. The repair lifts every endpoint under the
margin and stops as soon as it is met, so the endpoints it lifted sit
between the margin and the margin plus one cell's delay: 15 + 45 = 60 ps on
this run, where an HB4xp67_ASAP7_75t_R adds 44.9 ps at FF (the median over
release 1.1's hold cells). The hold rule is the setup rule on that window.

.. list-table:: Margins (ps): worst loss to sign-off, rounded up to 5 ps
   :header-rows: 1

   * - stage
     - corner
     - setup rule (235 ps window)
     - hold rule (60 ps window)
     - endpoint that sets the hold rule
   * - tree
     - SS
     - 160
     - 30
     - ``u_emit.g_lane[1].u_format.record[224]`` SI, 55.6 to 30.6
   * - tree
     - TT
     - 105
     - 35
     - ``u_seq.queue.slot[4].stored[258]`` SI, 53.9 to 21.6
   * - tree
     - FF
     - 75
     - 45
     - ``u_seq.bank[1].ram.macro/wd_in[62]``, 59.8 to 18.8
   * - global route
     - SS
     - 55
     - 25
     - ``u_emit.g_lane[0].u_format.low_half[211]`` SI, 42.3 to 20.6
   * - global route
     - TT
     - 55
     - 30
     - ``u_seq.in_data[255]`` D from ``ev_data[255]``, 54.5 to 25.7
   * - global route
     - FF
     - 40
     - 35
     - ``u_seq.in_data[255]`` D from ``ev_data[255]``, 35.6 to 3.8

By class, the hold rule gives at the tree 35 (si), 45 (data), 35 (port) and
35 (crossing), and at global route 25, 25, 35 and 20. The tree's 45 ps comes
from the SRAM data inputs of bank 1, which lose up to 44 ps at FF between
the tree and global route and are repaired again there. Without the SRAM
pins the data class gives 35 ps at the tree.

Only one judged endpoint ends under +5 ps at sign-off, at FF, and the repair
never touched it::

    u_seq.in_data[255]$_DFF_P_/D (port): tree 33.9, global route 35.6, sign-off 3.8 ps

At global route its worst path came from ``u_seq.skid_data[255]``; at
sign-off the path from ``ev_data[255]`` is worst. Its input delay is set
against the register nearest the mean clock arrival, which sign-off picks on
the extracted tree (``sp_data[312]``, 220.7 ps), and the capture flop sits on
a gated leaf 63 ps later. So the +5 ps set cannot carry a margin on this
run. It shows that port paths move with the mean clock arrival.

.. list-table:: At FF, for a margin M: endpoints under M at the stage, and endpoints in the 60 ps window that lose more than M to sign-off
   :header-rows: 1

   * - M (ps)
     - tree, under M
     - tree, lose more
     - global route, under M
     - global route, lose more
   * - 15
     - 377
     - 103
     - 0
     - 21
   * - 25
     - 7,888
     - 23
     - 7,231
     - 1
   * - 35
     - 10,240
     - 3
     - 9,654
     - 0

The 15 ps margin held on this run only because of the repair cell's size.
Each HB4 adds 44.7 ps at FF (median over the single-sink chains), while the
endpoints behind those chains needed a median of 1.8 ps to keep 15 ps at
sign-off. A repaired endpoint therefore sat about 43 ps above the margin at
FF, and that, not the margin, took the losses above.

Hold cells
----------

Release 1.1's hold cells, at the median of the 7,927: input slew 17.7 ps at
FF and 23.1 ps at TT, load 0.91 and 0.84 fF, delay 44.9 and 62.9 ps. Of
them, 5,823 sit on chains that end at one timed endpoint (5,538 at an SI
pin). The rest end at a buffer or, for 483, on a net with several sinks.
Their inputs toggle 1.39e8 times a second on average (0.163 per core
cycle), and 5,011 never toggle.

Our Liberty lookup agrees with the timer's delay of each of the 7,927 cells
to +0.05 ps (median, every corner), and internal energy read from both the
VDD and the VSS tables matches sign-off's power table (ratio 1.000, against
2.003 for VDD alone).

.. list-table:: One cell at the typical slew and load. FF and TT: the slower edge; power at TT and 1.39e8 transitions/s (leakage, internal energy and the input pin's charge)
   :header-rows: 1

   * - cell
     - FF ps
     - TT ps
     - SS ps
     - um2
     - leakage pW
     - fJ
     - uW
     - ps/um2
     - ps/uW
   * - HB4xp67_R
     - 41.2
     - 56.5
     - 95.8
     - 0.1021
     - 39.5
     - 0.266
     - 0.0614
     - 404
     - 671
   * - HB3xp67_R
     - 32.9
     - 45.2
     - 75.1
     - 0.0875
     - 40.0
     - 0.250
     - 0.0551
     - 376
     - 597
   * - HB2xp67_R
     - 25.1
     - 34.8
     - 56.0
     - 0.0729
     - 41.5
     - 0.233
     - 0.0485
     - 345
     - 518
   * - HB1xp67_R
     - 17.5
     - 24.6
     - 38.3
     - 0.0583
     - 51.2
     - 0.218
     - 0.0410
     - 301
     - 428
   * - HB4xp67_L
     - 34.4
     - 44.8
     - 71.8
     - 0.1021
     - 361.7
     - 0.292
     - 0.0668
     - 337
     - 515
   * - HB4xp67_SL
     - 30.5
     - 38.3
     - 58.4
     - 0.1021
     - 3,644.8
     - 0.371
     - 0.0823
     - 299
     - 371
   * - HB1xp67_SL
     - 12.3
     - 16.0
     - 23.8
     - 0.0583
     - 5,105.4
     - 0.272
     - 0.0541
     - 211
     - 227
   * - INVxp33_R pair
     - 21.0
     - 29.7
     - 45.2
     - 0.0875
     - 34.1
     - 0.085
     - 0.0306
     - 240
     - 687
   * - BUFx2_R
     - 15.6
     - 21.7
     - 34.1
     - 0.0729
     - 136.4
     - 0.480
     - 0.0848
     - 214
     - 184
   * - BUFx2_L
     - 12.8
     - 17.2
     - 26.2
     - 0.0729
     - 1,341.6
     - 0.530
     - 0.0934
     - 175
     - 137
   * - HB4xp67_SRAM
     - 50.9
     - 74.1
     - 130.2
     - 0.1021
     - 10.5
     - 0.254
     - 0.0579
     - 499
     - 879

The other 33 rows (every HB, BUFx2 to BUFx4f and the INVxp33, INVxp67 and
INVx1 pairs in four flavours) are in ``runs/hold-01/hold_cells.csv``. The
SRAM flavour leads on both counts, but sign-off reads the R, L and SL
libraries only, so it would find no view of it. Among the rest,
HB4xp67_ASAP7_75t_R gives the most delay per um2 and, after the INVxp33 pair,
per uW. The LVT and SLVT flavours give less delay in the same area, with 9
and 92 times the leakage.

The cheapest single cell or chain for a given FF delay is
HB1xp67_R for 10 ps (0.058 um2), HB2xp67_R for 20 ps (0.073 um2), HB3xp67_R
for 30 ps (0.088 um2) and HB4xp67_R for 40 ps (0.102 um2). Two HB1xp67_R
give 29.6 ps and three give 41.6 ps (``hold_cells_chains.csv``).

The repair uses one cell throughout: the freed buffer of the least leaky
threshold voltage with the most hold delay per area. For every endpoint that
sign-off times at FF, we took away the delay of its own single-sink chain
and counted the cells each one would need to keep a given slack. Chain
effects are left out, so this is an estimate; at 15 ps it gives 6,143 HB4
where the release has 5,823 on chains that end at one endpoint.

.. list-table:: Cells, area and power (incremental, at TT) to keep a slack at FF on the extracted wires, one cell throughout
   :header-rows: 1

   * - cell
     - 15 ps
     - 35 ps
     - 45 ps
   * - HB1xp67_R
     - 6,341, 370 um2, 260 uW
     - 25,586, 1,492 um2, 1,049 uW
     - 32,399, 1,890 um2, 1,328 uW
   * - HB2xp67_R
     - 6,213, 453 um2, 301 uW
     - 16,568, 1,208 um2, 803 uW
     - 28,666, 2,090 um2, 1,389 uW
   * - HB3xp67_R
     - 6,158, 539 um2, 339 uW
     - 16,020, 1,401 um2, 883 uW
     - 18,518, 1,620 um2, 1,020 uW
   * - HB4xp67_R
     - 6,143, 627 um2, 377 uW
     - 15,805, 1,613 um2, 971 uW
     - 17,738, 1,810 um2, 1,090 uW
   * - BUFx2_R
     - 6,392, 466 um2, 542 uW
     - 27,013, 1,969 um2, 2,289 uW
     - 36,710, 2,676 um2, 3,111 uW

The median need is 1.8 ps at 15 ps, 19.0 ps at 35 ps and 28.4 ps at 45 ps
(90th percentile 7.2, 22.4 and 32.3 ps). The best cell follows the need: one
HB1 at 15 ps, one HB2 at 35 ps, one HB3 or HB4 at 45 ps.

Recommendation
--------------

Margins, as the hold rule gives them on this run: 45 ps at the tree and 35
ps at global route. If every endpoint drifted as it did here, a tree repair
to 45 ps would leave about 121 endpoints under 35 ps at global route at FF
(7 at TT, none at SS), so the slow repair there would have little to do.
With 35 ps at the tree instead, about 2,539 would be left at FF
(``hold_margins.py --margins cts=35,groute=35``).

Cell: HB4xp67_ASAP7_75t_R, and ``delay_cells`` in flow/tech/asap7.tcl
unchanged (HB1xp67 to HB4xp67, RVT). The repair picks HB4xp67_R from that
list by delay per area. It also gives the most delay per uW of every buffer
with a sign-off view. At a 45 ps tree margin a typical fix needs 28 to 32
ps, which one HB4 covers. HB3xp67_R comes out 10% smaller in the estimate
(1,620 against 1,810 um2) but clears the 90th percentile need by 0.6 ps, so
a small shift in the tree would double its count. The ECO patch takes HB2
and HB4 from the same list by position, which is one more reason to leave
it as it is. We did not change flow/tech/asap7.tcl or clock.tcl.

The cost is real. To keep 45 ps the estimate takes 17,738 HB4 (1,810 um2,
1,090 uW) against 6,143 (627 um2, 377 uW) to keep 15 ps. The release has
7,927 hold cells in 809 um2, so the new margins would add about 1,000 um2 to
its 10,696 um2 of standard cells. Keeping the present pair, 15 ps with
HB4xp67_R, passed on this run through the HB4's overshoot alone. Going
to HB1xp67_R at 15 ps would cut hold-cell area by 41% in the estimate but
take away that overshoot, so a smaller cell needs the larger margin with it.

Other findings
--------------

* With all three corners read in one session, the tree database gave
  -10.3 ps of FF hold where FF alone gave -2.9 ps (worst endpoints
  differ). The flow's repair sessions read all three corners.
* Reading the fitted layer values at the tree stage also raises the M5 value
  that ``set_wire_rc -clock -layer M5`` takes, which moved FF hold on the
  tree database by -13.5 to +13.9 ps per endpoint (WHS -7.6 in place of
  -2.9 ps). The hold sessions read the layer file at global route only, as
  the flow does. scripts/stage_margins.tcl reads it at every stage, so its
  tree-stage setup figures carry an offset of the same kind, which we did
  not measure.

Checks seen to fail
-------------------

Each was run by hand on copies under the build folder, with exit status 1:

* ``hold_margins.tcl`` with a missing database (``ERROR: cts database ...
  not found``), a missing SPEF at sign-off (``ERROR: extracted SPEF ... not
  found``), ``MARGIN_CORNER=fast`` (``ERROR: MARGIN_CORNER must be ss, tt or
  ff``), and the tree database given as the global-route one (``ERROR: no
  global-route guides in .../cts.odb``).
* ``hold_margins.py`` with ``groute_ff_hold.csv`` cut to its first 1,000
  endpoints (``FAIL: ff: only 1000 of 41493 sign-off endpoints are timed at
  every stage``), with ``signoff_tt_hold.csv`` removed (``FAIL: hold slack
  file ... not found``), with ``cts_ss_hold.csv`` holding its header alone
  (``FAIL: ... lists no endpoints``), with release 1.1's sign-off timing in
  place of release 1.0's (``FAIL: ss: 66 of sign-off's hold endpoints are
  not in ours, first u_counters.rejects[12]$_SDFFE_PN0P_/SI``), and with
  ``--margins cts=45,place=10``.
* ``hold_cell_loads.tcl`` with a missing database, and on release 1.0's
  ``place.odb`` (``ERROR: no hold cell in .../place.odb``).
* ``hold_cells.py`` with ``hold_cells_tt.csv`` removed, with the kit's
  ``lib`` folder in place of ``lib/NLDM`` (``FAIL: Liberty file ... not
  found``), with a loads folder whose FF table holds its header alone, and
  with one hold cell renamed in the TT loads (``FAIL: .../activity.tcl gives
  activity for 7926 of 7927 hold cells, so the loads and the sign-off folder
  are not of one database``). It had passed that last case before 32e9908.

Not run
-------

* No layout with the recommended margins or any other repair cell, so the
  counts and areas above are estimates from one run's drift and slacks.
* The drift is one run's: the rebuilt release 1.0. Release 1.1's ECO stages
  have no tree or global-route database.
* The gap between the tree stage's own report and its written database was
  not traced.
* The placement stage was left out, since it does not repair hold.
* Shift mode was not timed. Sign-off times it and it passed in signoff-07.
