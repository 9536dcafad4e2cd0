Release 1.1 ECO: patch, route and rehearsal
===========================================

These runs built the release 1.1 ECO stages (``make gds``, flow/eco.mk) on
rebuilds of release 1.0's final database, before the release run. The patch
adds the ``REJECTS`` counter, its strobe flop and a read mux ahead of each
``axi_rdata`` D pin and ``axi_rresp[1]``. Two bases were used: release 1.0's
own rebuild from the previous session (signoff-05's build) for the first
tries, and a rebuild made here at commit 3ffa559 for the rest. That second
base was then deleted by mistake (the base's source folder had been unpacked
by hand, without the commit stamp that the make rule writes, so ``make``
unpacked it again), so the rehearsal's database below has no start database
left to compare with.

Patch
-----

The patch step gave the same figures on both bases::

    eco: leaf driver eco_clkbuf_clk_core beside clkbuf_leaf_56_clk_core_trunk_2_net_regs
    eco: 233 patch cells, 33 flops, 33 pins taken over
    eco: 3062 fillers lifted around the targets
    eco: scan chain 1 takes 11 flops after u_counters.events\[15\]$_SDFFE_PN0P_ (0.9 um away), 819 to 830 flops
    eco: scan chain 0 takes 12 flops after u_counters.hint_misses\[16\]$_SDFFE_PN0P_ (1.6 um away), 818 to 830 flops
    eco: scan chain 2 takes 10 flops after u_counters.events\[16\]$_SDFFE_PN0P_ (1.6 um away), 819 to 829 flops
    eco: leaf eco_clkbuf_clk_core sinks at 458.8 ps, its model clkbuf_leaf_56_clk_core_trunk_2_net_regs at 454.2 ps
    eco: 0 delay cells at the patch's endpoints
    eco: 2750 fillers put back, 312 removed under new cells
    eco patch: 234 cells added (33 flops, 0 delay cells), 312 fillers removed, 288 nets to route

The new leaf's sinks arrive 4.6 ps after those of the leaf it copies, on the
placement estimate at SS, so it got no pad. None of the 102 endpoints of new
or rewired paths was under the 15 ps hold margin at SS, TT or FF on the
placement estimate, so no delay cell was added. The worst were the scan
inputs of the new flops (19.6 ps on ``u_counters.rejects[19]``), the strobe
flop's D (43.3 ps) and the read-data D pins (56.8 ps on ``axi_rdata[12]``).
The design review expected about 80 ps of added delay on each core-to-control
read. The new read paths run from the counters in the south-west to the
read-data flops through one mux gate, and the clock arrives at the
read-data flops 42 ps after the counters (414.1 against 372.4 ps mean at SS),
so the path's own cells and wire cover the hold requirement. The old D logic,
with the hold cells that release 1.0 put on it, stays behind the new gate.

Equivalence of the patched database with the synthesis of the revision 2 RTL
passed on the first base (``signoff run --only equiv``, 6 of 6 items, 61 s),
although synthesis of the changed RTL merged 17 fewer ``u_format.record``
flops than release 1.0's did.

Route
-----

The route step holds wires that are not on its list as special wiring, so
the detailed router takes them as fixed and never reworks them, and its
workers have little to do away from the ECO. A first test rerouted the 80
nets of the ``hint_misses`` flops on release 1.0's database in this way: 118
violations after the first iteration, 0 after the sixth.

.. list-table::
   :header-rows: 1

   * - try
     - nets routed, nets kept as regular wires beside them
     - router's violations by iteration
     - result
   * - 1
     - 288 (new and changed), none
     - 1,383, 350, 388, 216, 143, ... 98 after 16
     - stopped; 84 of 134 markers at the 7th iteration were M2 shorts
   * - 2
     - 551 (288 and 263 with M1 or M2 metal over a new cell), none
     - 1,418, 262, 258, 9, 8, 0
     - routed, then signal 11 in the router's write-back
   * - 3
     - 547 (288 and 259), none
     - 1,473, 254, 239, 41, 0
     - written; sign-off's routing check found 122 markers and drc 42
       (rehearsal below)
   * - 4
     - 547, and the 9,149 nets within 1 um of their guides
     - 2,363, 359, 315, 233, 232 (stopped by hand at 232)
     - the 232 were end-of-line markers of the kind that the router's
       checker also finds on the untouched start (below)
   * - 5
     - 547, none; then the 185 nets at the router checker's 139 markers,
       with the 1,846 nets within 0.5 um of those markers
     - second attempt 2,084, 369, 307, ... 239 after 8
     - 236 markers on nets routed or changed; worse
   * - 6
     - the same 185, none
     - 
     - 129 markers on nets routed or changed
   * - 7
     - the same 185, none, held wires drawn 20 nm longer at each end
     - 1,800, 436, 358, 131, 69, 58, 46, 46
     - 167 markers on nets routed or changed
   * - release
     - as try 4, eight iterations, in the release run
     - 2,363, 359, 315, 233, 232, 232, 232, 232, 232
     - 120 nets beside the route changed; 85 markers of the router's checker
       on nets routed or changed, 304 on the start's wires alone;
       19 min 14 s on 8 threads, 16.5 GB; sign-off's verdict in signoff-06

The markers of the first try sat on the new cells. A new cell stands on a
former filler site, under M2 wires that were routed when nothing there needed
pin access, and the held wires left its pins unreachable. Nets with M1 or M2
metal over a new cell now join the route and lose their wires.

The second try routed clean and then crashed as the router wrote its pin
access points back::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The start's cells carried pin-access indices 0 to 3 from release 1.0's route,
and the 234 new cells carried none (-1). On 40 of the nets, with the other
wires held, the crash came back when each new cell took the index of a start
cell of the same master, orientation and track offset, and did not come when
every index and every master's stored access was cleared. The route step now
clears them before every global route.

The third try was clean by the router's count, but sign-off found 119
corner-spacing and end-of-line markers between a routed net and a held one,
and 3 between held nets (M2.S.6 and M3.S.6 in the deck). The router does not
hold new wires to those rules against special wiring. Later tries therefore
kept nets beside the route as regular wires. Routing only the nets at the
markers again, with everything else held, did not converge (tries 5 to 7).
A second attempt in the same session also lost its pins (DRT-0218, guide not
connected to design), because the global router keeps state between calls,
so each attempt now runs in a session of its own.

The router's own checker (``drt::check_drc``) is not a usable gate here: on
release 1.0's untouched final database it finds 103 markers in the
south-west 60 um square alone (63 end-of-line keep-out, 18 corner spacing, 14
metal spacing, 5 end-of-line spacing, 3 minimum width), where sign-off's
routing check passes. The route step reports its markers, split into those
on nets it routed or changed and those on the start's wires alone, and
fails only on a net left without wire. Sign-off's routing and drc checks
judge the route.

The release run listed 700 nets as rerouted: the 547 routed, the 120 whose
wires changed beside them, and 66 nets named by the checker's markers, which
the step added to its list although with one attempt it did not route them
again (their wires did not change). The list was therefore a superset; since
commit 96a3c3b such nets are listed only when another attempt routes them.

Rehearsal
---------

On the third try's database, the threshold-voltage ECO found nothing to
swap (setup +5.1 ps at SS; hold +0.4 ps with all three corners in one
session, on ``ev_data[255]`` to ``u_seq.in_data[255]``, a start path), and
fill placed 238 fillers. ``signoff run`` without ``frozen``, ``record``,
``mutants`` and ``coverage`` failed on routing and drc and passed every
other check it ran::

    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 9 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6: 33 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    FAIL  routing      4 of 11 items passed
            fail rules/Corner_Spacing/M2: 27, M3: 78, M4: 1; Lef58EolKeepOut M3: 9, M4: 3; ...

Our own checks on that database: the scan shift passed through all 16 chains
(1,662 shift cycles), the floorplan and scan check passed with clk_core
chains of 819 to 830 flops, SLVT is 1.2% (808 of 66,966), and the clock
report gave clk_core skew 68.2, 65.5 and 63.7 ps and mean insertion 372.4 ps
at SS (clk_ctrl 414.1 ps), with the slew inside the tree at 181.5 ps. The
floorplan check first stopped on a missing ``build/eco/regions.tcl``, which
the ECO stage now copies from the base.

Frozen check
------------

On a patched copy of release 1.0's final database, ``frozen`` with the 312
removed fillers listed failed: "312 frozen.except names that match no
change". The check does not count a removed filler as a placement change, so
the configuration names only the new flops and their leaf driver, by
pattern, and the list of removed fillers stays in the patch step's report
(``removed_fillers.txt``). With that the check passed 6 of 6 items:
cells_added 234, cells_removed 0, cells_resized 0, cells_moved 0.

Not run
-------

``frozen`` and the size check on the rehearsal database, whose start had
been deleted; tries 4 to 7 were judged by the router's checker only, not by
sign-off.
