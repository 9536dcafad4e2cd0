Release 1.1 baselines
=====================

The next release will be laid out anew by the whole flow, to cut the clock
network's power and the count of hold-fix cells. Before anything changes we
measured release 1.1's signed-off layout with the scripts that will judge
the new one. Every figure here comes from the release run signoff-07
(commit 0adacab): its final database (``build/eco/final.odb`` of that run's
build folder, byte for byte the copy in its sign-off folder) and its
sign-off folder (``build/signoff/dronero_ore``). Nothing was rebuilt, and
nothing of the release run was meant to be written (see the last section).

We ran, on 2026-12-26 with two threads a session::

    make baseline BASELINE_SIGNOFF=<release build>/signoff/dronero_ore \
                  BASELINE_DB=<release build>/eco/final.odb
    make baseline-cases  (same two variables)

``make baseline`` ran with the scripts of 94d6916 from 19:31 to 19:41 UTC,
taking 5 s for the clock power, 553 s for the hold cells (most of it in
path searches) and 63 s for our clock report. ``make clock-power`` ran again
at 729e1f2 for the table of every clock cell's class, and ``make
baseline-cases`` at 729e1f2. The summary tables are kept in
``runs/release-1.1/``.

Sign-off power at TT
--------------------

These are all the power figures of sign-off's report (``report.json``) for
the workload at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power_mw
     - 92.48 mW
   * - internal_power_mw
     - 47.08 mW
   * - switching_power_mw
     - 15.16 mW
   * - leakage_power_mw
     - 1.247 mW
   * - clock_power_mw
     - 19.35 mW
   * - sequential_power_mw
     - 9.30 mW
   * - combinational_power_mw
     - 12.80 mW
   * - macro_power_mw
     - 51.02 mW
   * - pad_power_mw
     - 0
   * - workload_ns
     - 2,352 ns
   * - workload_energy_nj
     - 217.5 nJ

The four groups (clock, sequential, combinational and macro) add up to
power_mw. The internal, switching and leakage figures add up to 63.48 mW,
which is the sum of sign-off's instance table (``power/instances.tsv``).
The difference is macro power that the table does not hold: the SRAMs' own
rows give 22.02 mW of macro_power_mw's 51.02 mW.

Clock power by class
--------------------

