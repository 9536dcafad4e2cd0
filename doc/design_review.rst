Design review
=============

The plan was read against the requirements, apart from its writing. Each
finding below comes with a concrete failing case. The plan
was changed as the fix column says, and the last column names the test or run
that shows the case. Test names are runs of the top-level testbench
(``+test=NAME``) unless another tool is named. The status of each test on the
current design is in the README and in tb/pending.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - Session S at edge 0, T at 1, S at 2. In the second S event's MX cycle
       the first event's record sits in the UP register, which MX did not
       consider, so the stale SRAM record is used and a sequence number
       repeats. A profile load followed by one other event fails the same way.
     - MX takes the UP register for an event two slots ahead, the WB register
       for three, then the write buffer and the SRAM.
     - ``same_session``; the pipeline Murphi model
   * - DR-2
     - serious
     - One session every cycle, or sessions 0, 8, 16 and so on. Reads at every
       edge leave no drain cycle, so a two-entry buffer overflows or the event
       waits four cycles and misses the latency target.
     - A hit in flight or in the buffer skips the read, a write to a buffered
       row replaces it, each buffer has four entries, and IN counts the records
       bound for the bank so that every wait is one cycle.
     - ``one_bank``; the pipeline Murphi model
   * - DR-3
     - serious
     - The kit's fakeram models OR each write into the stored word, so the
       sweep leaves unknown words unknown and writing 6 over 5 stores 7.
     - The project keeps its own models of both macros with a plain overwrite.
     - the four-state Icarus run; ``control`` reads back every record and
       profile after the sweep
   * - DR-4
     - serious
     - With eleven stages, two split 40-byte messages or one 128-byte message
       at lane 7 push the next event's first beat to 13 to 15 cycles.
     - The path is eight edges, the first beat is cut from pass 1, and the
       backlog estimate holds ``ev_ready`` low for the extra beats.
     - ``splits``, ``long_messages``
   * - DR-5
     - serious
     - ``eg_ready`` rises just before an edge with a beat waiting. If the
       egress register sees only a registered ready, the beat is sent twice.
       The AXI B and R channels repeat a response the same way.
     - ``eg_ready``, ``axi_bready`` and ``axi_rready`` drive the load enables
       of their output register and skid entry directly.
     - ``ready_toggle``
   * - DR-6
     - serious
     - ``eg_ready`` held low through ``rst_core_n`` with the skid buffer full:
       the stage clock gates stay off, the synchronous reset never reaches the
       EG flops, and ``eg_valid`` stays high with an old beat.
     - Every clock gate's enable is ORed with its domain's synchronized reset,
       and the minimum reset length counts the gates.
     - ``core_reset``; the four-state Icarus run
   * - DR-7
     - serious
     - At 53% the core is about 142 by 227 um and the macro columns take about
       80 um of the width, so an east strip holding lanes and packer would be
       at 65 to 76% after scan and repair.
     - The lanes use strips north and south of the macro columns, the packer
       alone holds the east strip, and every region is sized from its units'
       synthesized area.
     - the first placement's density by region and congestion map, in runs/
   * - DR-8
     - serious
     - Bumps alternating VDD and VSS on a 50 um pitch give each rail one bump
       per 5,000 um2 against about 2.4 W/mm2 over the macro columns, about 3.9%
       of drop with feeds across the pad.
     - Each rail has its own 50 um bump array, offset by 25 um, fed across the
       16 um pad, and the strap pitch over the macros is set from the drop map.
     - signoff's ir check at the first full pass, with each rail's drop map
   * - DR-9
     - moderate
     - A 100-byte message at lane 0 needs two beats. One shared enable for F1
       to EG stops CK and EG as well, so the first beat never leaves.
     - SP, CK and EG advance when the skid buffer has space; F1 and F2 advance
       when it has space and the packer is not holding.
     - ``long_messages``
   * - DR-10
     - moderate
     - MSS 1,440 and 40-byte messages reach the MSS exactly. Without a rule for
       that case no segment end is marked and the next message gets a zero-byte
       first part. An MSS below 128 lets a message span three segments.
     - Reaching the MSS ends the segment, passing it splits, the arithmetic is
       12 bits, and a load with an MSS of 1 to 127 is refused.
     - ``splits``
   * - DR-11
     - moderate
     - One clock gate per stage over 700 to 1,400 flops adds buffer levels that
       ungated sinks lack, and the stock builder clocks SRAMs about 150 ps
       early.
     - Stage gates are cloned at leaf level, every gated net is built with the
       tree, and SRAM clock pins join the register tree after it is built.
     - the insertion-delay and skew script at the tree stage and at sign-off
   * - DR-12
     - minor
     - Hold buffers on SRAM inputs and scan paths use most of the room that the
       size estimate left for the tree and repair.
     - The estimate is about 55,000 instances with two lanes and 43,000 with
       one, so ``LANES`` = 2 still comes nearest 50,000.
     - cell counts at synthesis and after placement, in runs/
   * - DR-13
     - minor
     - The port figures left out the 35 ps setup uncertainty.
     - Restated as 551, 671 and 1,027 ps inside the block, less the tree's late
       derate.
     - ``signoff run --early`` in CI

