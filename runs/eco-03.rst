Release 1.1 ECO route: an exact start and a route that sign-off judges
=====================================================================

Release 1.1's first release run (signoff-06) failed sign-off's routing check
with 46 markers and its drc check with 5, all beside wires of the ECO's route,
which held every other wire as special wiring. This record traces why the
rebuild of release 1.0 differed from the release, pins it, reads the router
checker's markers on the untouched database, and works the route attempts of
the plan in rehearsals. Every attempt is judged by sign-off's ``routing``,
``drc``, ``slack`` and ``clocks`` checks on its own database (``signoff run
--only routing,drc,slack,clocks --out`` a folder of its own) and by our clock
report, never by the router's own count.

An exact rebuild of release 1.0
-------------------------------

Two rebuilds compared cell by cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of 1.0 (signoff-05) and the rebuild that signoff-06 started
from were built from the same commit with the same thread count. Their
synthesis netlists, floorplan and power-grid databases are byte for byte the
same, and every stage's input hash agrees. The placement databases differ in
two cells' orientation only (``_48172_`` and
``u_emit.u_egress.skid_data[366]$_DFF_P_``, R0 in the release and MY in the
rebuild); the placement logs agree line for line up to the mirroring pass,
which mirrored 12,550 cells in the release and 12,552 in the rebuild. From the
clock tree stage on the difference grows: 1,174 cells stand elsewhere after
the tree stage's hold repair (1,172 of them delay cells, and two logic cells
that the legaliser moved).

Cause
~~~~~

The placer's mirroring pass (``optimize_mirroring``) collects the nets into a
hash table keyed by their addresses, sorts them by length and mirrors the
cells at the nets' edges in that order; nets of equal length keep the table's
order, which follows the heap's layout. The placement stage was rerun on the
same ``grid.odb`` under each set-up below; the mirrored count shows the order
that the pass met. Five sessions that undid the mirroring on one placed
database and ran the pass again all mirrored the same cells, so the pass
itself is repeatable for one heap.

.. list-table::
   :header-rows: 1

   * - set-up of the placement session
     - cells mirrored
   * - release run and the signoff-06 rebuild (8 threads, address randomisation on)
     - 12,550 and 12,552
   * - 8 threads, randomisation on, two runs
     - 12,552 and 12,552
   * - 8 threads, randomisation off (``setarch -R``), with and without one more environment variable
     - 12,551 and 12,552
   * - 8 threads, randomisation off, fixed environment, working folders of 28, 29 and 61 characters
     - 12,551, 12,551 and 12,552
   * - 8 threads, randomisation off, fixed environment, another folder of the same length (28)
     - 12,552
   * - 8 threads, randomisation off, fixed environment, two folders mounted at one fixed path
     - 12,551 and 12,550
   * - 8 threads, the same folder mounted at the same path, two runs
     - 12,550 and 12,552
   * - 1 thread, randomisation off, fixed environment, fixed path, three runs
     - 12,550, 12,550 and 12,550: one database, byte for byte
   * - 1 thread, randomisation on, the shell's environment
     - 12,552

With eight threads the heap's layout changes from run to run even when
nothing else does; with one thread and the rest fixed, three runs wrote the
same database. Every placement log line before the mirroring pass is the
same at one and eight threads, and the one-thread sessions were no slower.

Pin
~~~

