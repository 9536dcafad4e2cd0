First whole sign-off run
========================

This is the first run of every sign-off check on the routed and streamed
block, in both modes at every corner, with the workload's activity for power
and the plan's bump feed points for the drop. It was made by ``make signoff
THREADS=8`` in a fresh clone of commit 9e98c04, with ``build/`` empty at the
start. The stages from synthesis to detailed routing ran while that clone was
at c817adc and e9e8a2b, whose inputs to those stages have the same content as
9e98c04's, and fill, GDS, sign-off and our own checks ran at 9e98c04. Sign-off
is version 1.6d. The verdict was ``SIGNOFF FAIL``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis, floorplan, grid, placement
     - 10 min
     - -
     - 53,815 instances placed
   * - clock tree
     - 7 min
     - 1.7 GB
     - SS setup 0.0, hold +5.2, FF hold +5.0 ps after repair
   * - global route
     - 17 min
     - 2.7 GB
     - no overflow, M3 busiest at 53.8%; SS setup -3.4 ps, FF hold +5.0 ps
   * - detailed route, 14 threads
     - 63 min
     - 28.4 GB
     - 6 violations left, all rect-only on the clock trunk
   * - fill and GDS
     - 1 min
     - 1.1 GB
     - 93,401 fill cells
   * - sign-off, ``-j 8``
     - 21 min
     - -
     - 20 checks passed, 9 failed, 5 not applicable

The first attempt stopped at fill (``DPL-0050 No fillers found for RVTN``),
because the clock gates are RVT cells and fill offered only LVT fillers. Fill
now offers every threshold flavour of each fill cell (8a6efe9).

Sign-off's own lines
--------------------

::

    FAIL  structure    4 of 6 items passed
          fail constant_output: axi_bresp[0], axi_rresp[0]
          fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 25 pins over; worst place8944/A 0.3511 ns (at most 0.32),
               u_seq.bank[0].buffer.entry[1].gate.u_cell/SE 0.3501 ns
          fail slew/func/FF: 35 pins over
          fail port_buffers: 11 ports meet logic with no buffer or pad between:
               axi_arvalid, axi_awvalid, axi_wvalid, ev_data[1], rst_core_n and 6 more
    FAIL  slack        31 of 36 items passed
          fail setup/func/SS: -0.099075 ns, u_emit.u_packer.beat[42]$_SDFF_PP0_/QN to
               u_emit.u_packer.sp_data[3]$_DFF_P_/D; 437 of 26371 endpoints miss, by 9.967 ns in all
          fail hold/func/TT: -0.001054 ns, ev_data[255] to u_seq.skid_data[255]$_DFF_P_/D
          fail hold/func/FF: -0.007975 ns, u_ctrl.cmd[52]$_DFFE_PP_/QN to u_seq.profile.macro/wd_in[20];
               33 of 26369 endpoints miss
    FAIL  lvs          6 of 7 items passed
          fail shorts: 1 shorts: VDD to VSS
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 123.83 ps (at most 60), u_seq.queue.slot[2].stored[261]$_DFF_P_/CLK;
               1721 of 12642 pins over
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 15.052 % (at most 3), 105 mV at u_seq.bank[4].ram.macro (58.472, 49.248)
          fail drop/VSS: 28.394 % (at most 3), 199 mV at u_seq.bank[0].ram.macro (16.568, 48.864)
    FAIL  routing      3 of 5 items passed
          fail rules/Rect_Only/M5: 6, clk_core_trunk_1_net at 93.030 113.668 um and 5 more
          fail shorts: 1 shorts: VDD to VSS on M8 at 6.210 2.970 um
    FAIL  drc          3 of 11 items passed
          M4.W.3 4, M5.AUX.3 2, M5.W.3 2, M6.W.3 4, M8.L.1 1340, V6.S.1-2-3 51,
          V8.S.1-2 2136, V8.W.1 2852
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL dronero_ore (not signed off): 20 passed; failed: structure, routing, ir,
          drc, lvs, slack, clocks, electrical, record

