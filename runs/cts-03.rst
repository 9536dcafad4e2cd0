Clock-pin slew and hold on the tree
===================================

The second whole run (signoff-02) missed sign-off's clock-pin slew bar of 60 ps
at TT on 39 of 12,642 register clock pins (worst 82.4 ps at
``u_seq.bank[4].buffer.valid[2]``) and held 7,103 hold buffers. These runs
looked for the causes on the tree stage, on placements of commit d9f82dc and
later, with the tree built by ``flow/lib/cts.tcl`` up to the SRAM hook-up
(``CTS_STOP=built``) and the clock network timed on the placement estimate at
SS. Nothing here was routed. Every figure is from our own sessions, not from
sign-off.

Where the slew comes from
-------------------------

We read every input pin of the clock network from the port through buffers,
inverters and gates to the sinks, as ``scripts/clock_report.tcl`` now does. On
signoff-02's routed database this gives 151 ps at TT at the input of
``clkbuf_leaf_23_clk_core_trunk_2``, far over anything that sign-off's sink
check shows. On the signoff-02 tree the offenders were:

* the four leaf nets that sign-off saw, of 62 to 97 um. Two of them carried the
  clock pins of banks 1 and 5, which the tree stage hung on the nearest leaf
  net, so the net reached out 16 um to the macro's pin edge.
* the builder's upper levels (``clknet_4_*``): 89 to 135 um nets with 7 to 13
  buffer loads, 110 to 156 ps at SS on the estimate.
* the trunk segments of 100 um, at 61 to 63 ps.

::

    NET  155.9 clknet_4_8_0_clk_core_trunk_2   BUFx12f fanout 10 hpwl 134.6
    NET  155.5 clknet_4_0_0_clk_core_trunk_2   BUFx12f fanout 10 hpwl 129.5
    NET  151.5 clknet_4_1_0_clk_core_trunk_2   BUFx12f fanout 12 hpwl  93.4
    NET   63.0 clk_core_trunk_1                BUFx12f fanout  1 hpwl 100.9
    NET   48.2 u_seq.bank\[1\].buffer.entry\[2\].entry_clk   ICGx5 fanout 12 hpwl 47.2

Each SRAM clock pin now gets a driver of its own, a copy of the nearest leaf
driver on the same input net, placed at the pin. With that, no leaf net is
over 50 ps at SS on the estimate.

Three attempts on the upper levels
----------------------------------

1. Split every clock net over a 45 ps target in two by location, the second
   half on a copy of its driver. This raised the count of nets over the target
   from 37 to 66, 118 and 212 in three rounds and never lowered the worst (155.9
   ps), because each copy lengthens its parent net. Dropped.
2. Builder settings. A buffer distance of 40 or 30 um in place of 60 left the
   worst at 160.9 and 155.5 ps; BUFx16f and BUFx24 tree buffers made it 206.1
   ps and added 54 ps of insertion. Dropped.
3. Repeaters on long clock wires after the tree (``repair_clock_nets
   -max_wire_length``). Tried at 60 to 110 um, and not taken.

.. list-table:: Clock network at SS on the placement estimate, before leaf balancing
   :header-rows: 1

   * - wire limit
     - nets over 45 ps
     - worst slew (ps)
     - clk_core sinks min / mean / max (ps)
   * - none
     - 37
     - 155.9
     - 311.2 / 343.6 / 404.1
   * - 60 um
     - 45
     - 68.3
     - 338.2 / 391.7 / 475.9
   * - 65 um
     - 43
     - 74.8
     - 349.8 / 385.5 / 472.4
   * - 70 um
     - 38
     - 81.6
     - 338.7 / 370.8 / 450.6
   * - 75 um
     - 37
     - 78.6
     - 330.8 / 370.3 / 451.9
   * - 90 um
     - 37
     - 110.3
     - 338.7 / 370.9 / 446.9

A 60 um limit brings the worst under 70 ps but puts the mean insertion about
42 ps over the 350 ps target, outside its 25 ps window. At 70 um the tree
stage ended at a mean of 373.0 ps after leaf balancing (756 leaves padded in
place of 132), and on its global-route database our clock report read a mean
of 395.5 ps and a skew of 88.9 ps at SS, over both targets, with the worst
clock-pin slew still 83.0 ps. At 110 um the repeaters went next to the drivers
and the worst stayed at 155.9 ps. The remaining worst nets are the repeaters'
own outputs, about 66 um with 12 loads.

The insertion and skew targets are the requirements', so the tree is built
without the repeaters. The slow-corner limit of 60 ps at every clock pin is then
missed on the builder's upper levels (about 156 ps on the estimate), and our
clock report lists it. Sign-off's own bar, 60 ps at TT on the sink pins, sees
only leaf nets, which are all under 50 ps at SS on the estimate once the SRAMs
have their own drivers. Both are judged on the next whole run.

Hold cells on the scan chains
-----------------------------

With hold repaired at SS, TT and FF to 15 ps from the tree on, the tree stage
placed 11,361 hold cells (all HB4xp67, now freed for hold repair alone), and
10,446 of them sat on SDFH SI pins. The chains were stitched by location at
placement, so neighbours in a chain hang on different leaves of the tree and a
shift path sees the leaves' skew with no logic to absorb it. The tree stage now
stitches the chains again once the tree is built: the flops of one leaf driver
together, leaves in the order of their drivers' location. A shift path then
crosses leaves once per leaf. The chains grow from about 1,300 to about 4,000
um of wire each.

.. list-table:: Tree stage on the same placement, hold repaired to 15 ps at SS, TT and FF
   :header-rows: 1

   * - scan order
     - hold cells
     - of them on SI
     - hold WNS SS / TT / FF (ps)
     - placed instances
   * - by location (placement)
     - 11,361
     - 10,446
     - 16.3 / 8.5 / -7.5
     - 68,687
   * - by clock leaf (tree stage)
     - 7,169
     - 5,823
     - 20.6 / 15.3 / 15.0
     - 64,549

The remaining SI cells serve flops of one leaf too: with no logic between QN
and SI, the 15 ps margin and the 10 ps hold uncertainty take more than the
flop's own clock-to-QN at FF.

Not run
-------

No detailed route, no extraction and no sign-off on these trees. The gate
clones bounded at 60 um half-perimeter as well as 12 flops give 1,103 clones in
place of 849.