``make base-gds`` now builds release 1.0's layout with one thread in every
OpenROAD session of its own flow (its detailed router keeps the 14 threads
that release 1.0's flow fixes), with address randomisation off, in a fixed
environment (``env -i`` with the path, a home folder, the locale and the
flow's folder), and from a fixed path: a private mount of
``build/release-1.0/src`` at ``/tmp/dronero-ore-release-1.0``, made by
``unshare -m`` so that no other process sees it (flow/eco.mk, ``BASE_BUILD``).
The first rebuild under this pin (the rehearsal start, 10:50 to 12:19 UTC,
89 minutes) mirrored 12,552 cells, and its placement, tree and final
databases are byte for byte those of the signoff-06 rebuild (``final.odb``
md5 f0b839e2...), so every route try below on that earlier rebuild ran on
the rehearsal start itself. With one thread the tree and global-route stages
gave the same results as the eight-thread build of signoff-06 from the same
placement; they took 15 and 34 minutes against 11 and 14 (with other runs
beside them), and the detailed router, at 14 threads in both, took 28. The
release run's rebuild is compared with it under Release run.

This record does not let us tell which path gave which count in the table
above. Its rows say whether the path and environment were fixed, but not
which path or which variables, so the three one-thread runs that mirrored
12,550 may or may not have used the pin's mount
(``/tmp/dronero-ore-release-1.0``, 28 characters) and the environment that
make hands on. What is recorded is that both rebuilds made under the pin
(the rehearsal start and signoff-07's) mirrored 12,552, as did the
signoff-06 rebuild at eight threads and the one-thread run in the shell's
environment. One thread with the pin repeats its own result, and no run
here shows it giving release 1.0's 12,550.

The router's checker on release 1.0's untouched database
--------------------------------------------------------

``signoff help layout`` says that a bare ``drt::check_drc`` also reports
false markers at its tiles' edges. Its run over the south-west 60 um square
of the rebuilt release 1.0 final database gave the 103 markers that
runs/eco-02.rst counted, and a run over the same square shifted by 1.3 um in
x and y gave the same 103 at the same places and 4 more in the strip that the
shifted box adds. So the markers do not sit at the box's edges. They sit on
lines of a fixed grid of the die: 100 of the 103 lie within 30 nm of
x = k * 3.99 um or y = k * 3.99 - 0.021 um (seven gcells of 0.57 um, the
router's tile), 61 on the y lines and 38 on the x lines and one on both; the
other 3 are one end-of-line keep-out marker on M2 reported three times, 42 nm
from such a line. All five kinds that eco-02 listed occur on the lines.
These are the false markers at the checker's tiles' edges that sign-off
leaves out, not markers of release 1.0's wiring: the statement in
runs/eco-02.rst and in the pending row that the checker "cannot gate the
route because it finds 103 markers" stands corrected to this. The route step
still reports the router's count only, and sign-off's checks judge.

The patch step's guard
----------------------

The patch step fails if any start cell moved, changed master or was removed
other than a filler under a new cell. A copy of flow/lib/eco_patch.tcl,
outside the repository, with four lines ahead of the guard that moved
``_48172_`` by one site and destroyed ``_53365_``, run on the release base::

    ERROR: _48172_ changed
    ERROR: _53365_ was removed
    ERROR: 2 start cells moved, changed or removed

and the session ended with status 1.

Route attempts
--------------

The plan's attempt 1: the plain round with the clock nets held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step (flow/lib/eco_route.py as first rewritten here) keeps every signal
wire regular, destroys the wires of the 288 new and changed nets and of the
246 signal nets with M1 or M2 metal over a new cell, clears every guide,
draws new guides by global route and keeps them only on those 534 nets, and
runs one detailed route of the whole die on gcells twice as wide. The 3,691
clock nets not on the list are held as special wiring. It ran first on the
signoff-06 start (the unpinned rebuild), as a dry run of the mechanics.

* The router's count went 1,466, 446, 430, 336 and stayed at 336 through the
  eleventh iteration; in the first run, with 12 iterations, the router
  stopped in the ninth with DRT-1231 on
  ``u_seq.bank[7].buffer.entry[1].stored_record[49]$_DFF_P_/D``, a pin of
  an untouched net. The error reached the script only as the code
  (``evalTclString`` swallows Tcl errors, so every command now runs under a
  catch and the pins are read from the step's log). A second run stopped
  after three iterations with 336 markers, spread over the whole die and all
  of them end-of-line rules against held clock leaf nets (M3 282, M4 45,
  M6 9); 171 signal nets beside them changed their wires.
* On that database, after the threshold-voltage repair (13 swaps), fill and
  GDS: ``slack`` and ``clocks`` passed (setup +5.1 ps, hold +2.9 ps), and
  ``routing`` failed with 100 markers (corner spacing M3 88 and M4 1,
  end-of-line keep-out M3 3 and M4 3, end-of-line spacing M3 1, and 4 M2
  shorts between ``clknet_leaf_57_clk_core_trunk_2_net_regs`` and the new
  net ``net660``), ``drc`` with 37 M3.S.6. Of the 100, 97 lie between a held
  clock wire and a wire that the router laid or changed; the other 3 are one
  end-of-line keep-out on M4 between two signal nets. Our clock report: clk_core
  mean insertion 374.3 ps at SS, skew 68.2, 65.5 and 63.7 ps.
* Cause: the same as signoff-06's. The router does not hold its wires to the
  corner-spacing and end-of-line rules against special wiring, and holding
  the clock nets makes every clock wire on the die special. The shorts are
  at a new cell placed under a clock leaf net's M2 wire: the router took pin
  access under the held wire.

The plan's attempts 2 and 3 hold the clock nets in the same way, so they keep
this cause: attempt 2 reroutes the signal nets within 1 um of a marker (the
rule below gives 5,642 such nets for these 137 markers) against the same
held clock wires, and attempt 3 would reroute every signal wire against them.

The same round with every wire regular
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same step with the clock nets left as regular wires (no guides, so the
router routes nothing on them), on the same start, 4 threads: the router's
count went 1,102, 127, 108, 11, 11, 8 and ended at 8 after 12 iterations,
in 39 minutes with a peak of 14.7 GB. Only one signal net beside the route
changed its wire. Three clock wires changed, and the step failed on them as
it should: ``clk_core_trunk_0_net``, ``clk_core_trunk_1_net`` and
``clk_core_trunk_2_net``. The 8 markers left were:

* four M2 spacing markers between those trunk nets and VDD or VSS, at
  (4.0, 5.2), (95.5, 14.1), (95.5, 114.5) and (96.4, 114.5) um; the last
  three are the places that runs/eco-01.rst found on signoff-02's database. The trunk nets carry a
  non-default rule of double spacing, and at these four places the start's
  trunk wires stand at the technology's spacing to a supply strap, which
  sign-off accepts (its routing check holds such nets to the technology's
  spacing and says so). The router holds them to the rule, rips the trunk up
  and cannot clear the marker;
* four M2 shorts between ``net660`` and ``clknet_leaf_57_clk_core_trunk_2_net_regs``
  over the new cell whose pin lies under that clock wire.

So the round itself converges when the router sees every wire as a regular
wire, and these two causes remain. The recipe below removes both.

The recipe
~~~~~~~~~~

The route step (flow/lib/eco_route.py since commits d46f0a4 and 0adacab)
and the patch step were changed by what these two rounds showed:

* Every wire stays regular, clock wires too. A clock net is never on the
  route's list unless the patch changed it (the new leaf driver's net and the
  net that feeds it), so the router routes nothing on the others; the step
  compares every clock wire as stored (each opcode and operand) before and
  after, and fails if one differs.
* The trunk's non-default rule is lifted on the three trunk nets for the
  detailed route alone. The router wrote their wires back without the rule's
  marks although their shapes did not move, so the step keeps a copy of each
  of those wires, checks that the shapes are unchanged after the route, puts
  the copy back, and fails if a shape moved.
* The patch step leaves every filler under clock metal on M1 or M2 in place,
  so no new cell sits under a clock wire (838 of the 2,224 fillers around the
  targets stayed; 299 fillers went under new cells, 312 before). The route
  step fails if a clock net still has M1 or M2 metal over a new cell.
* Every Tcl command of the step runs under a catch, and a DRT-1231 stop
  reruns the step once in a new session with the named pins' nets added.

On the same start (signoff-06's rebuild), with 4 threads, this round went
1,098, 81, 37, 4, 4 and 0 router markers (six iterations, 29.6 minutes with the rehearsal beside it, peak 14.3 GB) and changed no signal wire beside
its list of 555 nets (289 new and changed, 266 over new cells); the only
failure was the trunk nets' stored form, which 0adacab mends.

Rehearsal on the pinned start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-gds`` at d46f0a4 (the recipe before the trunk wires' copy was
added) on the pinned rebuild, 8 threads for the route, then ``signoff run
--only routing,drc,slack,clocks`` into a folder of its own and our clock
report. The 1.1 synthesis, patch and route to GDS took 21 minutes.

::

    eco patch: 234 cells added (33 flops, 0 delay cells), 299 fillers removed, 289 nets to route
    eco route: 555 nets rerouted (555 listed, 0 changed beside them), 0 left without wire, 0 clock wires changed, 0 markers by the router's count
    eco setup: before, ss setup WNS 3.0 TNS 0.0, hold WNS 11.0 TNS 0.0 ps
    eco setup: after, ss setup WNS 5.3 TNS 0.0, hold WNS 11.0 TNS 0.0 ps
    eco setup: 13 cells swapped to another threshold voltage
    eco hold: 0 cells swapped to another threshold voltage

The router's count went 1,098, 81, 37, 4, 4 and 0, the same sequence as the
4-thread run above; the route took 15.5 minutes with a peak of 16.9 GB.

.. list-table::
   :header-rows: 1

   * - check
     - plan's attempt 1 (clock nets held)
     - the recipe (every wire regular)
   * - sign-off routing
     - fail: 100 markers (corner spacing M3 88, M4 1; end-of-line keep-out
       M3 3, M4 3; end-of-line spacing M3 1; M2 short 4) and 1 short
     - pass: 0 violations, 0 shorts, 0 opens of 67,831 signal nets
   * - sign-off drc (69 of 345 windows)
     - fail: 37 M3.S.6
     - pass: 0 judged markers (17,586 in the 15 rules that stock blocks
       break too)
   * - sign-off slack: setup SS / TT / FF (ps)
     - +5.1 / +158.2 / +213.7
     - +5.3 / +158.0 / +213.4
   * - sign-off slack: hold SS / TT / FF (ps), both modes
     - +11.2 / +12.5 / +2.9
     - +11.0 / +12.0 / +2.6
   * - sign-off clocks
     - pass
     - pass (clock-pin slew 49.2 ps at TT, port skew 31.3 ps)
   * - our clock report: clk_core mean at SS, skew SS / TT / FF (ps)
     - 374.3; 68.2 / 65.5 / 63.7
     - 372.1; 68.2 / 65.5 / 63.7
   * - clock wires changed
     - 0 (held)
     - 0 (checked by shape at d46f0a4, as stored since 0adacab)
   * - nets rerouted
     - 705 (534 listed, 171 changed beside them)
     - 555 (289 new and changed, 266 over new cells), none beside them
   * - route time, peak memory
     - 19.3 minutes to the router's stop in the ninth iteration, 17.0 GB
     - 15.5 minutes, 16.9 GB

In the rehearsal the only failures of the two checks were the pending rows
for routing and drc, under which nothing failed any more ("remove the row");
commit 4c84eb2 had already removed them. Our clock report failed only on the
slew inside the tree (181.5 ps at SS at ``clkbuf_leaf_20_clk_core_trunk_2_net``),
the open item of release 1.0. The worst FF hold endpoint is the port path
``ev_data[255]`` to ``u_seq.in_data[255]``, which the patch does not touch;
its slack moved from +3.8 ps on the start to +2.6 ps, and no endpoint was
under the bar, so no hold mend was needed.

The plan's attempts 2 and 3 were not run: the recipe passed first. The rule
of attempt 2 (every signal net with a wire shape within 1 um of a marker of
either check, ``scripts/marker_nets.py``) was applied to the markers at hand:
signoff-06's 51 markers give 2,032 signal nets, the held round's 137 give
5,642, and the every-wire-regular round's 8 router markers give 472 (31 to
118 a marker). No marker is without such a net, so the rule's branch for a
marker with none never comes up on this die, even for the four markers
between a trunk net and a supply strap, which no signal net's reroute can
clear. eco-01's own database no longer exists; three of those 8 markers lie
where eco-01's three trunk markers did.

Router stops
~~~~~~~~~~~~

One stop was met: DRT-1231 in the ninth iteration of the first held-clock
round (above), on a pin of an untouched net. That run predates the retry,
which now reruns the step once in a new session with the named pins' nets
added. No crash was met. No round with every wire regular stopped.

Release run
-----------

The release run (runs/signoff-07.rst, commit 0adacab, clean clone, empty
build folder) rebuilt release 1.0 under the pin; every database of that
rebuild is byte for byte the rehearsal start's (placement ``7981c49c...``,
tree ``2ce0b9cf...``, global route ``ceb8e652...``, detailed route
``95341a34...``, timing ECO ``81bdbf84...``, final ``f0b839e2...``), and the
two GDS files differ only in their date stamps. So the two rebuilds agree
cell by cell and wire by wire. The patch gave the rehearsal's database
(``eco_placed.odb`` ``b77ab2f6...``), and the route went 1,098, 81, 37, 4,
4 and 0 as in the rehearsal, with 0 clock wires changed as stored. The
sign-off run ended SIGNOFF PASS, ``routing`` and ``drc`` included; its
figures are in signoff-07.

What was not run
----------------

* The plan's attempts 2 and 3: the round with every wire regular passed
  first. Their rule for finding nets by position was applied to the markers
  at hand (above), and ``scripts/marker_nets.py`` was seen to fail on a
  violations file with an unparsed line and on a missing one.
  ``scripts/changed_paths.tcl``, which signoff-07's slack table of the
  rerouted nets comes from, was seen to fail on a missing database.
* No hold mend was needed after any attempt that reached sign-off: the
  worst hold was +2.6 ps (FF) with every wire regular and +2.9 ps with the
  clock nets held.
* The DRT-1231 retry has not run: no stop occurred in a round with every
  wire regular.
* The remedy for insertion named in DR-25 (faster trunk buffers swapped in
  place) was not needed: clk_core's mean insertion at SS stayed at 372.1 to
  372.2 ps with every wire regular, and 374.3 ps with the clock nets held.