Lock, design, bench, coverage (100% of lines, 99.3% of branches), mutants
(96.7% and 100%), gatesim, size, equiv, rtl, crossings, placement, macros,
grid, parasitics, corners, constrained, sdc, exceptions, power and goals
passed. Frozen, rebuilt, antenna, levels and faults had nothing to judge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 143.424 x 228.96 um (32,838 um2), core 139.104 x 224.64 um (31,248 um2)
   * - placed cells (sign-off's count), utilization
     - 62,007, 59.7%
   * - wire, vias
     - 627,399 um, 670,720
   * - setup WNS, func, SS / TT / FF
     - -99.1 / +152.9 / +221.1 ps
   * - hold WNS, func, SS / TT / FF
     - +2.2 / -1.1 / -8.0 ps
   * - power, workload window
     - 78.6 mW, of which 51.0 mW in the SRAMs' Liberty, 5.4 mW clock
   * - worst drop
     - VDD 15.1%, VSS 28.4%
   * - clock arrival at SS, clk_core / clk_ctrl
     - 355.5 / 407.4 ps
   * - clock skew, port skew, clock-pin slew
     - 93.8 ps, 35.6 ps, 123.8 ps

Our own checks
--------------

The same ``make signoff`` ran our scripts after the sign-off command.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final netlist
     - pass: 16 chains (15 of 819 flops, one of 358 on ``clk_ctrl``), 1,640 shift cycles
   * - four-state reset run
     - pass after 6,308 cycles
   * - placed instances
     - fail: 62,016, +24.0% against 50,000 (limit 10%)
   * - SLVT share
     - pass: 284 of 62,007 cells (0.5%)
   * - insertion and skew
     - fail: clk_core skew 95.5 (SS), 86.3 (TT), 82.1 (FF) ps, over 80
   * - floorplan and scan
     - fail: 359 scan flops on ``clk_ctrl`` read as off ``scan_en``, because
       hold repair put a delay cell (HB4xp67) on the enable's tree and the
       check followed only BUF cells
   * - layer RC fit
     - fail: see below
   * - stage margins
     - table below

Clock insertion by our script, on extracted wires (mean, min, max in ps):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - clk_core, 12,293 sinks with the SRAM clock pins
     - 365.4, 339.1, 434.6
     - 281.7, 255.0, 341.3
     - 235.2, 208.1, 290.2
   * - clk_ctrl, 358 sinks
     - 412.5, 408.3, 416.1
     - 304.4, 300.3, 308.0
     - 240.8, 236.3, 244.6

Diagnosis
---------

Setup at SS is 95 ps worse at sign-off than at global route. The worst paths
run from the packer's beat registers through the funnel, whose select nets
fan out across the packer strip: a 30 fF net behind ``place6813`` takes about
100 ps of wire delay on the extracted wires. The layer fit below gives values
close to the kit's, so the gap is not in the per-micron values. About 42% of
net resistance is in vias, and the global-route estimate has far fewer vias
than the routed nets.

Gated clock pins miss the 60 ps slew limit at TT because each RVT ICGx5 clone
drives 25 flops (1,642 of the 1,724 pins over are behind clones; mean 50 ps).
The worst skew is between the dispatch queue's gated flops, which arrive last.

The drop maps (drawn by ``scripts/drop_map.py``, since replaced in doc/img by
the release run's, from the
check's per-instance voltages) show the drop confined to the ingress strip
west of the first bank column and to the rows above and below the bank
columns. Everywhere else it is under 1%. The strip's rails reach the bumps
only along one M9 strap for each net, over about 100 um. The VDD to VSS short is
a VSS via stack that lands inside a VDD M8 strap, because the stacks belong to
one pdngen grid and the M8 straps to another. The M8, V6 and V8 rules fail in
the same stacks (M8 landing pads of 40 to 49 nm).

The trunk's double-width rule draws widths that are even multiples of the
minimum (M4.W.3, M5.W.3, M6.W.3) and rect-only notches where it meets vias.
Eleven ports meet logic directly because the flow never buffered its ports.
The SE slew misses are on the scan enable's repair buffers, which the last
repair saw only on global-route wires.

Fix
---

* Placement buffers every port (``buffer_ports``).
* Gate clones take at most 12 flops and are LVT ICGx5; leaf clusters are at
  most 35 um across. The trunk keeps double spacing but not double width.
* Global-route repair applies the don't-use list, which it missed (the
  HB4xp67 above came from there).
* A timing ECO stage on the routed database: setup and slew at SS in one
  session, hold and slew at TT and FF in another, each with its own reroute.
* ``[[allow]]`` entries for the AXI4-Lite response bit 0 and the two low
  address bits, which the interface specification leaves constant and unread.
* The floorplan check follows the enable through delay cells too.
* The grid is open; see below.

Grid
----

A separate look at the grid, on copies of this run's grid and placed
databases, found the causes below. It was not run through the flow or
sign-off, and its changes are not in the flow.

* pdngen cuts the M8 straps of the second grid around every macro, because
  the macros have a grid of their own. From x = 2.7 to 29.7 um (the west strip
  and the first bank column) and from 47.5 to 94.5 um, M9 meets M8 only north
  and south of the macros, so those M9 straps carry their current for about
  100 um. The west VSS straps have no bump of their own.
* The 1.6 um M8 straps lie along the rails and cover about three rails of the
  other net, and the core grid's rail stacks run straight through them: 4,098
  places where a stack's M8 pad overlaps an M8 strap of the other net. The
  deck and sign-off's short check saw only some of them.
* Every M8 strap edge lies 10 nm from a rail, so the 40 nm stack pads there
  straddle the edge (M8.L.1), and stacks inside a strap of their own net put
  their V8 cuts among the strap's own via array (V8.S.1-2, V8.W.1).
* pdngen's V6 array in the macro stacks has its cuts 34 nm apart, against the
  45 nm that V6.S.1-2-3 asks for.

Narrow M8 straps (0.4 um at 3.78 um) centred on rails of their own net,
closed across the macros, with stacks ending on their own strap and none
near the other net's, took an estimate of our own (TT power with default
activity, 3 mW for each bank and 5 mW for the profile SRAM) from 15.2% to 1.5%
on VDD and from 28.7% to 4.0% on VSS, and cleared those four rules on a
grid-only GDS. It added 6,476 V4.M5.AUX.2 markers from the wider macro cut
pitch and more M8 spacing and width markers around the pads, and VSS stayed
over 3% in the west strip, so it is open.