Second review
-------------

These cases came from a second reading of the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-14
     - serious
     - Event A of session S enters its bank's write buffer at edge 5, and event
       B of S is accepted at edge 5. B's lookup hits the buffer, so its read is
       skipped, the port is idle and the buffer drains S at edge 6. When MX
       chooses B's source, S is no longer in UP, WB or the buffer, and the SRAM
       was not read, so B takes a wrong record. Round-robin traffic never has
       this spacing.
     - The IN lookup copies the matching buffer entry into an RD-stage register,
       and MX uses that copy.
     - ``same_session`` (the five-cycle spacing); the pipeline Murphi model
   * - DR-15
     - serious
     - A long ``eg_ready`` stall fills the dispatch queue. Once ready returns
       and events arrive every cycle, one event enters and one leaves per cycle,
       so the backlog never drains and every later event takes about 18 cycles.
     - ``ev_ready`` follows an estimate of the egress backlog in cycles, which
       stalled cycles do not reduce, so the backlog drains before new events
       are taken.
     - ``egress_stall``
   * - DR-16
     - serious
     - Four 128-byte messages followed by an acknowledgment, all accepted before
       the extra beats are known at UP, put the acknowledgment's first beat 16
       to 20 cycles after acceptance. The requirement allows 12 cycles with no
       exception for message length.
     - The event carries a long hint for sessions whose dialect gives messages
       over 56 bytes. The hint enters the ``ev_ready`` logic in the cycle of
       acceptance and reserves the worst-case beats, which UP then corrects.
     - ``long_messages``

Grid and feed after the first full pass
---------------------------------------

