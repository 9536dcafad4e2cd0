Layer RC and stage margins
==========================

Until a net is extracted, the flow times it from the routed or estimated
length on each layer and a resistance and capacitance per micron of that
layer. The platform's values are a correlation over other designs and set M1
capacitance to zero. We fit our own values to this block's
extracted routing, so that the slack seen at placement, clock tree and global
route predicts the slack at sign-off. From the slack of every endpoint at each
of those stages and at sign-off we then take the setup margin that each stage
must keep.

Both figures are the block's own requirements and the sign-off command does
not measure them. The targets for the final run are:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - nets over 20 um whose estimated capacitance is within 10% of extracted
     - at least 90%
   * - global-route WNS against sign-off WNS, func mode at SS
     - within 25 ps
   * - endpoints that meet a stage's margin and fail setup at sign-off
     - none

Running it
----------

``make rc-fit`` and ``make stage-margins`` work on the flow's databases in
``build/pnr`` and write everything to ``build/analysis``. Both need a routed
database, and stage margins need the placed, clock tree and global-route
databases of the same run. The database paths can be given on the command
line (``RC_ROUTED_DB``, ``RC_GROUTE_DB``, ``MARGIN_PLACE_DB``,
``MARGIN_CTS_DB``), which is how we run it on a copy while the flow is busy.

.. list-table::
   :header-rows: 1

   * - output
     - contents
   * - ``routed_lengths.csv``
     - routed length on M1 to M7 and via count on V1 to V6, by net
   * - ``extracted.spef``
     - OpenROAD extraction with the platform's rcx rules, or the sign-off SPEF
   * - ``rc_fit.json``, ``rc_fit.log``
     - fitted values and how well they match on the routed lengths
   * - ``estimated.spef``, ``estimate_wns.txt``
     - the global-route estimate with the fitted values, and its WNS
   * - ``rc_check.rpt``, ``rc_nets.csv``
     - the two RC targets, and every compared net
   * - ``STAGE_slack.csv``, ``STAGE_wns.txt``
     - setup slack of every endpoint at one stage
   * - ``stage_margins.csv``, ``stage_margins.rpt``
     - drift between stages, the margins and the margin check
   * - ``hold/STAGE_CORNER_hold.csv``
     - hold slack, start point and clocks of every endpoint at one stage and corner
   * - ``hold/hold_drift.csv``, ``hold/hold_margins.rpt``
     - hold drift by stage, corner and class, the hold margins and their check
   * - ``hold/cells/hold_cells_CORNER.csv``
     - slew, load, delay and chain end of every hold cell of a routed database
   * - ``hold/cells/hold_cells.csv``, ``hold_cells_chains.csv``, ``hold_cells.rpt``
     - the delay-like cells' cost, chains to a target delay, and the release's needs

Each step fails with a message when an input is missing, a file can't be
read or a target is missed. A WNS that reads as infinite (no setup path timed)
counts as unreadable. A check that fails leaves its report, and only
its ``.passed`` stamp is missing.

Layer fit
---------

From the routed database we walk every net's wire and add up the centreline
length on each metal layer, and count the vias on each cut layer. The same
nets are then taken from the extracted SPEF, where the net resistance is the
sum of its resistors and the net capacitance is the sum of its ground and
coupling capacitors. Pin capacitance is in neither, so the comparison is wire
against wire.

The fit covers every signal net. Clock nets are left out, because the flow
estimates them separately (``set_wire_rc -clock -layer M5``) and the trunk
carries a double-width rule. For capacitance the model is

.. math::

   C_{net} = \sum_{layer} c_{layer} L_{net,layer}

and for resistance the same sum of :math:`r_{layer} L_{net,layer}` plus a
resistance for each via. We weight each net by the inverse of its extracted
value, so that the fit minimises the relative error, as the target counts
it. Otherwise the few long nets would set every value. Capacitance is fitted
on the nets longer than 20 um only. On shorter nets the pin and via shapes,
which no per-micron value can carry, outweigh the wire and pull every layer
value down. A layer with less than 500 um of routing, or a cut layer with
fewer than 500 vias, keeps the kit's value, and so does a value that comes
out negative.

For example, a net with 30 um on M2 and 12 um on M3 is estimated at
30 c\ :sub:`M2` + 12 c\ :sub:`M3`. With the kit's M2 and M3 values that is
5.54 + 1.85 = 7.39 fF.

