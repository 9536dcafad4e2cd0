First timing ECO with a reroute
===============================

Dronero-ORE's routed database of the second whole sign-off run missed hold
by 6.1 ps at SS and 6.3 ps at FF, on 20 endpoints. Threshold-voltage swaps
could not close it, because no cell on those paths had both a slower flavour
and setup slack to give. This run made the ECO stage insert delay cells on the
routed database and reroute only the nets it changed, by incremental global
route and a detailed route of those nets. Every figure below comes from a copy
of signoff-02's ``route.odb``.

The stage
---------

The ECO stage now runs five OpenROAD sessions, each with 4 threads:

.. list-table::
   :header-rows: 1

   * - step
     - reads
     - writes
   * - extract
     - ``route.odb``
     - ``route.spef``
   * - repair
     - ``route.odb``, ``route.spef`` at SS, TT and FF
     - ``eco_unrouted.odb``, the list of nets to reroute
   * - route
     - ``eco_unrouted.odb``
     - ``eco_routed.odb``
   * - extract
     - ``eco_routed.odb``
     - ``eco_routed.spef``
   * - check
     - ``eco_routed.odb`` and its SPEF, one session for each corner and mode
     - the slack table, and ``eco.odb`` when every slack is positive

The repair session opens the global router's incremental session first, then
repairs setup with threshold-voltage swaps and sizing at a 5 ps margin, and
hold with the resizer's hold repair at a 3 ps margin. The HB delay cells
(RVT), which the don't-use list bars with the weak drives, are freed for the
hold repair only, and no hold fix may take a path's setup slack below 10 ps.
Endpoints that the resizer leaves get a delay cell in front of the endpoint
pin by ``insert_buffer``. Cells that kept their width are locked around
``detailed_placement``, so only new and resized cells move. Every net on a
new or resized cell loses its wire, and ``global_route -end_incremental``
routes those nets alone.

The route session clears the guides of every other net before
``detailed_route``, and fails when a net outside the list changed its wire,
when a listed net is left unrouted or when any violation remains. The check
times each corner alone in both modes, as sign-off does, and the stage fails
on any negative slack. Block settings are in ``flow/dronero_ore/eco.tcl``.

Command
-------

::

    make PNR_DIR=build/pnr -o build/pnr/route.odb eco

Problems met
------------

Crash in ``addDirtyNet`` on a resizer move
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``route.odb`` carries global route's guides on all 64,178 nets. With guides in
the database the resizer treats the global route as its parasitics source and
marks every net it edits dirty for the global router. Without an open
incremental session the router has no nets loaded, and the first swap
dereferences an empty entry::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The smallest sequence that shows it, with the SS views read::

    read_db route.odb
    source $rc_file
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    estimate_parasitics -placement
    repair_timing -setup -sequence vt_swap -max_passes 1

``replace_cell`` on the same database does not crash, because it does not go
through the resizer. The fix is to run ``global_route -start_incremental``
before the first edit, which loads the guides into the router. The side
session that stripped the guides and our own swap loop are gone.

RSZ-0074 on the resizer's buffering moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the router's session open, the setup repair's buffering moves stopped
at once::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _60405_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_emit.u_packer.pack_lane$_SDFFE_PN0P_/QN' and net '_01356_' at grid
      (90345, 198645): found route to 1 pins, expected 2

The smallest sequence is the one above with ``read_spef route.spef`` in place
of ``estimate_parasitics``, ``global_route -start_incremental`` before the
repair and ``-sequence buffer``. Net ``_01356_`` has three pins, and the
driver and one load sit in the same gcell (90,060 to 90,630 by 198,360 to
198,930 nm), where the M1 guide alone covers both. The tree builder finds only
one of them. ``estimate_parasitics -global_routing`` on the same database
passes, so only the buffering moves are hit. Setup is therefore repaired with
``-sequence vt_swap,sizeup``, which met SS with 120 changes (110 swaps,
10 sizings), and hold repair inserts its own buffers without that tree.

Wires lost in the extracting session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``extract_parasitics`` rewrites the wires it extracts. Counted over every net
of ``route.odb`` in one session::

    read: 6889318 wire entries, 3086986 shapes
    after extract_parasitics: 3141632 wire entries, 578452 shapes

The sequence is ``read_db route.odb``, ``define_process_corner
-ext_model_index 0 X``, ``extract_parasitics -ext_model_file $rcx_rules`` and
a count of ``[$wire length]`` and ``[$wire count]`` over ``getNets``. A
database written after that is what sign-off found short of M2 and M3 shapes.
Extraction now runs in a session of its own that writes SPEF only, and the
repair and route sessions never extract. The SPEF is the one that the ECO used
before, so the timing is unchanged: the extraction session and sign-off agree
on ``route.odb`` (table below).