The first whole sign-off run measured 15.1% of drop on VDD and 28.5% on VSS,
worst in the west strip and bank column A, where DR-8 had predicted about 4%.
The grid and the feed plan were changed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-8a
     - serious
     - With the VSS bump array offset 25 um on both axes, the west strip lies
       30 to 40 um from any VSS bump. With the M8 straps cut around the
       macros, it hangs on single M9 straps for about 100 um: 199 mV at bank 0
       in signoff-02. Rail stacks rising through M8 straps of the other net
       made a VDD-VSS short and four via and M8 rules fail.
     - The VSS array is offset along the long edge only, so every bump column
       carries both rails, and both arrays are centred on the die. The grid is
       one design: M8 unbroken over the macros, no stack through a strap of
       the other net, every rail reaching the grid, macro pins through
       single-cut columns.
     - sign-off's ir, routing, lvs and drc checks on the next whole run, with
       each rail's drop map
   * - DR-8b
     - serious
     - M8 runs parallel to the rails, so a strap centred on a rail of its own
       net and clear of the other net's rails covers one rail. With 0.4 um
       straps on a 3.78 um pitch, 357 of 416 rails per net got no stack and
       their cells no supply.
     - Either one narrow M8 strap on every rail, or rail stacks rising to M9
       where no M8 lies overhead.
     - sign-off's ir check, where an unconnected rail shows as unpowered
       instances, and the grid's own check at the grid stage
   * - DR-8c
     - moderate
     - With bump rows at 25 um plus multiples of 50, the top VDD row's 16 um pad
       spans 217 to 233 um on a 228.96 um die, and the feed script still
       credited it with all its feed points.
     - The two arrays are centred on the die, so every pad lies wholly on it.
     - the regenerated [power] sources
   * - DR-8d
     - serious
     - Multi-cut arrays under one pad in the macro stacks gave 6,476
       V4.M5.AUX.2 markers in a grid trial, because the deck wants each V4,
       V5 and V6 cut as wide as the metal above it.
     - Single-cut columns with their own M5 and M7 strips, V6 cuts 45 nm
       apart, at least 30 columns per net on each bank and about 50 on the
       profile SRAM.
     - sign-off's drc check on the next whole run
   * - DR-8e
     - moderate
     - Each macro M4 supply pin is fed only where a column stands. With 48 of a
       bank's 55 pins and 80 of the profile SRAM's 217 given a column, a pin's
       far end lay up to 18.7 um from its column, adding 2.9 to 3.9 mV to the
       column's own 4.0 mV at 3 mW.
     - A column on every supply pin: 55 for each net on a bank, 217 on the
       profile SRAM.
     - the grid stage's column count and sign-off's ir check on the next whole
       run
   * - DR-8f
     - moderate
     - The sizes were said to be checked at sign-off's higher SRAM power too
       (5.45 mW for a bank), but only one ir run existed.
     - The plan gives the column drop at both powers; sign-off's ir check runs
       at the limits' 3 and 5 mW.
     - not run at the higher power
   * - DR-8g
     - moderate
     - The feed plan asks for a combined bump grid of 50 by 25 um with 9 um
       between pads, which no document stated as the chip's obligation.
     - The integration notes state the combined pitch and the pad gap.
     - the chip's bump rules, outside this block
   * - DR-8h
     - moderate
     - The kit's deck flags M8.S.8 on every pair of neighbouring M8 straps (832)
       and V5.M6.AUX.2 and V7.M8.AUX.2 once in every stack (8,073 each when
       flattened). The plan claimed the M8 spacing met the deck.
     - The plan lists the three rules and why they stand; sign-off's drc check
       does not judge them.
     - the kit's deck on a flattened grid GDS (not part of the flow)
   * - DR-8i
     - minor
     - The feed script credited straps that a pad touched by 2 nm, 15 VDD and
       12 VSS feed points with no room for a via.
     - A strap is credited only with 1 um of overlap; 135 VDD and 108 VSS
       points remain.
     - the regenerated [power] sources
   * - DR-8j
     - minor
     - A rail's end ran up to 10.9 um past its last stack, 3.5 mV at three
       times the mean current, against the plan's 0.9 mV between stacks.
     - A rail whose end passes its last stack by more than one M9 pitch gets a
       stack under the outermost strap there.
     - the grid stage's stack count (8,615 rail stacks in place of 7,145)
   * - DR-8k
     - minor
     - The documents counted 26 M9 straps for each net (VSS has 25) and put the
       worst M9 strap current at 0.43 mA each way, against about 0.9 mA.
     - The plan and the integration notes give the counts and currents.
     - the grid stage's log


Release 1.1 ECO
---------------