Layer RC fit and stage margins
------------------------------

``make rc-fit`` extracted the routed database (route.odb, the final wires
before fill) with the platform's rcx rules and fitted 61,982 signal nets:

::

    layer    length_um  R_ohm/um  C_fF/um   kit_R   kit_C
    M2           91684     29.96   0.1674   46.23  0.1845
    M3          241180     31.34   0.1675   36.33  0.1540
    M4           67951     18.01   0.1735   20.31  0.1894
    M5          140261     18.99   0.1686   19.30  0.1716
    M6           19888     11.89   0.1077   11.86  0.1761
    M7           33086     12.51   0.1868   12.53  0.1470
    via share of net resistance 42.2%
    nets over 20 um within 10% on routed lengths: C 54.1%, R 100.0%

    nets over 20 um compared                                         7461
    capacitance within 10% of extracted                             49.8%  at least 90%
    estimate over extracted, median                                 -5.0%
    estimate over extracted, 5th to 95th percentile      -22.8% to +36.9%
    global-route WNS (ps)                                            -4.5
    sign-off WNS (ps)                                               -99.1
    FAIL: capacitance within 10% on 49.8% of nets, short of 90%
    FAIL: global-route WNS -4.5 ps is 94.6 ps from sign-off -99.1 ps

Even on the routed lengths only 54% of long nets come within 10%, so per-layer
values cannot meet the 90% target against this extraction: the spread comes
from coupling to neighbours, which no per-micron value carries. The candidate
file (``build/analysis/layer_rc.tcl``) is not carried into the set-up yet,
because its values are within a few per cent of the kit's and would not close
the 95 ps gap.

``make stage-margins`` timed each endpoint at placement, after the tree, at
global route and on the extracted routed wires (func, SS):

::

    26614 endpoints timed at every stage, 390 at some only
    drift                   mean      p5     p95   worst  margin
    place to cts           -24.6   -73.1     3.8  -429.5
    cts to groute          -13.0   -56.5     2.8  -208.4
    groute to signoff       -3.4   -38.8    14.0  -125.8     130
    place to signoff       -41.0  -121.7     0.5  -493.0     495
    cts to signoff         -16.4   -96.9     7.7  -190.4     195
    worst slack by stage: place -45.0, cts 32.1, groute -4.5, signoff -99.1

The margins that would leave no endpoint to fail at sign-off are 495 ps at
placement, 195 ps after the tree and 130 ps at global route; the worst
drifts are on the clock gates' enables, which see ideal clocks at placement.
We take the 5th percentile of the global-route drift, 40 ps, as the setup
margin of the global-route repair, and leave the tail to the ECO stage.

Not run or not met
------------------

* ``record`` has no ``runs/signoff.csv`` yet.
* The stage-margin and fit sessions read route.odb, which has the same wires
  as final.odb; they ran from an earlier attempt of the same build.
* The views were not written from this database.