This fit on the routed wires gives ``rc_fit.json`` and the resistances, and
it tells us how far per-layer values can go. On the first whole routed run
the fitted capacitance was within a few per cent of the kit's and only 56% of
the long nets came within 10% even on their routed lengths. The estimate's
error is mostly in the value per micron, not in the length: a net's
extracted capacitance per micron spreads from 0.126 to 0.217 fF/um (5th to
95th percentile) with the coupling to its actual neighbours, which no
per-layer value can follow.

The layer file that the flow reads comes from a second fit (``rc_fit.py
refit``), made against what the global-route estimate sees rather than the
routed wires. Its lengths are each net's guide lengths, scaled so that at the
estimate's own values they give the estimate's capacitance. Nets count by
their absolute relative error, which centres the values on the median net
and lets the outliers pull less than a least-squares fit does. M5, M6 and M7
then take the 75th percentile of extracted over fitted capacitance on the
nets routed mostly on them. We set them high on purpose, because the long
wires of the critical paths run there and their parallel neighbours add
coupling that the median net does not have. Resistance stays at the kit's
value. The values fitted to the routed wires are lower, and with them the
global-route WNS moved further from sign-off.

The refit writes ``flow/dronero_ore/layer_rc.tcl``, whose first line names
the run. The global-route stage reads it right after ``set_parasitics``. It
holds layer values only, which no estimate before global route uses, so a new
file reruns the flow from global route on (its stage hash includes the file)
and placement and the tree are untouched. ``make rc-fit-update`` copies the
candidate from ``build/analysis`` into place. Our own sessions read the file
whenever it exists.

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check reads the global-route database, sets the candidate layers on top of
the flow's own and runs
``estimate_parasitics -global_routing``, which gives each net's capacitance
from its global-route guides. Every signal net with more than 20 um of
detailed routing is compared with its extracted capacitance. The same session
gives the global-route WNS at the slow corner with the clocks propagated.
Sign-off WNS comes from a whole sign-off run's ``report.json``
(``SIGNOFF_REPORT``) when there is one. Otherwise it comes from our own
session on the routed database with the extracted SPEF, ``func.sdc`` read
with ``::clock_tree_built`` set to 1, at the slow corner. The report says
which one it used.

Stage margins
-------------

The setup slack of every constrained endpoint (register and macro data
pins, clock gate enables, outputs) is read at four points of the flow, all
in the func mode at SS and each in a session of its own:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - clocks
     - parasitics
   * - placement
     - ``place.odb``
     - ideal
     - ``estimate_parasitics -placement``
   * - clock tree
     - ``cts.odb``
     - propagated, SDC read again with the tree built
     - ``estimate_parasitics -placement``
   * - global route
     - ``groute.odb``
     - propagated
     - ``estimate_parasitics -global_routing``
   * - sign-off
     - routed database
     - propagated
     - extracted SPEF

The drift of an endpoint between two stages is its later slack minus its
earlier slack, so a negative drift is a loss. For each pair of neighbouring
stages, and from each stage to sign-off, ``stage_margins.csv`` gives the
mean, the 5th and 95th percentiles and the worst drift over the endpoints
timed at every stage.