Release 1.1 adds the ``REJECTS`` counter as an ECO on release 1.0's final
database. These cases were found by reading the change against that
database before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-17
     - serious
     - No reroute ECO has routed clean on this die. On signoff-02's database
       the detailed router left 4 violations and rewired three ``clk_core``
       trunk nets that were not on its list, and on the release database it
       kept 4 after rerouting 41 nets. The new counter needs more rerouting,
       in the south-west corner where the trunk starts.
     - Only new and changed nets are routed. Wires away from them are held
       as fixed shapes, so the router cannot touch them, and nets with metal
       within 1 um of the route stay regular wires, which the router checks
       and may rework. Nets with metal over a new cell's site join the route.
       Every net whose wire changes is listed.
     - the ECO's route step and sign-off's routing, drc and lvs checks on
       the release 1.1 database; each set-up in run record eco-02. That fix
       left 46 routing and 5 drc markers (signoff-06), because the router
       does not hold its wires to corner-spacing and end-of-line rules
       against held wires; it was replaced by the plain round with every
       wire regular (DR-22 to DR-27, eco-03), whose release run routed clean
       (signoff-07)
   * - DR-18
     - serious
     - The counters are not clock-gated and sit on plain leaves of up to 25
       sinks. Putting the 32 new flops on the nearest leaf would give about
       57 sinks on one BUFx12 and a long leaf net, like the SRAM pin whose
       97 um leaf reached 82 ps of slew, against sign-off's 60 ps at TT.
     - The new flops get a leaf driver of their own, a copy of a counter
       leaf's driver on its input net, placed at their centre and padded to
       match that leaf, and listed under ``[frozen]``.
     - sign-off's clock-pin slew and our clock report (skew, insertion) on
       the release 1.1 database
   * - DR-19
     - moderate
     - The 15 ``clk_core`` chains hold about 820 flops each. All 33 new flops
       in one chain make about 853, and the scan check fails chains of one
       clock that differ by more than 2% of the longest.
     - The new flops are split over the three ``clk_core`` chains nearest to
       them, the shortest first.
     - the floorplan and scan check and the scan shift through every chain
       on the release 1.1 database
   * - DR-20
     - moderate
     - ``[frozen]`` placement fails on any start cell that moves or goes.
       Sweeping the old read-mux gates, freeing sites for the new cells and
       legalising resized cells each do that, and the existing reroute target
       starts from the database before the threshold-voltage swaps (-39.9 ps
       at SS).
     - The ECO starts from the signed-off final database. The read mux
       changes by adding a gate ahead of each changed D pin, fillers go only
       where a new cell lands and are listed, start cells are locked while the
       new ones are legalised, and a start cell may only be resized in place.
     - sign-off's frozen check, judged, on the release 1.1 database
   * - DR-21
     - minor
     - The testbench and the control unit test expect SLVERR at 0x118 and an
       ``ID`` of 0x4F524501, so they fail on the changed RTL, and no run
       counts rejects, so counter mutants would survive.
     - The specification, model and tests change with the RTL: the new
       ``ID``, ``REJECTS`` in the counter checker, another unmapped address in
       place of 0x118, a reject of a closed session (``DROPPED`` only) and of
       an open dialect-2 session without the hint (``REJECTS`` and
       ``HINT_MISSES``).
     - the testbench, mutants and coverage in CI on the release 1.1 RTL

Two figures could not be settled by reading: the free sites near the
counters, and the hold delay that the new core-to-control read paths need
(about 80 ps each was expected from the existing counter reads). Run record
eco-02 measures both: 3,062 fillers within 6 um of the targets gave room for
all 234 new cells (312 removed under them), and no new read path needed a
delay cell (worst hold slack 56.8 ps on the placement estimate).

Release 1.1 route
-----------------

