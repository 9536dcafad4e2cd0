Runs
====

One row for each run of the flow that decided something, newest last. Slack is
at the slow corner in the functional mode, in ps; hold is the worst hold slack
at the fast corner where it was measured. Area is standard-cell area in um2
without the macros. A dash means the run did not reach or did not measure that
figure. Each run has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-first
     - 644b5c5
     - synthesis
     - +178
     - 0
     - -
     - -
     - -
     - 7,549
     - synth-first.rst
   * - place-01
     - a14b605
     - global placement
     - -1,954
     - -9,866,860
     - -
     - not run
     - -
     - 9,247
     - place-01.rst
   * - place-02
     - 16737dd
     - detailed placement
     - -9.1
     - -85.8
     - not run
     - 0
     - -
     - 8,667
     - place-02.rst
   * - lanes
     - 1bec04c
     - synthesis at LANES 1 and 2
     - -
     - -
     - -
     - -
     - -
     - 7,374 (two lanes)
     - lanes.rst
   * - cts-02
     - 317262e
     - clock tree and repair
     - +0.2
     - 0
     - +5.0 (FF)
     - -
     - -
     - -
     - cts-02.rst
   * - route-01
     - 4659ad6
     - global route, detailed route's first pass
     - -20.4 (global route)
     - -130
     - +1.2 (FF)
     - 0
     - 16,572 markers after the first pass
     - -
     - route-01.rst
   * - scan-01
     - 017f079
     - placement with chains stitched
     - -230.2
     - -
     - -
     - -
     - -
     - -
     - scan-01.rst
   * - rcfit-01
     - 0f9ac98
     - RC fit on two routed windows, stage drift to global route
     - -
     - -
     - -
     - -
     - 61 (window 1)
     - -
     - rcfit-01.rst
   * - views-01
     - 5312055
     - hand-off views on a copy of the tree database
     - -
     - -
     - -
     - -
     - -
     - -
     - views-01.rst
   * - signoff-01
     - 9e98c04
     - whole sign-off from a clean checkout, SIGNOFF FAIL
     - -99.1
     - -9,967
     - -8.0 (FF)
     - 0
     - 6 router, 6,391 deck
     - 9,515
     - signoff-01.rst
   * - signoff-02
     - 3ca3de3
     - whole sign-off after the first run's fixes, SIGNOFF FAIL
     - +6.1
     - 0
     - -6.3 (FF)
     - 0
     - 0 router, 6,367 deck (grid only)
     - 9,690
     - signoff-02.rst
   * - grid-01
     - 6a61ff4
     - grid on copies of signoff-02's databases for the ir check, and the flow
       from the floorplan to global route
     - -
     - -
     - -
     - 0
     - 0 in judged rules (grid only)
     - -
     - grid-01.rst
   * - eco-01
     - d83a6a0
     - ECO with delay cells and a reroute of 235 nets on the routed database of signoff-02
     - +6.5
     - 0
     - -16.0 (FF)
     - -
     - 4 router
     - -
     - eco-01.rst
   * - cts-03
     - d6b4687
     - clock tree on copies, no route
     - +0.1
     - 0
     - +15.0 (FF)
     - -
     - -
     - -
     - cts-03.rst
   * - signoff-03
     - ea003b7
     - sign-off, SIGNOFF FAIL (hold on one endpoint, slew 2% over on 4 to 6 pins)
     - +6.0
     - 0
     - -5.9
     - 0
     - 0
     - 10,122
     - signoff-03.rst
   * - signoff-04 (candidate)
     - 3d145e8, ace0cc3
     - sign-off, SIGNOFF PASS
     - +5.0
     - 0
     - +4.8
     - 0
     - 0
     - 10,283
     - signoff-04.rst
   * - signoff-05 (release 1.0)
     - 3ffa559
     - sign-off, SIGNOFF PASS
     - +5.4
     - 0
     - +5.6
     - 0
     - 0
     - 10,664
     - signoff-05.rst

   * - eco-02
     - 1d4ea66, 8024678
     - release 1.1 ECO on release 1.0 rebuilds: patch, seven route set-ups, a
       rehearsal sign-off without frozen
     - +5.1
     - 0
     - -
     - -
     - 122 routing markers, 42 deck (rehearsal)
     - -
     - eco-02.rst
   * - signoff-06 (release 1.1 candidate)
     - 8024678
     - ECO sign-off, SIGNOFF FAIL (routing, drc)
     - +5.1
     - 0
     - +3.9
     - -
     - 46 routing markers, 5 deck
     - 10,696
     - signoff-06.rst
   * - eco-03
     - 5af870e, d46f0a4
     - release 1.0 rebuilt exactly; the ECO route's attempts in rehearsals:
       clock nets held, then every wire regular
     - +5.3
     - 0
     - +2.6
     - -
     - 0 routing markers, 0 deck (rehearsal); 100 and 37 with the clock nets
       held
     - -
     - eco-03.rst
   * - signoff-07 (release 1.1)
     - 0adacab
     - ECO sign-off, SIGNOFF PASS
     - +5.3
     - 0
     - +2.6
     - -
     - 0
     - 10,696
     - signoff-07.rst
   * - hold-01
     - 32e9908
     - hold drift from the tree and global route to sign-off on the rebuilt
       release 1.0, and the hold-cell cost on release 1.1; no layout
     - -
     - -
     - +3.8 (sign-off's SPEF)
     - -
     - -
     - -
     - hold-01.rst
   * - cts-04
     - 62f8ce3
     - clock tree stage with the core clock's own trunk, no route
     - +0.1
     - 0
     - +15.0 (FF)
     - -
     - -
     - -
     - cts-04.rst
   * - spares-01
     - a3195c7
     - placement with 660 spare cells fixed, against a placement without them
     - -0.1
     - -0.1
     - -
     - 0
     - -
     - 8,715
     - spares-01.rst
   * - power-01
     - 94d6916, 729e1f2
     - release 1.1 measured on signoff-07's database: clock power by class,
       hold-fix cells, clock report at SS
     - -
     - -
     - +2.6 (through hold cells)
     - -
     - -
     - 10,696
     - power-01.rst
   * - place-03
     - 71b0276
     - placement, tree and global route at eight threads in two checkouts,
       with and without the mirroring pass
     - +15.3 (global route)
     - 0
     - +15.0 (FF)
     - 0
     - -
     - -
     - place-03.rst
   * - cts-05
     - 3532c1a
     - the first own trunk routed; tree changes and the SI hold trial at
       the tree stage
     - +15.0 (global route)
     - 0
     - +8.0 (FF, tree stage)
     - 0
     - -
     - -
     - cts-05.rst
   * - trial-01
     - 3532c1a
     - whole layout and sign-off, not a release run; SIGNOFF FAIL on
       record only
     - +5.8
     - 0
     - +0.3
     - 0
     - 0
     - 9,553
     - trial-01.rst
   * - eco-04
     - 5f97e6d, 8ce9e55
     - timing ECO with the leakage step on cts-05's routed database: 7,457
       cells to RVT, leakage at TT 1.2215 to 1.2138 mW (default activity)
     - +6.6
     - 0
     - +0.9 (FF)
     - -
     - -
     - -
     - eco-04.rst
   * - groute-01
     - e0d401c, cf17d16
     - tree and global route from trial-01's second run's databases: tree
       drivers sized on global-route wires, crossings to 30 ps, M2 cut over
       spares (no effect), trunk on M6 and M7
     - +14.9 (global route)
     - 0
     - +12.2 (FF)
     - 0
     - -
     - -
     - groute-01.rst
   * - signoff-08
     - cf17d16
     - release 1.2 run: whole layout and sign-off, SIGNOFF PASS with lock
       judged; a second clean build compared byte for byte
     - +8.3
     - 0
     - +4.1
     - 0
     - 0
     - 9,639
     - signoff-08.rst
   * - spares-02
     - cf17d16, f583a3f
     - global and detailed route from the release run's tree with M2 cut
       over the spare clusters (A), and placement to detailed route with a
       keep-out ring as well (C): clock shapes over spares 63 to 13 and 3
     - +15.0 (A), +15.1 (C), global route
     - 0
     - +12.2 (A), +11.3 (C), FF
     - 0
     - 0
     - -
     - spares-02.rst
   * - scan-checks-rev3
     - bd2d1c1
     - spare, floorplan and scan shift checks with a used-spare list, on
       release 1.2's databases and on a copy of its final database with
       spare_07_sdfh_0 spliced into chain 2 (pass) and two bad copies
       (fail)
     - -
     - -
     - -
     - -
     - -
     - -
     - scan-checks-rev3.rst
   * - bench-rev3
     - 563042e
     - testbench, coverage and mutants of revision 3 (egress hold), and 14
       hand mutants of it, all caught
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-rev3.rst
   * - eco-05
     - 447a72d
     - three ECO trials of revision 3 on spare cells, on signoff-08's
       database; the third passes sign-off's logic, timing, layout and
       decks groups
     - +8.3
     - 0
     - +4.1
     - -
     - 0
     - 9,639
     - eco-05.rst
   * - units-rev3
     - de9be7c, 452a569
     - unit benches of ctrl, emit and seq, the packer and UP proofs and the
       Murphi models on revision 3, before and after their update, and 16
       bad copies (each fails)
     - -
     - -
     - -
     - -
     - -
     - -
     - units-rev3.rst
   * - signoff-09
     - 62831ac
     - release 1.3: release 1.2 rebuilt from cf17d16 and the revision 3
       ECO on spares, SIGNOFF PASS (frozen, equiv and lock judged)
     - +8.3
     - 0
     - +4.1
     - -
     - 0
     - 9,639
     - signoff-09.rst
   * - bench-latency
     - 479d983, b399888
     - testbench cases for the latency bound just after a stall and after a
       clearing write; on the RTL of ad867fc ready_toggle and egress_stall
       fail with 13 and 14-cycle latencies, and with the RTL of b7191bc
       every run passes and 30 of 30 and 20 of 20 mutants are caught
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-latency.rst
   * - latency-rev3
     - 1dbde87, 34d3738
     - the backlog estimate's fix for stalls and the egress hold: random
       bench of the block, unit benches, testbench, hand mutants (14 of 16
       caught) and synthesis
     - +277.9 (synthesis, ideal clocks)
     - 0
     - -
     - -
     - -
     - 7,396
     - latency-rev3.rst
   * - trial-02
     - 1961ad4, 734e69a
     - whole flow with permitted hold cells and the stage setup margins on
       release 1.3's RTL; sign-off passes but for ``record``; the stage
       margin check passes
     - +43.8
     - 0
     - +5.6
     - 0
     - 0
     - 9,730
     - trial-02.rst
   * - signoff-10
     - ad4b0b7
     - the release 1.4 candidate's run: whole flow from an empty build
       folder; sign-off fails on one hold endpoint at FF (-0.8 ps); our
       clock report finds 2 register pins over 60 ps at SS
     - +32.6
     - 0
     - -0.8
     - 0
     - 0
     - -
     - signoff-10.rst
   * - eco-hold-01
     - e80dcb1
     - the timing ECO's clock step and hold buffers on signoff-10's routed
       database; sign-off's slack, routing, clocks and drc checks pass
       (hold met); a trial, not a release
     - +32.6
     - 0
     - +9.4
     - 0
     - 0
     - -
     - eco-hold-01.rst
   * - signoff-11
     - 7b71502
     - release 1.4's run: the candidate's database to detailed route, byte
       for byte, with the timing ECO's clock step and hold buffers;
       SIGNOFF PASS; our clock report passes (57.9 ps at SS)
     - +32.6
     - 0
     - +9.4
     - 0
     - 0
     - 9,755
     - signoff-11.rst
   * - bench-admission
     - 1d0db9f, 4a9fc8e
     - testbench only: an event that the backlog estimate alone refused
       comes no earlier than the bound less the estimate's excess (the
       first check's exact bound failed on the unchanged RTL after a stall
       on a last beat); 41 events judged, 39 at excess 0, all at 12; the
       estimate fault in ``most_beats`` caught, 17 of 17 hand mutants caught
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-admission.rst
