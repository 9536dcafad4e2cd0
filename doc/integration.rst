Dronero-ORE integration notes
=============================

These notes are for the engineers who place Dronero-ORE in the gateway: what
the neighbouring blocks must provide, what the block assumes about its
surroundings, and what it hands over. Port-level behaviour is in the interface
specification, and the reasons behind the figures are in the implementation
plan.

Clocks
------

``clk_core`` (1,176 ps) and ``clk_ctrl`` (2,352 ps) come from the gateway's
clock generator beside the south-west corner of the block, with their rising
edges aligned at the pins. The block does not divide either clock, and every
path between them is timed as synchronous at one core period, so the two must
stay phase-locked. The trees are built to a mean insertion delay at the slow
corner of 350 ps on ``clk_core`` and 420 ps on ``clk_ctrl`` so that the
neighbours can balance against them. The figures of the current run are in the
README.

Each mean lands within 15 ps of its target, and our clock report fails a tree
outside that window. The neighbours can absorb the window for three reasons.
The port budgets in the SDC count from the tree's measured mean arrival, not
from the target, so the block's own port timing does not move with it. The
hand-off Liberty carries the measured insertion of the routed tree on each
clock pin, so the gateway balances its tree against the real figure of the
release, and the window only bounds how far that figure can move between
runs. Finally, even a move from one edge of the window to the other (30 ps)
is less than the 35 ps setup uncertainty that the port budgets already set
aside, and less than the 59 ps (5% of the core period) that sign-off allows
between port registers of one clock.

In shift mode both clock pins carry the same 100 MHz tester clock.

Resets
------

Both resets are active low and may be asserted and released asynchronously.
Each pin must reach the block within one core period of the source's own
timing (the SDC bounds the path inside the block to 1,176 ps). Hold
``rst_core_n`` low for at least 4 core cycles and ``rst_ctrl_n`` for at least 4
control cycles. After ``rst_core_n`` ends the block sweeps its memories for
2,048 core cycles (about 2.4 us), with ``ev_ready`` low and the AXI4-Lite port
not ready. Every session is closed after the sweep until a profile load opens
it.

Event producer
--------------

The producer must set the long hint (``ev_data[13]``) on every event of a
session whose dialect is 2 or 3, since those messages are longer than 56 bytes.
The 12-cycle latency bound relies on it. An event without the hint whose
message turns out longer is counted in ``HINT_MISSES``, and the bound may then
fail for the events just behind it. The hint on a short message is harmless but
holds ``ev_ready`` low for up to three cycles.

Offload block
-------------

Each beat carries bytes of one message and one segment. The segment start and
end flags mark the MSS boundaries, and segments only end at the MSS. The
offload block decides when to send a partly filled segment. The beat checksums
of one segment can be added directly to give the payload sum, because a beat's
first byte keeps the parity of its offset in the segment. The checksum is not
complemented.

Control software
----------------

Load a session's profile before its first event: write ``LOAD_PROFILE``,
``LOAD_FIRM`` and ``LOAD_SEQ``, then ``COMMAND`` with the session and bit 31
clear. The write response comes once the core has carried the load out. A load
with an MSS of 1 to 127 or a dialect above 3 is refused with SLVERR. Only one
write and one read are in progress at a time. The counters wrap at 2^32 and are
cleared only by the core reset.

Timing budgets at the boundary
------------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block, each way
     - inside the block
   * - events (``ev_``)
     - 590 ps
     - 551 ps, less the tree's late derate
   * - egress (``eg_``)
     - 470 ps
     - 671 ps
   * - AXI4-Lite (``axi_``)
     - 1,290 ps of the control period
     - 1,027 ps

The block was timed with a BUFx4 driving every input and 5 fF on every output,
at SS 0.63 V 100 C with 5% OCV and 10% on the SRAMs. ``eg_ready`` and the AXI
ready inputs drive load enables directly, and ``eg_ready`` also selects the next
value of ``ev_ready``, so these inputs leave less of the cycle inside than a
flop input would. The README gives the slack that the latest runs measured on
them.

