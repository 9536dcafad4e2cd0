The core clock's own trunk
==========================

Release 1.1's clock tree is the builder's from one trunk end in the packer,
balanced by 2,257 BUFx12f pads ahead of early leaves (592 um2 at the tree
stage of its release 1.0 rebuild), and it leaves 181.5 ps of slew at SS on the
builder's upper levels. These runs replace the top of the tree with our own
trunk (``flow/lib/cts.tcl``, section Trunk, landed in 62f8ce3) and look for the structure that
reaches the insertion target with no leaf pads and 60 ps at every tree pin.
Every run starts from one placement of the revision 2 netlist by the flow
of commit 2c9509f (``build/pnr/place.odb``, 12,478 cells
mirrored). Nothing here was routed in detail. Figures are from our own
sessions at SS on the placement estimate, without derates, read by
``scripts/clock_taps.tcl`` (arrivals by tap and sink class) and
``scripts/clock_report.tcl``; none is from sign-off.

How the trunk is built
----------------------

The sinks of ``clk_core`` before the builder runs are the 1,193 gate clones
(with the 53 original gates, 1,246 ICGx5 cells) and 1,557 plain flops; the
SRAM clock pins join the register leaves after the builder, as before. The
clones and the flops are cut apart, each into groups of equal count by
location, and each group gets a tap buffer at its centroid. The taps are
paired by location into a tree of a fixed fanout, each branch point sits at
the centroid of its children (moved to the nearest legal site off the
macros), a feed runs from the clock pin in the south-west corner to the top
branch point, and repeaters go on long branches. Every branch of one level
gets the same count of repeaters, so every tap sits behind the same count of
trunk cells. The builder then builds each tap's subtree alone
(``clock_tree_synthesis -clk_nets``), with ``clk_ctrl`` as before.

After the builder, a tap whose sinks arrive on average more than 30 ps
before the latest tap's gets one BUFx2 pad at its input, and the leaf
balancing that follows pads a leaf driver only where it is more than 30 ps
early by at least one pad's delay.

What we tried
-------------

The first trunk cut all sinks into regions of equal count and paired them in
a binary tree. Regions then held from 5 to 170 clones, and the builder's
depth under a tap followed that count: the region with 2,000 gated flops
arrived 160 ps below its tap, the one with 58 gated flops 72 ps. Cutting
clones and flops apart fixed that, and a four-way trunk took two stages off
the binary one.