Release 1.1's first release run failed sign-off's routing and drc checks on
the ECO route's wires (signoff-06). These cases came from reading that run
and the plan's route attempts; run record eco-03 works each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix in the plan
     - test or run
   * - DR-22
     - serious
     - The plain routing round with every wire regular already ran on this
       die (eco-01): it rewired the three ``clk_core`` trunk nets that were
       not on its list, stayed at 4 violations and moved an untouched scan
       stitch to -16.0 ps of hold at FF. An attempt gated only on markers can
       pass with hold or the clock broken.
     - An attempt is judged by sign-off's routing, drc, slack and clocks
       checks and our clock report. Clock nets keep their wires, and a round
       that changes one fails. The hold mend follows every attempt.
     - eco-03: the route step's check that no clock wire changed (seen to
       fail on the trunk nets in the every-wire-regular round), and each
       attempt's sign-off checks, hold at FF in both modes and clock report
   * - DR-23
     - serious
     - The rebuild of release 1.0 is not exact (two cells mirrored, 1,174
       tree-repair cells placed differently, FF hold +5.6 against +3.8 ps),
       and markers depend on the start's wires beside the patch, so an
       attempt chosen on one rebuild can leave markers in the release run.
     - The attempts are rehearsals; the one that passes becomes the only
       route recipe in make, and the release is one clean ``make signoff``.
       The rebuild's difference from the release is traced and pinned first.
     - eco-03: the two rebuilds compared cell by cell, the cause (the
       mirroring pass's address order, with eight threads changing the heap
       from run to run) and the pin; the rehearsal start and the release
       run's start compared cell by cell; the release run's verdict
   * - DR-24
     - serious
     - Routing the patched database "as the full flow routes" runs the
       global-route stage's repair with detailed placement, which moves start
       cells and fails ``[frozen]``; without it, FF hold rests on an
       after-the-fact mend.
     - The whole reroute removes every signal wire, runs global route and
       hold repair with every start cell locked and delay cells on filler
       sites, then one detailed route; a later miss is mended by a slower
       flavour only.
     - eco-03: not taken, since an earlier attempt passed; the record says
       so
   * - DR-25
     - moderate
     - clk_core mean insertion is 372.8 ps at SS against a window that ends
       at 375 ps; a round that moves trunk wires, or a whole reroute, can push
       it out with nothing to pull it back.
     - Insertion within its window is part of each attempt's gate. The
       remedy named before a whole reroute: the trunk's buffers swapped in
       place to a faster flavour, listed under the frozen exceptions.
     - eco-03: our clock report on each attempt's database
   * - DR-26
     - moderate
     - Rerouting "the nets at each marker" has nothing to reroute where a
       marker lies between a clock or supply wire and another, and drc
       markers carry no net names.
     - The nets to reroute are found by position: every signal net with a
       shape within 1 um of a marker of either check. Supply and clock nets
       keep their wires; a marker with no such net goes to the next step.
     - eco-03: the rule applied (scripts/marker_nets.py) to signoff-06's 51
       markers, to the held-clock rehearsal's 137 and to the 8 router
       markers of the every-wire-regular round, three of which lie where
       eco-01's did; eco-01's own database no longer exists
   * - DR-27
     - moderate
     - A router stop (DRT-1231 on untouched nets) or a crash in the
       write-back leaves no database, and an order that moves on only when
       markers remain has no branch for it.
     - A stop or crash counts as an attempt: a stop that names nets has them
       lose their wires and runs once more in a new session; a crash moves
       to the next step.
     - eco-03: every stop and its retry; the route step reruns itself once
       in a new session on DRT-1231 with the named pins' nets added


Release 1.2 recovery
--------------------