Physical
--------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 143.42 x 228.96 um, core 139.10 x 224.64 um
   * - signal layers
     - M1 to M7
   * - supply
     - VDD and VSS pins on the M9 straps (1.6 um wide, 5.4 um pitch for each
       net, the nets alternating), M8 straps under them on every rail
   * - pins
     - ``ev_`` west (M4), ``eg_`` east (M4, M6), ``axi_`` south (M5), clocks and
       resets south at the west end (M5), ``scan_`` north (M5)

The SRAMs have only a typical timing view. Every figure that rests on them is an
estimate, and their timing carries a 10% derate.

Supply bumps
------------

The chip must feed each rail from its own bump array on a 50 um pitch in both
directions, with the VSS rows 25 um above the VDD rows in the same columns and
the two arrays together centred on the die. Together the two arrays form a
grid of 50 um by 25 um, with 9 um between neighbouring 16 um pads of a column,
and the chip's bump rules must allow that. Every pad lies wholly on the die
and must connect to each M9 strap of its net that crosses at least 1 um of it,
three under each pad. Measured from the die's south-west corner, the bumps
are:

.. list-table::
   :header-rows: 1

   * - net
     - columns, x (um)
     - rows, y (um)
   * - VDD
     - 21.712, 71.712, 121.712
     - 14.48, 64.48, 114.48, 164.48, 214.48
   * - VSS
     - 21.712, 71.712, 121.712
     - 39.48, 89.48, 139.48, 189.48

The block's drop (3% per rail at most) is signed off with these 27 bumps as
ideal supplies, fed at the bottom, middle and top of each strap under a pad.
That 3% is the block's own share: the chip's bumps, package and its own grid
above M9 add their drop on top, and the chip's budget must leave the block its
3% (release 1.0 measured 1.51% on VDD and 1.42% on VSS).
A chip that leaves out a bump or moves the arrays must rerun the drop
analysis with its own plan.

Scan
----

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are on
``clk_core`` with 823 or 824 flops each, and chain 15 holds the 359 flops of
``clk_ctrl`` (release 1.4). Every scan flop inverts, so a chain of odd length returns its
input inverted. ``scan_en`` also enables every clock gate, so shift clocks
every flop. Keep ``scan_en`` low in functional use.

Hand-off views
--------------

The block goes to the chip as one set of files, which ``make views`` builds
from the final routed database into ``build/pnr/views/``. Each view is
written in an OpenROAD session of its own, and each corner's timing models in
a session that holds only that corner's Liberty. With several corners loaded
at once, the fast models would be written with the slow delays and would hide
hold misses at the top.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - how it is made
   * - ``dronero_ore.gds``
     - layout, with the fakeram macros empty
     - the flow's stream of the final DEF, copied
   * - ``dronero_ore.lef``
     - abstract: outline, signal pins, VDD and VSS, obstructions
     - ``write_abstract_lef -bloat_occupied_layers``, with the obstructions
       kept on M1 to M8 only
   * - ``dronero_ore.v``
     - netlist without fill, decap and tap cells
     - ``write_verilog``
   * - ``dronero_ore_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - late timing model of the functional mode at each corner, for setup
     - ``write_timing_model`` on the corner's extracted parasitics
   * - ``dronero_ore_ss_min.lib``, ``_tt_min.lib``, ``_ff_min.lib``
     - early timing model at each corner, for hold
     - the late model with its clock-to-output delay tables moved to the
       earliest arrival of flat timing
   * - ``dronero_ore_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics
     - ``extract_parasitics`` with the platform's rcx rules
   * - ``dronero_ore_func.sdc``, ``dronero_ore_shift.sdc``
     - constraints of each mode with the tree built
     - ``write_sdc`` after reading the mode's own SDC onto the netlist

The corners are those of sign-off: SS at 0.63 V and 100 C, TT at 0.70 V and
0 C, FF at 0.77 V and 25 C. The SRAMs have a typical view only, which every
corner reads.

Abstract
~~~~~~~~

The abstract is the die (143.424 by 228.96 um) with each signal pin exactly
where the database has it: ``ev_`` on the west edge (M4), ``eg_`` on the east
edge (M4 and M6), ``axi_``, clocks and resets on the south edge (M5) and
``scan_`` on the north edge (M5). VDD and VSS are the rails' M9 straps, 26 for
VDD and 25 for VSS. M1 to M8 are obstructed over the whole die, since M8 carries the block's
own horizontal straps under the M9 pins. The abstract has no antenna data.

