Release 1.1 run
===============

This is the run behind release 1.1. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran once in a clean clone of commit 0adacab with an
empty build folder, from 12:29 to 14:37 UTC on 2026-12-26. It rebuilt
release 1.0 from its commit 3ffa559, applied the ECO with the route of run
record eco-03 and signed off. The sign-off command ended ``SIGNOFF PASS`` and
wrote ``runs/signoff.csv``. Of ``make signoff``'s own steps, our clock report
failed on the slew inside the clock tree and the RC fit on its share of nets,
the two open items of release 1.0; every other step passed.

Release 1.0 rebuilt
-------------------

The base was built with the pin of flow/eco.mk (one thread in its own
sessions, address randomisation off, a fixed environment and a fixed path),
from 12:29 to 13:52. Every database of its flow is byte for byte the one of
the rehearsal's rebuild (10:50 to 12:19, runs/eco-03.rst): placement
(12,552 cells mirrored), tree, global route, detailed route, timing ECO and
final (``final.odb`` md5 f0b839e2...). The two GDS files differ only in
their date stamps (1,212 bytes, all in the date fields of the library and
structure headers). These are also the databases of the signoff-06 rebuild,
so release 1.1's start is the same as in signoff-06; it is not release 1.0's
own database, whose placement mirrored 12,550 cells (eco-03).

Release 1.0's own sign-off on the rebuild, against its recorded figures
(``runs/release-1.0/signoff.csv``), passed::

    PASS  record       24 of 24 items passed
    SIGNOFF PASS dronero_ore: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layer RC fit failed at 57.4% of nets over 20 um within 10% (as in
release 1.0), and the stage margins passed at 190, 120 and 40 ps (place,
tree, global route; 23,497, 24,201 and 26,045 endpoints meet them, none
fails at sign-off).

ECO
---

::

    eco patch: 234 cells added (33 flops, 0 delay cells), 299 fillers removed, 289 nets to route
    eco route: 266 signal nets with M1 or M2 metal over the 234 new cells join the route
    eco route: non-default rules lifted on 3 nets: clk_core_trunk_0_net clk_core_trunk_1_net clk_core_trunk_2_net
    eco route: 555 nets rerouted (555 listed, 0 changed beside them), 0 left without wire, 0 clock wires changed, 0 markers by the router's count
    eco setup: before, ss setup WNS 3.0 TNS 0.0, hold WNS 11.1 TNS 0.0 ps
    eco setup: after, ss setup WNS 5.3 TNS 0.0, hold WNS 11.1 TNS 0.0 ps
    eco setup: 13 cells swapped to another threshold voltage
    eco hold: 0 cells swapped to another threshold voltage

The patch left 838 fillers under clock metal in place and took 299 from
under the new cells. The route's router count went 1,098, 81, 37, 4, 4 and 0
in six iterations (15.4 minutes, 16.7 GB), as in the rehearsal. Every clock
wire is as stored at the start, the trunk nets' too (their stored copies
were put back, shapes unchanged). Fill added 198 fillers. ``make eco-gds``
took 21.5 minutes from the 1.1 synthesis to the GDS.

The ECO's final database differs from the rehearsal's in the trunk nets'
stored wires alone: the rehearsal ran at d46f0a4, before the copies were put
back.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dronero_ore: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the clone has no locked copy beside it.
``drc`` ran the deck on 69 of the die's 345 windows: 0 judged markers, and
17,586 in the 15 rules that stock blocks break too, which it does not judge.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 rebuild (this run's base)
     - release 1.1
   * - setup WNS SS / TT / FF (ps)
     - +5.1 / +159.6 / +214.7
     - +5.3 / +158.0 / +213.4
   * - hold WNS SS / TT / FF (ps), func and shift
     - +7.6 / +8.8 / +3.8
     - +11.1 / +12.0 / +2.6
   * - clock-pin slew at TT (sign-off)
     - 49.2 ps
     - 49.2 ps
   * - port skew (ps)
     - 31.4
     - 31.3
   * - drop VDD, VSS
     - 1.51%
     - 1.51%, 1.42%
   * - routing markers, DRC
     - 0, 0
     - 0, 0
   * - placed instances (sign-off's count)
     - 66,732
     - 66,966
   * - cell area (um2)
     - 10,664.4
     - 10,696.4
   * - wire length (um)
     - 673,080
     - 675,956
   * - power at TT
     - 92.41 mW
     - 92.48 mW
   * - frozen
     - -
     - 234 cells added, 0 removed, 13 resized in place, 0 moved, 552 nets
       rerouted

The worst FF hold endpoint after the ECO is the port path ``ev_data[255]`` to
``u_seq.in_data[255]``, which the patch does not touch (+3.8 ps on the
base). The worst setup (SS) and hold (FF) slack of the paths through each of the
555 rerouted nets, before (on the rebuilt release 1.0) and after, is in
``runs/release-1.1/`` (runs/release-1.1/README.rst says how it was made;
OpenROAD's own extraction with the platform's rules, func mode). After the
ECO the worst is +45.8 ps of setup (``_34148_``) and +5.0 ps of hold
(``_01689_``); before, the same nets' worst were +15.1 and +15.0 ps. Of the
298 nets timed on both sides at SS, 249 lost setup slack, by up to 171.9 ps
on paths that keep 695 ps or more; of the 321 timed on both sides at FF, 79
lost hold slack, by up to 13.5 ps. 234 of the nets have no timed path before
the ECO (the new nets among them).

Our own checks
--------------

``make signoff``'s own steps: 7 of 8 passed beside the sign-off run, and 2
of 3 on the base.

* Scan shift through all 16 chains, the four-state run, SLVT share (1.2%,
  819 of 66,966) and the floorplan and scan check pass.
* Size: 54,694 placed instances at placement (the base's, +1.3% against
  54,000), 66,975 in the final database, of which 234 are the ECO's cells.
* Clock report: clk_core mean 372.2 ps at SS (target 350 within 25), skew
  68.2, 65.5 and 63.8 ps at SS, TT and FF (under 80); clk_ctrl mean 414.6 ps,
  skew under 11 ps. It fails on the slew inside the tree, 181.5 ps at SS at
  the input of ``clkbuf_leaf_20_clk_core_trunk_2_net``, as in release 1.0.
* On the base: release 1.0's sign-off passed, the stage margins passed and
  the RC fit failed at 57.4% (above).

The whole ``make signoff`` took 128 minutes: 82 for the base, 21.5 for the
ECO's stages, 14.3 for the sign-off run and 8 for our checks after it; the
base's sign-off, RC fit and stage margins (20 minutes) ran beside the ECO.

Hand-off views
--------------

``make views`` in the same clone (14:37 to 14:44) built every view from the
release 1.1 database, and each passed its check. The timing models agree
with flat timing within +0.6 ps (SS), +0.4 ps (TT) and +0.3 ps (FF) on the
late and the early side, 24 figures a corner.

What failed or was not run
--------------------------

* Our clock report fails on the slew inside the tree and the RC fit on its
  share, both open since release 1.0 (``signoff/pending``).
* The base is an exact rebuild of the pinned flow, not release 1.0's own
  database; release 1.0's sign-off of it against the recorded figures
  passed.
* A first start of this run, at 4c84eb2, was stopped after five minutes, in
  release 1.0's floorplan stage, when a dry run of the route showed the
  trunk nets' wires written back without their rule's marks; commit 0adacab
  mends that, and the run above started afresh in a new clone.
