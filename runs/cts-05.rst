The own trunk on routed wires, slew by driver size, and the SI hold margin
==========================================================================

This record follows cts-04 on the same placement of the revision 2 netlist
(flow of 2c9509f, no spare cells). It routes the tree that cts-04 kept, reads
it with our clock report on extracted wires, and then changes the tree and
the hold repair on what that showed. Figures are from our own sessions; none
is from sign-off.

The first routed own trunk
--------------------------

The cts-04 tree stage (16 taps, four-way trunk, commit 62f8ce3's settings
with 70/120 um hops) went through global route and detailed route with the
flow's own steps. Global route repaired to +15.0 ps setup at SS and 15.0 ps
hold at FF with 408 more hold cells; the detailed router ended with 0
violations in its sixth iteration. Our clock report on the routed database,
extracted with the platform's rules::

    clock     corner   sinks   mean_ps    min_ps    max_ps   skew_ps   slew_ps  verdict
    clk_core  ss       12343     332.0     306.0     359.1      53.1      71.8  clock-pin slew over 60.0, mean off 350 by more than 15
    clk_ctrl  ss         358     392.7     384.3     398.8      14.5      51.6  mean off 420 by more than 15
    clk_core  tt       12343     252.7     232.9     270.0      37.1      61.7  clock-pin slew over 60.0
    clk_core  ff       12343     208.2     192.0     221.7      29.7      59.9  ok

The same tree read 370.0 ps (clk_core) and 412.6 ps (clk_ctrl) at SS on the
placement estimate at the tree stage, so routing made it 38 and 20 ps
faster, where cts-03 saw the builder-only tree 22 ps slower. Global-route
parasitics read 368.9 ps, the same as the estimate. The tree stage now
aims at the target plus those amounts (``insertion_drift``), so the root
pads bring each clock up to its target.

The slew limit was missed on 344 of 1,583 tree pins at SS (0 of 12,343
sink pins), worst 71.8 ps, all at clone clock pins on builder leaf nets and
at builder inputs under the register taps. The trunk nets stayed under 50 ps.

The trunk's 1,205 um of wire went mostly on M4 (410 um) and M5 (677 um),
with 91 um on M6 and 3 um on M7. Global route gives every clock net one
layer range (M4 to M7) and has none for a single net, and an incremental
reroute of the trunk nets with the clock range set to M6 to M7 left their
guides as they were.

Changes at the tree stage
-------------------------

Each change was judged at the tree stage on the placement estimate with the
fitted layer values, as our clock report times a database before routing.

* Gate taps of about 43 clones instead of about 104 take one builder level
  off the gated paths (the builder stops splitting at 15 sinks a branch),
  and an eight-way top fork keeps the trunk's cell count at eight: 28 gate
  taps and 4 register taps.
* The tree stage estimates clock wires with the fitted M5 values, as the
  report does; with the kit's values it read 20 ps less than the report on
  the same database.
* Tree buffers whose loads see more than 55 ps at SS step up through
  BUFx12, BUFx12f, BUFx16f and BUFx24, and one at BUFx24 is split, the
  farther half of its loads going to a copy beside it. Root pads use BUFx4:
  a BUFx2 pad at the clock pin drove ``clkbuf_0_clk_ctrl`` at 67 ps.

.. list-table:: Tree stage before repair, SS, placement estimate with the fitted layer values
   :header-rows: 1

   * - tree
     - trunk cells
     - gated mean (ps)
     - flop mean (ps)
     - worst tree-pin slew (ps)
   * - 12 + 4 taps, four-way twice (cts-04 kept, 85 um hops)
     - 8
     - 382.5
     - 353.9
     - 77.6
   * - 24 + 8 taps, eight-way then four-way
     - 8
     - 368.2
     - 340.5
     - 139.1 (builder root of a 194-flop tap)
   * - 16 + 16 taps, eight-way then four-way
     - 8
     - 381.8
     - 314.9
     - 90.1
   * - 28 + 4 taps, eight-way then four-way
     - 8
     - 364.8
     - 361.7
     - 83.7
   * - the same with driver sizes and fitted values in the stage
     - 8
     - 372.9
     - 375.8
     - 54.9
   * - the same with BUFx16f trunk cells and 110 um hops
     - 8
     - mean 388.2
     - (all sinks)
     - not read
   * - the same with BUFx12f and 110 um hops
     - 8
     - mean 376.5
     - (all sinks)
     - not read

The kept tree (28 + 4 taps, driver sizes) has every tree pin at or under
54.9 ps at SS on the estimate. The builder's clustering settings
(``-sink_clustering_size``, ``-macro_clustering_size``) did not change the
gate taps' trees at all, and smaller register clusters raised the register
taps' worst slew to 95.3 ps.

Hold on the scan-in pins
------------------------

With the chains stitched within a leaf from the latest clock arrival to the
earliest (cts-04), a shift path never captures later than it launches. The
tree stage now repairs hold in two passes: first every endpoint but the
scan-in pins to the 15 ps margin, then every endpoint to 8 ps. The 8 ps is
the scan-in pins' own drift in hold-01, whose 1st percentile from the tree
to sign-off was -8.8 ps at SS, -7.4 at TT and -6.3 at FF (from global route,
-9.4, -6.2 and -4.7), where data pins drifted by 15 ps and more. The few
that drift further are left to the timing ECO, which moves a cell of each
failing hold path, the launching flop included, to a slower flavour.

.. list-table:: Hold cells placed by the tree stage's repair, same placement
   :header-rows: 1

   * - repair
     - hold cells inserted
     - hold cells in the database (on SI pins)
     - hold WNS SS / TT / FF (ps)
   * - every endpoint to 15 ps (cts-04 tree)
     - 6,478
     - 7,375 (5,800), 752.6 um2
     - 15.1 / 16.2 / 15.0
   * - data to 15 ps, then SI to 8 ps, chains by arrival
     - 332 + 229
     - 2,061 (223), 210.2 um2
     - 18.7 / 13.9 / 8.0

hold-01 derives larger margins (45 ps at the tree, 35 ps at global route)
from the worst drift of any endpoint within 60 ps of the margin, and
expects more cells, not fewer. That rule covers every endpoint with no
later fix; ours takes the percentile and relies on the timing ECO for the
tail. The release run's sign-off hold at every corner decides between them,
and the count of flavour swaps in its timing ECO shows how large the tail
was.

Trunk guides on M6 and M7
-------------------------

``scripts/trunk_guides.tcl`` rewrites each trunk net's guides: a via stack
at the driver up to M6, M6 along the driver's row to each load's column,
M7 down that column to the load's row, and a stack down again, each planar
guide three global-route cells wide. On trial-01's global-route database
(91 trunk nets, 1,553 guides) the detailed router, at 6 threads beside
another route, ended its first iteration at 19,155 violations (19,413 with
the stock guides). Its second iteration reached 14,407 at half way and then
printed nothing for 12 minutes, where the stock guides had ended the same
iteration at 1,897, and it was stopped. Where it stalled was not looked at,
so the idea is neither taken nor dropped.

Not run
-------

The kept tree has not been routed yet, and no sign-off ran on any of these
trees, so there is no clock power figure. The hold trial stopped at the tree
stage.