Timing models
~~~~~~~~~~~~~

The models describe the functional mode with ``scan_en`` held low, as
sign-off reads it. They are written with no driving cell on any input and no
load on any output, because ``write_timing_model`` counts both into every arc
and the top brings its own. The model also leaves out the derates and the
clock uncertainty, so the top applies its own.

Each clock pin carries the tree's insertion delay as clock tree path arcs,
so the top must propagate its clocks. The setup and hold of an input count
from the clock at the block's pin. For example, on the release 1.0 database
(the final database of signoff-05) the SS model gives a falling ``ev_valid``
a hold of 241 ps against ``clk_core``, because the tree reaches the capturing
flop about 350 ps after the pin and the data path is shorter than that. The
top must hold ``ev_valid`` for 241 ps after the clock edge at the pin, before
its own margin.

Each corner has two models. ``write_timing_model`` keeps a single arrival in
each clock-to-output arc, the latest, and that file is the late model (for
example ``dronero_ore_ss.lib``). The early model (``dronero_ore_ss_min.lib``)
is the same file with every clock-to-output delay table moved down to the
earliest arrival of flat timing, for a rising and a falling output
separately. The two files differ nowhere else, so their setup, hold and clock
tree path arcs are the same. On the release 1.0 database the earliest arrival
came 15 to 32 ps before the latest at SS, 10 to 22 ps at TT and 7 to 17 ps at
FF, over all 633 clocked outputs. The early model keeps the late model's
output slews. At an unloaded output, flat timing's slew differs by at most
0.8 ps between the earliest and the latest path (SS, same database).

At each corner the top reads the late model as its max library and the early
model as its min library, for example at SS::

    read_liberty -max dronero_ore_ss.lib
    read_liberty -min dronero_ore_ss_min.lib

A top with a scene for each corner puts the late model among the
``-liberty_max`` files of ``define_scene`` and the early one among the
``-liberty_min`` files. Setup then takes the latest arrivals and the setup
arcs from the late model, and hold takes the earliest arrivals and the hold
arcs from the early one. Both files must be named as max and min. If they are
read without ``-max`` and ``-min``, OpenSTA uses the file read last for both,
so setup would see the early arrivals. A top that reads the late model alone
is optimistic on hold on paths from this block's outputs, by up to 32 ps at
SS.

Parasitics
~~~~~~~~~~

The SPEF comes from the same extraction as sign-off's: OpenROAD's
``extract_parasitics`` with the platform's ``rcx_patterns.rules``, on the
same database. On the final database the three files match sign-off's SPEF
line for line, apart from the date. They also match each other, because the
platform's rules hold one process corner.

Checks
~~~~~~

Each view is read back in a session of its own, and any check that fails
stops the target.

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - abstract
     - The outline is the die, and every pin has the database's layer and
       rectangle. Signal pins touch a die edge and supplies lie on M9 only.
       M1 to M8 are obstructed over the die, and no other layer is.
   * - timing models
     - The pins are the abstract's, and the early model differs from the
       late one only in its library name and clock-to-output delay tables.
       With the two read as max and min libraries, each arc in the block's
       view settings is within 2 ps of flat timing without derates at its
       corner, on the late and on the early side. An arc that cannot be
       timed fails the check.
   * - SPEF
     - Read onto the hand-off netlist, every net is found, no node is lost
       and every driver with a load is annotated.
   * - SDC
     - Read onto the hand-off netlist and written again, no line changes.
   * - SPEF against sign-off
     - Only when ``VIEWS_SPEF_REFERENCE`` names sign-off's parasitics folder,
       each file must equal sign-off's line for line apart from the date.

The arcs are listed in ``flow/dronero_ore/views.tcl``. Each arc is compared
for a rising and a falling edge at the port, clock-to-output arcs at the
latest and the earliest arrival with 5 fF on the port, and input arcs on
setup and hold with an ideal input edge. That gives four figures for each arc
and 24 for each corner. The 2 ps tolerance covers the model's load-table
interpolation. On the release 1.0 database the models came out as below, with
the clock-to-output arcs just over flat timing and setup and hold matching to
0.1 ps.

