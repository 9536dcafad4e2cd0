Hand-off views on the routed database
=====================================

This run built the hand-off views from the final routed database of the
second whole sign-off run, the one that sign-off read (``final.odb`` with
SHA-256 ``51aed891...``, ``final.gds`` with ``d3efd3b2...``, as in sign-off's
report). We worked on copies in ``build/routed/``. Unlike the run in "Hand-off
views on the clock-tree database", every SPEF here comes from extraction of
the routed wires, and every flat figure from those parasitics.

Command
-------

::

    make -j2 -o build/tech/tech.tcl views \
      VIEWS_DB=build/routed/final.odb VIEWS_GDS=build/routed/final.gds \
      VIEWS_DIR=build/views/run3 VIEWS_THREADS=2 \
      VIEWS_SPEF_REFERENCE=/var/cache/dronero/clean-build/signoff/dronero_ore/parasitics

The fixes below were tried in ``build/views/run2``. The final run above used
the scripts of commit 3527888, took 3 min 0 s at ``-j2`` with two threads a
session, and every check passed. The largest session (a corner) peaked at 1.40 GB.

First run and what it missed
----------------------------

The committed target ran through on the routed database at the first try (2
min 50 s). No net in the final database shares its name with an instance any
more, because the ECO stage renames the clock trunk's nets, so the netlist and
corner sessions renamed nothing. The model's one arc came within 0.4 ps of
flat timing at every corner. The run still fell short of what the hand-off
needs:

* The abstract obstructed every occupied layer, the implants and M8 and M9
  included, so the M9 supply pins lay under an obstruction of their own
  layer::

    lef: dronero_ore 143.424 x 228.96 um, 979 signal pins, supplies VSS VDD, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP

* The LEF check compared only the outline and the pin names with the
  database, not the pins' layers and shapes.
* One clock-to-output arc was compared, and no setup or hold arc. The arc,
  its load and the tolerance sat in ``flow/lib/views.tcl``, and the model
  check created ``clk_core`` with its period written in.
* Each SPEF was read back only in the session that wrote it, onto the
  database, and the SDC check only looked for "not found" in the log.

Fixes
-----

The abstract is still written by ``write_abstract_lef
-bloat_occupied_layers``, and the session then keeps the obstructions on the
routing layers (M1 to M7) only. The check now holds every pin to the
database's layer and rectangle, each signal pin to a die edge, the supplies to
M9 alone, and the obstructions to exactly M1 to M7 over the whole die::

    lef: dronero_ore 143.424 x 228.96 um, 979 signal pins and supplies VDD VSS as in the database, supplies on M9, obstructions on M1 M2 M3 M4 M5 M6 M7

The arcs, the output load and the tolerance moved to
``flow/dronero_ore/views.tcl``, with three clock-to-output arcs and three
inputs, one of each on ``clk_ctrl``. The clock periods come from the corner
session's constraints. Setup and hold of an input are worked out from the
worst path out of the port, as data delay plus the register's check less the
clock's latency, so the port's input delay drops out. The model check does the
same on the model in a wrapper. The tolerance went from 5 to 2 ps, since the
model's load table is the only source of difference left on routed
parasitics.

A new session reads each SPEF onto the hand-off netlist. Its first run
failed::

    Found 31 unannotated drivers.
    Found 0 partially unannotated drivers.
    ERROR: 31 drivers unannotated and 0 partially annotated after reading build/views/run2/dronero_ore_ss.spef

Every one of the 31 drives nothing: the unread low address bits
``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``, and the outputs of the tree's
27 dummy loads ``clkload0`` to ``clkload26``. Such a net has no wire and no
place in the SPEF. The check now passes a driver without a load and counts
it, and still fails on any loaded driver left unannotated, on a SPEF net that
the netlist lacks, and (in make) on any node that the reader cannot place.

The SDC check now writes the constraints again after reading them onto the
netlist, and the two files must be the same. Both modes came back unchanged
(2,965 lines each).

SPEF against sign-off
---------------------

Sign-off extracts in a session of its own with ``extract_parasitics`` and
the platform's ``rcx_patterns.rules``. It also sets resistances on the cut
layers V0 to V9 and defines a process corner first, which our corner session
does not. The files still match: ours and sign-off's are equal line for line
apart from the date, at every corner (``make`` printed "matches" for SS, TT
and FF). A few nets from both files:

.. list-table:: Nets in our SS SPEF and in sign-off's
   :header-rows: 1

   * - net
     - total capacitance, fF
     - sum of resistances, ohm
     - difference
   * - ``clk_core``
     - 0.43
     - 191.36
     - none
   * - ``ev_valid``
     - 9.50
     - 4,023.98
     - none
   * - ``eg_data[0]``
     - 0.17
     - 112.77
     - none
   * - all 64,178 nets
     - 110,332.7
     - 27,763,462
     - none

Our flat timing on these parasitics also gives sign-off's worst slacks in the
functional mode, with the full constraints and derates: setup +6.1, +168.9 and
+226.7 ps and hold -6.1, +0.1 and -6.3 ps at SS, TT and FF.

Results
-------