.. list-table:: Trees as built, before any pad (``CTS_STOP=built``), SS, placement estimate
   :header-rows: 1

   * - trunk
     - taps (gates + flops)
     - trunk cells to a tap
     - gated mean (ps)
     - flop mean (ps)
     - all sinks min to max (ps)
     - worst clock-pin slew (ps)
   * - binary, mixed regions, 70 um hops
     - 16
     - 11 to 13
     - 425.0
     - 368.6
     - 329.9 to 478.7
     - 117.8 (builder's top net)
   * - binary, mixed regions, register sub-taps
     - 32
     - 10
     - 400.9
     - 404.8
     - 329.9 to 460.8
     - 79.4
   * - binary, clones and flops apart
     - 12 + 4
     - 10
     - 422.2
     - 405.4
     - 386.2 to 460.1
     - 77.6
   * - the same, CKINVDCx12 trunk
     - 12 + 4
     - 10
     - 398.7
     - 381.6
     - 364.8 to 437.9
     - 88.0 (feed)
   * - binary, clones and flops apart
     - 24 + 8
     - 10
     - 413.8
     - 383.5
     - 364.7 to 447.5
     - 139.1 (builder's top net)
   * - four-way, clones and flops apart
     - 48 + 16
     - 9
     - 388.6
     - 343.3
     - 326.5 to 420.8
     - 95.0
   * - the same, BUFx24 trunk
     - 48 + 16
     - 8
     - 433.3
     - 388.2
     - 372.7 to 464.4
     - 94.9
   * - four-way, clones and flops apart
     - 12 + 4
     - 7
     - 366.0
     - 333.9
     - 316.1 to 393.1
     - 77.6
   * - the same, hops held to 85 um
     - 12 + 4
     - 8
     - 382.5
     - 353.9
     - 334.1 to 406.9
     - 77.6

Smaller builder clusters (16 sinks within 25 um in place of 25 within 35
um) left the gated mean where it was and raised the register taps' worst
slew to 95.3 ps, so the builder keeps its settings.

Larger trunk cells did not help: a BUFx16f or BUFx24 loads its driver more
than it gains on its own wire. An inverting trunk saved about 24 ps over the
same buffered one, but its feed net reached 88 ps. A trunk stage costs 25 to
35 ps at SS, and the feed from the clock pin to the top branch point, about
150 um, takes two of them, so with seven or eight trunk cells the taps see
the clock at 236 to 285 ps, and the builder's root, leaf and the clone add
about 100 ps under a gate tap.

The four-way trunk with 12 + 4 taps is the one kept. As first run, its two
first-level branch points took 64 ps at their inputs, since a branch of the
root's fork ran 93 um past its repeater; hops are now held to 85 um, which
adds one repeater on those branches and 16 ps to the mean.

The tree stage with the kept trunk
----------------------------------

The whole tree stage (balancing, hold and setup repair at every corner,
legalization) ran with the 70/120 um rule, before the hop limit above.

::

    cts: 7 trunk cells from the clock pin to every tap, repeaters by level 1 1, feed 1
    cts: trunk of 43 buffers to 16 taps of 103 to 387 sinks
    cts: tap balancing round 0, 7 taps padded, tap means from 326.0 to 362.4 ps
    cts: tap balancing round 1, 2 taps padded, tap means from 337.0 to 362.4 ps
    cts: clk_core balancing round 0, 0 leaves padded, sinks from 326.8 to 371.1 ps
    cts: clk_core mean latency 350.6 ps after 0 pad buffers (target 328)
    cts: clk_ctrl mean latency 392.2 ps after 15 pad buffers (target 398)
    cts: after repair: ff setup WNS 174.8 TNS 0.0, hold WNS 15.0 TNS 0.0 ps

    clock     corner   sinks   mean_ps    min_ps    max_ps   skew_ps   slew_ps  verdict
    clk_core  ss       12343     370.0     344.4     392.8      48.4      73.4  clock-pin slew over 60.0, mean off 350 by more than 15
    clk_ctrl  ss         358     412.6     405.9     417.9      12.0      67.1  clock-pin slew over 60.0

.. list-table:: Clock cells at the tree stage, against release 1.0's rebuild (the start of release 1.1)
   :header-rows: 1

   * - cells
     - release 1.0 rebuild
     - own trunk
   * - leaf pads (BUFx12f)
     - 2,257 (592.3 um2)
     - 0
   * - tap pads (BUFx2)
     - none
     - 9 (0.7 um2)
   * - trunk buffers (BUFx12f)
     - 3 (0.8 um2)
     - 43 (11.3 um2)
   * - builder buffers
     - 290 (68.5 um2)
     - 296 (91.4 um2)
   * - gate clones and gates (ICGx5)
     - 1,146 (367.6 um2)
     - 1,246 (399.7 um2)
   * - root pads (BUFx2 here, BUFx4 before)
     - 12 (1.2 um2)
     - 15 (1.1 um2)
   * - hold cells of the tree stage (on SI pins)
     - 7,355 (5,738)
     - 7,375 (5,800)

The leaf pads are gone, which is most of the clock cell area that the plan
sets out to cut. Skew at SS is 48.4 ps on the estimate against 80. Three
things are still open at this stage:

* The mean insertion is 370.0 ps on the estimate. The stage aims at 328 ps
  (350 less the 22 ps that routing added in cts-03), so the tree is about 40
  ps late before routing. The root pads cannot take delay away; the trunk
  and the builder's depth under the taps have to lose a stage.
* The worst clock-pin slew is 73.4 ps, on builder leaf nets that carry up to
  25 clone clock pins (ICGx5), and 77.6 ps on the builder's own nets under
  the register taps. The trunk itself stays under 50 ps with the 85 um hops.
  ``clk_ctrl``'s builder root input reads 67.1 ps.
* The hold cells are as many as before (7,375). The tree does not change the
  shift paths, since they stay inside one leaf; the chain order within a leaf
  by clock arrival and the hold margins are the levers there (hold-01), and
  neither ran here.

Scan order within a leaf
------------------------

The tree stage now stitches the flops of one leaf from the latest clock
arrival to the earliest (``stitch_scan_chains`` with the sinks' arrivals).
Run alone on the kept tree's database, the stitch gave 15 ``clk_core``
chains of 822 or 823 flops (3.7 to 5.1 mm between flops) and one
``clk_ctrl`` chain of 358, and of the 11,351 shift paths inside one leaf
none captures later than it launches at SS. The hold repair has not yet run
on that order.

Not run
-------

No detailed route, no extraction and no sign-off on these trees, so no clock
power figure either. The trunk's wires are on the layers that global route
chooses between M4 and M7; nothing yet holds them to M6 and M7. The scan
chain order by clock arrival within a leaf was added to the flow after these
runs.