.. list-table:: Largest difference from flat timing on the release 1.0 database, in ps
   :header-rows: 1

   * - corner
     - late side (latest arrival, setup)
     - early side (earliest arrival, hold)
   * - SS
     - +0.6
     - +0.6
   * - TT
     - +0.4
     - +0.4
   * - FF
     - +0.3
     - +0.3

The run record "Hand-off views on the routed database" has the figures of an
earlier database, from before the early models.

Flow library
------------

The flow in ``flow/lib`` and the technology set-up in ``flow/tech`` name no
object of this block. A new block on the same kit adds its own folder
``flow/BLOCK/``, its constraints, its sign-off configuration and two lines of
the Makefile, and then gets every make target listed below.

.. list-table::
   :header-rows: 1

   * - file
     - what it sets
   * - ``Makefile``
     - ``DESIGN`` (the top module and folder name) and ``MACROS`` (the
       platform macros that the technology set-up reads)
   * - ``design.json``
     - the RTL files, read by synthesis and by sign-off
   * - ``flow/BLOCK/synth.tcl``
     - synthesis settings sourced by ``flow/lib/synth.tcl``
   * - ``flow/BLOCK/setup.tcl``
     - outline (``core_size``, or ``core_utilization`` and ``core_aspect``;
       ``core_margin``), macro masters and patterns, halos, pin layers by
       edge, grid (``m8_width``, ``m9_width``, ``m9_pitch``, ``stack_pitch``,
       ``macro_columns``), placement densities, scan
       (``scan_chains_by_clock``, ``scan_stitch``, ``scan_band_rows``,
       ``sync_first_pattern``)
   * - ``flow/BLOCK/floorplan.tcl``
     - macro placement, regions, keep-outs and pins, sourced by the floorplan
       stage; it writes ``regions.tcl`` for the later stages
   * - ``flow/BLOCK/clock.tcl``
     - clock names, insertion targets and tolerance, skew target, tree cells,
       clustering, stage gates and their clones, trunk, and the setup and hold
       margins of the tree and global-route repairs
   * - ``flow/BLOCK/spares.tcl``, ``flow/BLOCK/spares.csv``
     - the spare cells: name prefix, grid pitch, cluster width, cell list and
       which inputs are tied high, and the list of every spare's master and
       place, which ``make spares-plan`` writes from the grid database and the
       placement stage builds
   * - ``flow/BLOCK/eco.tcl``
     - the timing ECO's clock-pin slew limit, setup and hold margins, its
       hold buffer with its gain and setup cost, its setup guard on a hold
       fix and the setup margin above which leakage recovery moves cells to
       RVT
   * - ``flow/BLOCK/eco_route.tcl``
     - the ECO route's gcell scale and its number of detailed-route
       iterations
   * - ``flow/BLOCK/layer_rc.tcl``
     - fitted layer capacitance for the global-route estimate, written by
       ``make rc-fit`` (optional)
   * - ``flow/BLOCK/views.tcl``, ``flow/BLOCK/views.sdc``
     - the arcs that each timing model is held to, and the constraints that
       the views are written from
   * - ``constraints/*.sdc``
     - one SDC for each mode; the flow reads ``constraints/func.sdc``
   * - ``signoff/BLOCK.toml``
     - sign-off's configuration, including the locked limits

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - technology set-up and the synthesized netlist
   * - ``make place``, ``make check-grid``, ``make check-floorplan``
     - floorplan, grid and placement, and their own checks
   * - ``make spares-plan``, ``make check-spares``, ``make check-spare-clock``
     - the spare list from the grid, the spares of any stage's database
       against it, and clock metal over spares on a routed database
   * - ``make cts``, ``make clock-report``
     - clock tree with repair, and the insertion, skew and slew report
   * - ``make gds``
     - the whole layout from the netlist: placement, clock tree, global and
       detailed route, timing ECO, fill, final database and GDS
   * - ``make views``
     - the hand-off views and their checks
   * - ``make signoff``
     - everything above from a clean checkout, the sign-off run and the
       block's own checks
   * - ``make rc-fit``, ``make stage-margins``
     - the layer RC fit and the stage-margin table on the final run

Each stage keeps its database under ``build/pnr`` and runs again only when the
content of its inputs changes.

The functional ECO that made release 1.1 (a synthesized patch placed on filler
sites of a final database, and a route of the changed nets alone) is kept in
that release's commit, 0adacab, and is not part of the library on main.