A script edited during its run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's ``source`` reads a script as it runs it. One repair stopped after
legalisation with ``[ERROR STA-0341] incomplete command at end of file``,
because ``flow/lib/eco.tcl`` had been edited meanwhile. Runs by hand now start
from a copy of ``flow``.

GRT-0703
~~~~~~~~

The incremental global router did not stop with GRT-0703 in any run here.
With the session opened before the edits, ``global_route -end_incremental``
rerouted the 235 changed nets. A database with every guide cleared, one swap
and ``-end_incremental`` also passed, so the earlier stop was not reproduced,
and we take it to have come from opening the session after the guides had
been stripped and the netlist changed.

Every net routed again by the detailed router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO route kept the guides of every net. The detailed router then
assigned tracks for every net again::

    [INFO DRT-0184] Done with 294485 vertical wires in 6 frboxes and 215561 horizontal wires in 9 frboxes.

which is the full reroute over the old wires that gave 889,497 violations
before. The route session now clears the guides of every net that keeps its
wire, and track assignment then covered the ECO's nets alone::

    [INFO DRT-0184] Done with 991 vertical wires in 6 frboxes and 688 horizontal wires in 9 frboxes.

Memory of the detailed router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Even with 235 nets to route, the detailed router's first iteration builds a
worker over every part of the die. Its memory grew as it does in a full route
and passed 18 GB before the first quarter of the workers had finished, so we
stopped it each time:

.. list-table::
   :header-rows: 1

   * - session
     - threads
     - memory at 10% / 20%
     - stopped at
   * - repair and route in one session
     - 4
     - 13.6 GB (router's count), 16.0 GB (process)
     - 18.9 GB
   * - route alone
     - 2
     - 9.9 / 17.0 GB (router's count)
     - 19.1 GB
   * - full route of signoff-02, for comparison
     - 14
     - 10.6 / 16.3 GB
     - 28.8 GB peak, not stopped

The smallest sequence is ``read_db eco_unrouted.odb``, ``set_routing_layers
-signal M2-M7 -clock M4-M7`` and ``detailed_route``. The thread count does
not change the figure, and neither did freeing the timing data (3 GB) by
routing in a session of its own. Limiting the router to M2 to M5 to shrink its
grid failed at once (DRT-0415, ``Net eg_data[101] already has routes``),
because nets that keep their wires use M6 and M7.

The router makes its workers 7 by 7 gcells, so the gcell grid sets their
number and size. The route session now doubles the gcell width for the
detailed route (1,140 nm in place of global route's 570 nm, ``eco_gcell_scale``
in the block settings) and puts global route's grid back before it writes the
database. The first iteration then held 5.7 GB at 10% and 8.8 GB at 20%, and
the router reported at most 12.2 GB::

    [INFO DRT-0199]   Number of violations = 164.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 4.

From the fourth iteration on, 4 violations stayed, each iteration took about
3.5 minutes over the whole die, and the session's memory rose slowly to
17.0 GB. We stopped it after the twelfth iteration. With 64 iterations that
route would have taken about four hours and still failed the stage, so the
ECO's route now stops after 12 (``eco_route_iterations``).

A second route stopped after six iterations (``-droute_end_iter 5`` in a copy
of the script) and took 27.5 minutes, with a peak of 16.2 GB. It routed all 235 nets and left
4 violations, and the route step failed it, as it should, on those and on
three nets outside the list whose wires the router had changed::

    eco route: 235 nets rerouted, 0 left without wire, 3 other wires changed, 4 violations
    ERROR: net clk_core_trunk_0_net changed its wire although it was not rerouted
    ERROR: net clk_core_trunk_1_net changed its wire although it was not rerouted
    ERROR: net clk_core_trunk_2_net changed its wire although it was not rerouted

Three violations are M2 spacing between those clock trunk nets and VSS (at
95.5, 14.0 and at 95.5 and 95.8, 114.5 um), and one is an M2 short between two
ECO nets (``_10017_`` and ``net8507`` at 41.1, 82.5 um). The router touched the
trunk wires although they have no guides, so keeping guides off a net does not
protect its wire. Why it reaches the clock trunks is open.

Results
-------

Our timing of record is one session for each corner and mode, on extracted
wires, as sign-off times them. The routed figures are from the route that
stopped after six iterations with 4 violations (``eco_short.failed.odb``,
extracted and timed by the stage's own steps). On ``route.odb`` the timing
gives sign-off's own figures for the functional mode (setup +168.9 and
+226.7 ps at TT and FF, hold -6.1 ps at SS and -6.3 ps at FF). The estimated
figures are for ``eco_unrouted.odb``, where the 123 changed nets that
``route.spef`` holds are dropped from it, and those and the 112 new nets get
placement estimates (``ECO_STEP=check ECO_DB=eco_unrouted ECO_SPEF=route``).
Slacks in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup estimated
     - setup routed
     - hold before
     - hold estimated
     - hold routed
   * - func, SS
     - -53.5
     - +6.0
     - +6.5
     - -6.1
     - -23.2
     - -2.8
   * - func, TT
     - +168.9
     - +168.9
     - +169.8
     - +0.1
     - -32.6
     - -11.9
   * - func, FF
     - +226.7
     - +226.7
     - +227.7
     - -6.3
     - -36.5
     - -16.0
   * - shift, SS
     - +1131.9
     - +1131.9
     - +1131.9
     - -1.2
     - +3.1
     - +2.6
   * - shift, TT
     - +1145.4
     - +1145.4
     - +1145.4
     - +2.2
     - +6.0
     - +5.6
   * - shift, FF
     - +1152.0
     - +1152.0
     - +1152.0
     - +0.4
     - +1.9
     - +1.7

On the routed wires every endpoint that missed before meets, and setup meets
at every corner. One endpoint misses, in the functional mode only, at all
three corners: the scan stitch ``u_seq.mx_ev[72]`` QN to
``u_seq.bank[0].buffer.entry[1].stored_record[43]`` SI, which the ECO did not
touch. Its capture clock comes through the trunk nets whose wires the router
changed, and the clock reconvergence pessimism of the path grew to -10.2 ps at
FF. We take the miss to come from those changed trunk wires, which the route
must not touch in the first place. The next worst functional hold slacks are
+5.1 (SS), +6.5 (TT) and +1.9 ps (FF).

In the estimate, the misses are two endpoints alone, ``u_seq.skid_data[255]``
and ``u_seq.in_data[255]``, loads of the port net ``ev_data[255]``, on which
the hold repair put a buffer (``hold18693``, BUFx2 RVT) beside the port. The
placement estimate of the split net is 30 ps short of the extracted wire, and
on the routed wires both endpoints meet. In the repair session, with all three corners loaded and the placement estimate
on the changed nets, the resizer's own figures after repair were setup +5.3
(SS) and hold +3.1, +6.0 and +3.0 ps (SS, TT, FF).

Sign-off showed no shift-mode miss on the final database of signoff-02, whose
swaps differ from this ECO's, so our -1.2 ps at SS in shift before the ECO
has no figure to compare with.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - count
   * - delay cells added (HB4xp67, RVT)
     - 111
   * - buffers added (BUFx2, RVT)
     - 1
   * - threshold-voltage swaps (110 moves of the resizer, most RVT to SLVT)
     - 105
   * - cells sized up or down
     - 6
   * - existing cells moved by the legaliser
     - 1, a resized cell
   * - nets rerouted by incremental global route (123 changed, 112 new)
     - 235

The legaliser moved 118 cells (the new ones and those whose width changed),
by 0.98 um on average and 22.9 um at most. No endpoint was left to the
``insert_buffer`` fallback. Router violations cannot be given, since no ECO
route finished.

Time and memory
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - extract ``route.odb``
     - 0:26
     - under 1 GB
   * - repair, to ``eco_unrouted.odb``
     - 3:19
     - 3.5 GB
   * - route: pin access of all 68,482 cells, 4 threads
     - 7:58
     - 4.0 GB
   * - route on global route's gcells, first iteration, stopped at 20%
     - 6:18
     - 19.1 GB when stopped
   * - route on gcells twice as wide, six iterations
     - 27:30
     - 16.2 GB
   * - timing, six sessions at once
     - 1:47
     - 1.3 GB each

What was not run
----------------

* No detailed route of the ECO passed: the one that finished left 4
  violations and changed the three clock trunk wires, so the route step
  failed it and ``eco_routed.odb`` and ``eco.odb`` were not written. The
  DRT-1231 second session is untested, as that stop did not occur.
* Hold at or above zero is not met: on the routed database it misses by 2.8,
  11.9 and 16.0 ps (func SS, TT, FF) on one untouched scan stitch. Shift
  meets at every corner.
* The final stage and sign-off's timing did not run.
* Of our own checks, the timing check was seen to fail on ``route.odb``
  (hold -6.1, -6.3 and -1.2 ps). The check that no cell outside the ECO moved
  passed on the repair, and failed as it should on a copy of the script
  (outside the repository) that moved one locked cell by a row after
  legalisation (``ERROR: _46391_ moved although its master did not change``).
  The route step's check of untouched wires failed on the real route, as
  above.