A stage's margin is its worst loss to sign-off among the endpoints whose
slack at the stage is under a fifth of the period, rounded up to 5 ps. An
endpoint with at least that much slack at the stage then cannot fail at
sign-off on the run that was measured. The flow repairs setup to these
margins at placement (``place_setup_margin`` in the block's ``setup.tcl``),
after the tree (``setup_margin`` in ``clock.tcl``) and at global route
(``groute_setup_margin``), with the values that the last whole run measured,
so they are fixed before the run that they serve.

The check reads those settings and judges the run against them. It fails if
an endpoint that meets a stage's margin has negative slack at sign-off, as
the requirement states, and also if an endpoint under a fifth of the period
at a stage loses more than that stage's margin by sign-off, since an
endpoint exactly at the margin would then have failed. It reports the
margins that the run's own drift gives and how many endpoints each stage's
repair left under its margin. ``STAGE_MARGINS=place=PS,cts=PS,groute=PS``
checks other margins in place of the settings'.

Note that the drift from placement to the tree includes the tree's repair,
which improves the endpoints that fail after the tree. The margins therefore
hold for the flow as it runs, not for the tree alone.

Hold margins
------------

The flow repairs hold at the tree stage and again at global route, each time
to a margin above the SDC's 10 ps of hold uncertainty. We take those margins
from the hold drift of a whole run, as the setup margins are taken, with
two differences. Hold binds at the fast corners, so every corner is timed,
and hold repair lifts every endpoint under the margin, so only the endpoints
that the repair can leave near the margin tell us what the margin must
cover.

The hold slack of every endpoint is read at SS, TT and FF, in the func
mode, at three points of the flow. Each stage and corner gets a session of
its own with that corner's Liberty alone, as sign-off times it:

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - parasitics
   * - tree
     - ``cts.odb``
     - ``estimate_parasitics -placement``, kit layer values
   * - global route
     - ``groute.odb``
     - ``estimate_parasitics -global_routing``, fitted layer values
   * - sign-off
     - routed database
     - sign-off's SPEF of the corner, or our own extraction

The SDC is the flow's own, with ``scan_en`` free, so the scan-enable pins
are timed too. Sign-off holds ``scan_en`` at 0 and never times them, so they
form a class of their own and no margin counts them. Every other endpoint
falls in one class, taken from its worst path at sign-off in this order:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
   * - scan_enable
     - paths from the ``scan_en`` port
   * - port
     - paths from an input port or to an output port (chain heads included)
   * - crossing
     - launched by one of ``clk_core`` and ``clk_ctrl`` and captured by the other
   * - si
     - SI pins of scan flops
   * - data
     - every other pin, the SRAM inputs among them

``hold_margins.py`` gives the drift of each endpoint from the tree to global
route and from each stage to sign-off, by corner and class, in
``hold_drift.csv``. A stage's margin is the worst loss to sign-off among the
judged endpoints whose slack at the stage is under the measured run's own
margin plus the FF delay of one repair cell, rounded up to 5 ps, and the
largest over the three corners. An endpoint that the repair lifted sits in
that window, because a repair stops as soon as the margin is met and its
last cell overshoots by at most its own delay (``--repair-step``, about 16
ps for BUFx2_ASAP7_75t_R at FF). The setup rule's window, a fifth of the period,
takes in nearly every endpoint, and long paths that lose to the setup repair
after the stage then set the margin (160 ps at the tree in hold-01). The
script also prints the setup rule's figure, the hold rule by class, the
endpoints under +5 ps at sign-off, and for each candidate margin at FF how
many endpoints fall under it and how many in the window lose more than it.
The check is the setup one: it fails if an endpoint that met a stage's
margin fails hold at sign-off. ``HOLD_MARGINS=cts=PS,groute=PS`` checks
given margins. With ``HOLD_SIGNOFF_TIMING`` set, our sign-off slacks are
compared with sign-off's own, endpoint by endpoint, and a gap over 0.05 ps
fails.

``make hold-margins`` takes the same database variables as the stage
margins, and ``HOLD_SPEF_DIR`` for sign-off's SPEF folder.

Hold cells
~~~~~~~~~~

The repair inserts one kind of cell in a run, a buffer that the kit's
don't-use list permits. It takes the least leaky threshold voltage with the
most hold delay per area, which is BUFx2_ASAP7_75t_R. The HB delay cells fall
under the list's ``*xp*_ASAP7*`` pattern, and the flow never frees them.

``make hold-cells`` reads a routed database with sign-off's SPEF at each
corner (``scripts/hold_cell_loads.tcl``) and writes the input slew, load and
delay of every hold cell. ``scripts/hold_cells.py`` then looks up every
buffer-like cell of the kit, and pairs of the weakest inverters, in the
Liberty files at the median slew and load: delay at FF, TT and SS, area,
leakage and internal energy at TT, and power at the hold cells' mean
activity in sign-off's power run. It checks its lookup against the timer's
delay of each hold cell and its energy against sign-off's power table, and
fails on a missing file or cell, or on a hold cell that sign-off's activity
or power lacks. It also gives the cost of reaching a delay with one cell or
a chain of it. Last, it takes every endpoint that sign-off times at FF,
removes the delay of its own single-sink hold chain, and gives the delay it
needs to keep 15, 25, 35 and 45 ps, and what that costs with each cell used
throughout.

Results
-------

No fully routed database existed while these scripts were written. The first
figures, from a routed window of the placement and from the placement, clock
tree and global-route databases of one run, are in the run record of the
first RC fit. The layer file is written from the first full route.

The hold drift, the hold margins and the hold-cell costs of the rebuilt
release 1.0 and of release 1.1 are in the run record hold-01.