Sign-off's clock group is every instance with an output pin that carries a
clock (``power/clocks.log``, 3,721 cells), and clock_power_mw is the sum of
their power in the instance table. ``scripts/clock_power.py`` splits that
sum. Each cell class takes the internal and leakage power of its own cells.
The switching power of each clock net (its driver's ``switching_w``) is
shared out by capacitance: the sink pins (register and SRAM clock pins) and
each tree cell's input pin take their TT Liberty capacitance, and the wire
takes the net's total capacitance in ``TT.spef``. A tree cell's input pin
goes to that cell's class.

The classes follow the flow's names and the fan-out:

* trunk and upper levels: the three ``clk_core_trunk_N`` buffers, the 12
  root pads ``clk_ctrl_pad_N`` (clk_core needed none), and 185 builder
  buffers that drive only tree cells. Most of these are the builder's
  ``clkbuf_leaf_*`` buffers, which drive gate clones rather than flops.
* leaf drivers: tree buffers that drive sinks, that is 78 builder buffers,
  the nine SRAM clock drivers (``*.macro_clock``) and the ECO's own leaf
  driver (``eco_clkbuf_clk_core``).
* leaf pads: the 2,257 balancing buffers ``<driver>_skew_<round>_<i>``.
* gate clones: the 1,146 ICGx5 cells ``*.u_cell`` and ``*.u_cell_leafN``.

The builder's 30 dummy loads (``clkloadN``) drive nothing. Each is counted
with the level of the net that it loads, 21 with the upper levels and nine
with the leaf drivers.

.. list-table:: Clock power at TT by class (count is cells, sink pins or clock nets)
   :header-rows: 1

   * - class
     - count
     - area (um2)
     - internal (mW)
     - leakage (mW)
     - switching (mW)
     - total (mW)
     - share
   * - trunk and upper levels
     - 221
     - 51.38
     - 1.030
     - 0.001
     - 0.155
     - 1.186
     - 6.1%
   * - leaf drivers
     - 97
     - 22.35
     - 0.398
     - 0.000
     - 0.055
     - 0.454
     - 2.3%
   * - leaf pads
     - 2,257
     - 592.33
     - 11.058
     - 0.009
     - 2.293
     - 13.359
     - 69.0%
   * - gate clones
     - 1,146
     - 367.59
     - 0.878
     - 0.005
     - 1.084
     - 1.967
     - 10.2%
   * - sink pins
     - 12,684
     - -
     - -
     - -
     - 1.130
     - 1.130
     - 5.8%
   * - wire
     - 3,691
     - -
     - -
     - -
     - 1.256
     - 1.256
     - 6.5%
   * - total
     - 3,721 cells
     - 1,033.65
     - 13.364
     - 0.016
     - 5.972
     - 19.352
     - 100%

The check against sign-off passed in the first run on the release folder::

    clock power: classes 19.352 mW, sign-off clock_power_mw 19.352 mW, -0.000%

A new clock tree can change the trunk and upper levels, the leaf pads, the
leaf drivers and the wire. Together they hold 16.25 mW, or 84.0% of
clock_power_mw. The leaf pads alone are 13.36 mW (69.0%): each is a BUFx12f,
the root buffer, and spends about 5.9 uW, mostly as internal power, to add
about 20 ps at SS in front of a leaf that arrives early. The sink pins
(1.13 mW, 5.8%) barely change, because they follow the register count and
the flops' pin capacitance. The gate clones (1.97 mW, 10.2%) follow the
clone rule of 12 flops to an ICGx5 and change only with it. Note that a
flop's own clock-pin internal power is in sequential_power_mw, not here.

Hold-fix cells
--------------

``scripts/hold_classes.tcl`` takes every cell named ``hold<N>`` (the name
that OpenROAD's hold repair gives, from the tree stage and both rounds at
global route) or ``eco_hold_<N>`` (the ECO patch, none in release 1.1), and
any HB delay cell under another name (none). All 7,927 were found by name.
It times the database at FF on sign-off's ``FF.spef`` with
``constraints/func.sdc``. A chain that feeds scan-in pins alone is SI
(5,538 cells). Every other cell takes the class of the worst hold path
through its output: SI if it ends at a scan flop's SI pin (86 more), port
if it starts at an input port or ends at an output port, crossing if it
runs between clk_core and clk_ctrl, and functional if it is launched and
captured on one clock. Power is the cell's total at TT from sign-off's
instance table.

.. list-table:: Hold-fix cells by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - power (mW)
   * - SI
     - 5,624
     - 573.96
     - 0.256
   * - functional
     - 1,357
     - 138.29
     - 0.196
   * - port
     - 822
     - 83.83
     - 0.168
   * - crossing
     - 124
     - 12.66
     - 0.0001
   * - total
     - 7,927
     - 808.74
     - 0.620

.. list-table:: Hold-fix cells by master
   :header-rows: 1

   * - master
     - cells
     - area (um2)
     - power (mW)
   * - HB4xp67_ASAP7_75t_R
     - 7,894
     - 805.66
     - 0.596
   * - BUFx4_ASAP7_75t_SL
     - 23
     - 2.35
     - 0.018
   * - BUFx2_ASAP7_75t_R
     - 10
     - 0.73
     - 0.006

The hold cells take 7.6% of the standard-cell area (10,696.4 um2 at
sign-off) but only 0.67% of power_mw. Most of them (71%) sit on scan
shift paths, where flops of neighbouring leaves follow one another with no
logic between QN and SI, so they are what a tree with less skew between
neighbouring leaves can remove. Every port cell serves a path from an input
port (739 of them from ``ev_data``, 32 from ``axi_wdata``), none a path to an
output. The crossings run 71 from clk_core to clk_ctrl and 53 the other way
(for example ``u_ctrl.cmd[33]`` to the profile SRAM's ``wd_in[1]``), and
their nets hardly toggle in the workload. The worst hold slack of the paths
timed through hold cells is +2.6 ps at FF, sign-off's FF hold WNS.

Clock tree at SS
----------------

Our clock report (``scripts/clock_report.tcl``) could already time a routed
database: it extracts it with the platform's rules. The flow calls it on
one in ``make signoff``'s clock step, on the ECO's final database
(flow/analysis.mk does not call it). It wrote its extraction and logs
beside the database, however, and ran three corners with eight threads
each, which the read-only release folder and our thread limit do not allow.
Commit 0458d5d adds ``CLOCK_REPORT_OUT`` (a folder for its files),
``CLOCK_REPORT_PARASITICS`` (sign-off's SPEF folder, read in place of our
extraction), ``CLOCK_REPORT_CORNERS`` and ``CLOCK_REPORT_THREADS``, and a
table of every clock pin's slew and place. With none of them set it runs as
before. ``make baseline-clocks`` reads sign-off's ``SS.spef``, which is the
release run's own extraction of this database (``final.clock_ss.spef``)
apart from its date line, so the figures match signoff-07's clock report.

.. list-table:: Clocks at SS on the routed wires
   :header-rows: 1

   * - clock
     - sinks
     - mean (ps)
     - min (ps)
     - max (ps)
     - skew (ps)
     - worst clock-pin slew (ps)
   * - clk_core
     - 12,326
     - 372.2
     - 346.1
     - 414.3
     - 68.2
     - 181.5
   * - clk_ctrl
     - 358
     - 414.6
     - 409.6
     - 419.3
     - 9.7
     - 47.2

Of clk_core's 3,688 tree pins (inputs of buffers, pads and gates), 147 are
over our limit of 60 ps, and none of its 12,326 sink pins is (the worst is
58.0 ps). No clk_ctrl pin is over. The 147 are the inputs of 86 builder
buffers ``clkbuf_leaf_*_clk_core_trunk_2_net`` (BUFx12, in the upper levels
above), 47 leaf pads in front of ``clkbuf_leaf_*_regs`` leaf drivers, eight
other builder buffers, four pads in front of SRAM clock drivers, and the
trunk buffers ``clk_core_trunk_1`` (60.7 ps) and ``clk_core_trunk_2`` (63.7
ps). 127 of them lie in the west half of the die, 60 to 90 um from the
trunk's end at (95.5, 114.6) um. The report's worst pins::

    clk_core  ss   181.5 tree  clkbuf_leaf_20_clk_core_trunk_2_net/A   BUFx12_ASAP7_75t_L   6.73 122.44
    clk_core  ss   181.1 tree  clkbuf_leaf_22_clk_core_trunk_2_net/A   BUFx12_ASAP7_75t_L   6.73 155.12
    clk_core  ss   178.9 tree  clkbuf_leaf_21_clk_core_trunk_2_net/A   BUFx12_ASAP7_75t_L   6.73 139.19
    clk_core  ss   173.8 tree  clkbuf_leaf_19_clk_core_trunk_2_net/A   BUFx12_ASAP7_75t_L  33.03 123.25
    clk_core  ss   168.0 tree  clkbuf_leaf_18_clk_core_trunk_2_net/A   BUFx12_ASAP7_75t_L  31.90 143.78
    clk_ctrl  ss    47.2 tree  clkbuf_0_clk_ctrl/A                     BUFx12f_ASAP7_75t_L 38.00  20.66

Bad inputs
----------

``make baseline-cases`` (``scripts/baseline_cases.sh``) builds copies of
the sign-off folder out of links, replaces or removes one file in each, and
runs the script on it. The bad report is ``tests/cases/clock_power_off.json``
(clock_power_mw 19.55 mW). The other files are made by the case script from
the release folder. The hold script and its make target were named ``hold_cells.tcl`` and
``hold-cells`` when these cases ran; they are now ``hold_classes.tcl`` and
``hold-classes``, beside the hold-cell cost of hold-01. Each case failed as
it must::

    case clock-sum: clock-power failed as it must: FAIL: the classes differ from sign-off's clock power by -1.013%, more than 0.1%
    case clock-missing-instance: clock-power failed as it must: FAIL: clock group instances missing from instances.tsv (1): clk_core_trunk_1
    case clock-logic-cell: clock-power failed as it must: FAIL: clock group instances that fall in no class (1): _47214_ (AND2x2_ASAP7_75t_L)
    case clock-no-spef: clock-power failed as it must: FAIL: TT SPEF build/baseline/cases/clock-no-spef/parasitics/TT.spef not found
    case hold-no-spef: hold-cells failed as it must: ERROR: build/baseline/cases/hold-no-spef/parasitics/FF.spef not found
    case hold-no-power: hold-cells failed as it must: ERROR: hold cells missing from build/baseline/cases/hold-no-power/power/instances.tsv (7927): hold13188 ...

What failed or was not checked
------------------------------

* Our clock report fails on the slew inside the tree, as in the release
  run (``signoff/pending``, clock_tree_slew), so ``make baseline`` ends with
  that step failed.
* The release folder's ``report.json`` was overwritten. The first version
  of the case script copied the bad report onto its link, which wrote it
  through to the release folder at 19:29 UTC. That file now holds only
  power_mw and clock_power_mw 19.55. The figures above were read before
  that, and the clock power check above passed against the original
  clock_power_mw (19.3519 mW) in the run before it. Until the file is
  restored, ``make clock-power`` on the release folder fails at -1.013%, as
  in the ``make baseline`` run of this record. The case script now removes
  a link before it replaces the file.
* The hold classes were judged at FF alone. A cell whose worst hold path
  differs at SS or TT could fall in another class there.
* The hold script's failure on a cell that fits no class was not seen on a
  bad input, since every cell of release 1.1 fits one. Its failures on
  missing inputs were.
* The clock classes share out sign-off's own figures by capacitance (the
  SPEF's coupling counted as ground). This is no new power analysis, and
  the nets from the clock ports to the first trunk buffer and the first
  clk_ctrl pad, which have no driving cell, are in neither sign-off's clock
  power nor the classes.