Release 1.2 lays revision 2 out anew to cut the clock network's power and
the hold cells, close the slew inside the tree and bring in spare cells.
These cases were found by reading the plan for it against the earlier runs.
The last column says which test or run covers each case, and how far it has
got.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-28
     - serious
     - A double-width trunk on M6 and M7 reaches its buffers through M4 and
       M5. The first whole run used that rule and drew M4.W.3 to M6.W.3
       markers in drc and six Rect_Only markers on M5 in routing, because
       the deck forbids widths at even multiples of a layer's minimum.
     - The trunk keeps single width under the double-spacing rule.
     - the release run's drc and routing with the new trunk, 0 markers.
       The tree stage gives every trunk net the spacing-only rule; the
       release 1.2 run (signoff-08) routed it with 0 router violations and
       0 judged drc markers. The trunk routes on M4 and M5, not M6 and M7:
       global route puts it on M6 and M7 when the clock layers start there
       (groute-01), which no detailed route has tried yet
   * - DR-29
     - serious
     - About sixty spare scan flops with clocks and SE tied and on no chain
       stop the scan stitch, which traces every scan flop's clock to a port,
       and the scan check then fails each one on SE and on the chained-flop
       count. Spares kept by dont_touch stop the tree builder (ODB-0370).
     - Every spare carries one name pattern that the stitch and the scan
       check leave out and count on their own. Spares are kept by fixed
       placement, not dont_touch.
     - the scan check on the release database with its spare count, and a
       stage-by-stage count of the spares and their places, seen to fail
       once on a moved or removed spare (spares-01, on a placed database;
       the later stages run in ``make signoff``)
   * - DR-30
     - serious
     - Halving 7,927 hold cells means about 3,960 fewer SI cells, but those
       sit on QN-to-SI stitches inside one leaf, where the margin and the 10
       ps hold uncertainty exceed clock-to-QN at FF. A margin from measured
       drift only falls from 15 to about 12 ps, and asking for hold as good
       as release 1.1's (+2.6 ps at FF) breaks with a smaller margin.
     - The target is hold-cell area at least 30% below release 1.1's, by
       class, confirmed by a trial at the tree stage. Within a leaf the
       flops are stitched from the latest clock arrival to the earliest, the
       cheapest cell per picosecond is used, and the hold target is no
       endpoint under 0 ps.
     - hold-01 (drift by class and cell cost); cts-04 (stitch order, no
       shift path captures later than it launches); cts-05 (tree-stage
       trial: 561 hold cells inserted against 6,478); trial-01 (2,314 hold
       cells, 235.9 um2 against 808.7, hold +0.3 ps at FF); signoff-08,
       the release 1.2 run: 3,092 hold cells, 315.2 um2 (-61.0%), SI 95.5,
       functional 138.8, port 59.8 and crossing 21.1 um2, hold +4.1 ps at
       FF; the crossings take 30 ps at the tree and at global route since
       groute-01
   * - DR-31
     - serious
     - Gate clones sized to the sink bar, which sign-off sets at 60 ps at
       TT, exceed 60 ps at SS, where the clock-pin target is set. Release
       1.0 chose 12 flops per LVT ICGx5 after 25 flops on an RVT gate gave
       124 ps at TT, so there is no room for fewer clones.
     - Clones are sized at SS on routed wires, and fewer clones is not a
       power lever.
     - our clock report at SS on the release database, 60 ps at every tree
       pin. trial-01: 13 of 1,656 tree pins over, worst 65.4 ps, at clone
       clock pins and a split BUFx24. Global route now sizes the drivers
       again on its own wires to 52 ps (groute-01), and the release 1.2 run
       (signoff-08) has no tree pin or sink over 60 ps, worst clock pin 56.7
       ps
   * - DR-32
     - moderate
     - The 15 ps insertion window is narrower than the drift from the
       placement estimate to routed wires (373.0 to 395.5 ps in cts-03), and
       our clock report still allowed 25 ps.
     - The trunk is set from routed figures, and the report's window
       narrows to 15 ps.
     - our clock report on the release database. The window is 15 ps
       (``insertion_tolerance``), and the tree stage aims at the target
       corrected by the routed change (``insertion_drift``, -38 and -20 ps
       from cts-05); trial-01 routed to 349.0 and 429.0 ps, the release
       1.2 run (signoff-08) to 344.9 and 428.0 ps
   * - DR-33
     - moderate
     - Exact repeats were shown only at one thread and one fixed path. At
       eight threads two runs at one path mirrored 12,550 and 12,552 cells.
     - Placement runs with one thread under a fixed path and environment,
       or the mirroring pass is left out with its wire-length cost measured.
     - two clean builds compared database by database. place-03: with
       the mirroring pass left out (0.6% of placement HPWL, undone by the
       tree stage's legalization), placement and the tree repeat byte for
       byte at eight threads from two paths; global route then stored its
       access points in another order (1,778 bytes). signoff-08: two clean
       builds of cf17d16 from two paths, every database the same byte for
       byte from synthesis to final, the GDS the same but for its date
       stamps (``make compare-builds``)
   * - DR-34
     - moderate
     - Release 1.1's route keeps every clock wire, and its rehearsal shorted
       on M2 where a new cell's pin lay under a clock leaf's M2 wire, so a
       spare under clock metal could not be used by a metal-only change.
     - No clock wire runs on M1 or M2 over a spare cell.
     - a count of clock shapes on M1 and M2 over spare cells on the release
       database, 0, seen to fail once (spares-01). Not met: trial-01 has 55
       shapes over 45 spares and the release 1.2 run (signoff-08) 63 over
       57, all leaf nets beside a cluster; a cut of M2's global-route
       capacity over the clusters' outlines did not help (groute-01);
       widened by 0.6 um it left 13 shapes over 6 spares, and with a
       placement keep-out ring 3 over 1 (spares-02, settings left off);
       listed in signoff/pending

Release 1.3 ECO
---------------

Release 1.3 is revision 3 of the function (``CONTROL.EGRESS_HOLD`` and ``ID``
revision 3) as a metal-only ECO on release 1.2's layout with its spare cells.
The plan's section on it was read against the requirements, the rest of the
plan, release 1.2's run record, the specification, the egress, packer,
backlog and control RTL, the spare list and the scan records, and changed
for each case below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-35
     - serious
     - The backlog's ``tail`` counts down in every cycle without a stall,
       and a hold keeps ``eg_valid`` low, so the estimate falls to zero
       while eight messages queue. With eight 56-byte messages each split in
       two beats, an event accepted two cycles after the clearing edge
       leaves its first beat 18 cycles later with ``eg_ready`` high, against
       the bound of 12.
     - The hold enters the backlog estimate as a stall does, and the
       admission test counts the held cycles (DR-40), so the latency bound
       holds from the first event accepted after the clearing edge.
     - the bench's egress_stall run: six rounds of split 56-byte messages
       held and released, every event accepted after the clearing edge held
       to 12 cycles (runs/bench-rev3.rst); with the backlog's hold term
       removed, a hand mutant, the run fails at 13 cycles, and the split
       case alone gave 18. Eight split messages cannot be queued under the
       hold, since the estimate stops admitting them after five; the queue
       is filled to eight with one-beat messages in two more rounds
   * - DR-36
     - serious
     - Gating the packer's message start straight from the control flop
       puts the crossing inside a decision whose other inputs are local
       ``clk_core`` flops and whose output drives the lanes' gate enables
       with about 28 ps after the tree; the control flop launches 83 ps
       later at SS from at least 56 um away, and no cell can be resized in
       a metal-only change.
     - A spare ``clk_core`` flop beside the packer samples the bit, and the
       take is gated from it alone, on the disp_ready gate's inputs with
       slack; one more sink and one more chain flop.
     - the release run's setup at SS (signoff-09): the worst paths are
       release 1.2's own, +8.3 ps; the control-to-core crossing and the
       gated take pass (runs/eco-05.rst shows the take at -68.2 ps when
       gated after its gate, trial 1); our clock report with both new sinks
       meets every target
   * - DR-37
     - moderate
     - With ``eg_ready`` low and three messages already taken by the
       packer, the hold's write response can come long before the last of
       them starts, so no fixed count of core cycles after the response
       bounds the last start.
     - The specification bounds what may still start by the messages that
       the packer has already taken, and gives the resume delay in core
       cycles (interface, Egress hold).
     - the bench's egress_stall run: eight holds with ``eg_ready`` low from
       before the setting write until after its response; the hold monitor
       in every run allows no start after edge 1 of a setting write but of
       messages already taken (runs/bench-rev3.rst)
   * - DR-38
     - moderate
     - A used spare flop keeps the spare name, which the floorplan and scan
       check and the shift simulation leave out, so its chain reads one
       flop more than it holds and the shift simulation calls it broken;
       its scan enable goes unchecked.
     - The stitch and the scan checks read the committed list of used
       spares and treat a used flop as an ordinary scan flop on its clock's
       chain; unused spares stay off every chain.
     - the floorplan and scan check and the shift simulation read the
       used-spare list; on a copy of release 1.2's database with a spliced
       spare flop both pass, and both fail with the flop off its chain or
       its SE tied (runs/scan-checks-rev3.rst). On the release database
       (signoff-09) both find ``spare_01_sdfh_0`` on chain 15 and
       ``spare_30_sdfh_0`` on chain 11 and pass
   * - DR-39
     - serious
     - The estimate floors a message at UP at four cycles ahead whatever
       the egress does, but the packer takes a message only while the skid
       entry is empty, and the entry empties only at the edge at which
       ``eg_ready`` is high again. After a stall that leaves a beat in the
       skid entry, the estimate stays one cycle short for as long as the
       egress stays busy, and an event accepted in that time leaves its
       first beat 13 cycles later with ``eg_ready`` high.
     - A message at UP is placed one cycle later while the skid entry is
       full; the entry's flag is registered, so ``eg_ready`` still only
       selects between values worked out from registered state.
     - the bench's ready_toggle run: a stall that catches a beat in the
       skid entry, then split fills and a stall-end sequence (363 cases);
       on release 1.3's RTL events take 13 cycles, and with the mend every
       event meets 12 (runs/bench-latency.rst, runs/latency-rev3.rst)
   * - DR-40
     - serious
     - The admission test picks its limits by the stall alone, while the
       sampling flop of the egress hold is still set in the two cycles that
       end at edges 0 and 1 of the clearing write, so the decision for an
       event accepted at edge 1 counts both held cycles as draining. With
       ``eg_ready`` low over the hold, the restart after the clear is not
       counted either.
     - The admission test counts a held cycle as a stalled one, one for the
       sampling flop and one more while the control bit is set, and a stall
       over the last held cycle adds one cycle to the tail and to that
       cycle's decision.
     - the bench's egress_stall run: the clear with long messages queued
       (42 cases), under a stall (96) and with the stall ending anywhere
       from edge -3 to 11 of the clear (150); on release 1.3's RTL events
       take 13 and 14 cycles, and with the mend every event accepted after
       edge 0 meets 12 (runs/bench-latency.rst)
   * - DR-41
     - serious
     - With hold repaired only by permitted buffers, a port path whose
       only cell is its RVT port buffer can lose its global-route hold
       margin in detailed routing, and the timing ECO's flavour swaps have
       no cell to slow (the candidate's run: ``ev_data[255]`` to
       ``u_seq.skid_data[255]``, -0.8 ps at FF). A gate clone that drives
       registers spread over 33 um gives 64.2 ps at their clock pins at SS,
       which the tree's driver sizing leaves, since the clone is already the
       largest of its kind.
     - The timing ECO puts BUFx2_ASAP7_75t_R ahead of each endpoint that the
       swaps leave under the hold margin, if its setup slack keeps the
       guard, places it with every other cell locked and routes its nets
       with every other wire kept; a check step fails if such an endpoint
       still misses hold on extracted wires. A clock step moves the driver
       of any clock pin over 58 ps at SS to a faster flavour of the same
       cell, a gate clone included: it stays the RTL wrapper's gate with the
       same outline and pins, which the bar on ICG* in the don't-use list
       is meant to keep.
     - the release run (signoff-11): hold +9.4 ps at FF, sign-off's slack,
       routing and drc checks pass, our clock report's worst pin 57.9 ps at
       SS; the check step failed on the database without the buffers
       (runs/eco-hold-01.rst)

Admission after a stall
-----------------------

The Backpressure section of the interface specification was read against the
backlog RTL and the testbench's admission check, with the case below worked
through cycle by cycle. No RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-42
     - minor
     - Two lanes. A one-beat acknowledgment waits on ``eg_ready`` for three
       cycles while the split message behind it cannot start yet, then a
       13-cycle stall falls inside a later split message. The estimate,
       which no stalled cycle reduces, ends two cycles above the real
       backlog, so an event refused after the second stall has its first
       beat 10 cycles after acceptance. The specification said that such a
       refusal leaves exactly 12.
     - None in the RTL, since the latency bound and the rates hold and
       ``ev_ready`` is only low a few cycles longer than needed. The
       specification drops the exact figure and bounds the estimate's excess
       over the real backlog by the cycles in which a message's last beat
       waits, so a refused event comes no earlier than 12 cycles less that
       excess.
     - the bench's egress_stall run: the case and a variant with a
       seven-cycle first stall, judged at excess 3 and 7 (latency 10 and 9),
       and 39 events of the drain cases judged at excess 0, all at 12
       (runs/bench-admission.rst)