Every figure is without derates or uncertainty, with 5 fF on each output and
an ideal edge on each input. Clock-to-output is the arrival at the port after
the clock's edge at its pin. Setup and hold are counted from the clock at the
pin.

.. list-table:: Model against flat timing, in ps
   :header-rows: 1

   * - arc
     - SS model / flat
     - TT model / flat
     - FF model / flat
   * - ``clk_core`` to ``eg_data[0]``
     - 438.7 / 438.3
     - 331.2 / 330.9
     - 270.5 / 270.3
   * - ``clk_core`` to ``ev_ready``
     - 621.9 / 620.9
     - 472.9 / 472.4
     - 387.0 / 386.6
   * - ``clk_ctrl`` to ``axi_rdata[0]``
     - 560.3 / 559.7
     - 404.7 / 404.3
     - 314.1 / 313.9
   * - ``ev_valid`` setup
     - 97.9 / 97.9
     - 77.7 / 77.7
     - 68.0 / 68.0
   * - ``ev_valid`` hold
     - 207.2 / 207.2
     - 166.1 / 166.1
     - 141.8 / 141.8
   * - ``eg_ready`` setup
     - 206.0 / 206.0
     - 175.4 / 175.4
     - 158.2 / 158.2
   * - ``eg_ready`` hold
     - 164.6 / 164.6
     - 124.7 / 124.7
     - 105.2 / 105.2
   * - ``axi_wdata[0]`` setup
     - -237.8 / -237.8
     - -187.4 / -187.4
     - -155.5 / -155.5
   * - ``axi_wdata[0]`` hold
     - 285.8 / 285.8
     - 224.7 / 224.7
     - 185.8 / 185.8

The largest difference is +0.9 ps, on ``ev_ready`` at SS. Setup and hold
match to 0.1 ps.

The model keeps one arrival for each output, the latest, and the check does
not hold the earliest. Flat timing reaches the port earlier than the model
says by the figures below, which is what hold at the top gains in error.

.. list-table:: Earliest clock-to-output arrival, model against flat, in ps
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``clk_core`` to ``eg_data[0]``
     - 438.4 / 415.2
     - 330.6 / 314.7
     - 269.6 / 257.5
   * - ``clk_core`` to ``ev_ready``
     - 620.4 / 588.5
     - 468.1 / 446.5
     - 380.8 / 363.5
   * - ``clk_ctrl`` to ``axi_rdata[0]``
     - 558.9 / 541.0
     - 404.6 / 392.8
     - 313.6 / 305.5

.. list-table:: Files and sessions
   :header-rows: 1

   * - step
     - output
     - size
     - time
     - peak memory
   * - lef, lef_check
     - ``dronero_ore.lef``
     - 154 kB
     - 5.5 s, 0.2 s
     - 0.56 GB
   * - netlist
     - ``dronero_ore.v``
     - 8.0 MB
     - 1.6 s
     - 0.34 GB
   * - corner, each of SS, TT, FF
     - ``dronero_ore_CORNER.lib`` and ``.spef``
     - 0.89 MB and 110 MB
     - 60 to 61 s
     - 1.40 GB
   * - model check, each
     - none
     - none
     - 0.2 s
     - 0.10 GB
   * - SPEF check, each
     - none
     - none
     - 27 s
     - 0.94 GB
   * - sdc_func, sdc_shift
     - ``dronero_ore_func.sdc``, ``dronero_ore_shift.sdc``
     - 428 kB, 389 kB
     - 28 s, 29 s
     - 1.20 GB
   * - SDC read-back, each
     - none
     - none
     - 7 s
     - 0.54 GB

Checks seen to fail
-------------------

Each check was run once on a bad input in ``build/views/bad/``:

* the writer's abstract as it comes stopped with "obstruction on LVTN", one
  with ``eg_data[0]`` moved to M6 with "pin eg_data[0] is on M6, in the
  database on M4", and one without ``eg_ready`` with "pin eg_ready is
  missing",
* an SS model with 22 ps added to the hold of ``ev_valid`` was +22.0 ps off
  flat timing, and the SS model against the TT figures failed on every arc
  (``axi_wdata[0]`` hold +61.2 ps),
* a SPEF with one loaded net renamed stopped with "1 of 64178 nets ... are not
  in the netlist", one with that net's section removed with "1 loaded drivers
  unannotated", and one with a node on a missing instance stopped the make
  step on the reader's "instance nowhere_cell:A not found",
* an SDC naming a missing clock pin stopped its read-back (STA-0130), and one
  with a missing port in a ``set_load`` came back different,
* our SS SPEF against a copy of sign-off's with one capacitance raised by 1%
  stopped at ``cmp``.

Not checked
-----------

The GDS is copied and not compared with the abstract or the netlist, and the
abstract has no antenna data. M8, which carries the block's own straps, is
neither obstructed nor a pin in the abstract, so the top must keep its own M8
off the block. The earliest clock-to-output arrival is not in the models (see
above). Only the nine arcs above were compared with flat timing. The SDC
files were checked for names only, not against sign-off's effective
constraints. The shift mode has no timing model.
