Revision 3 on spare cells: three ECO trials
===========================================

Release 1.3 puts revision 3 (the egress hold) on release 1.2's layout as a
metal-only ECO. These trials ran the ECO stages (``flow/lib/eco_spares.tcl``,
``flow/lib/eco_route.py``, ``flow/lib/eco_final.tcl``) on signoff-08's final
database, which the rebuild of cf17d16 later matched byte for byte
(``make compare-start``, below). Each was judged by the sign-off command on
the ECO's database with ``--only`` and our own checks. The release run,
signoff-09, repeats the third trial from a clean clone.

Finding the patch
-----------------

No tool computes a functional patch, so the patch in
``flow/dronero_ore/rev3_patch.tcl`` was written by hand at register
boundaries, as release 1.1's was: the new next state of the changed control
registers (``axi_bresp[1]``, ``axi_rresp[1]``, ``axi_rdata[0]`` and the new
hold flop) is built from the old D net and register outputs. The packer's
take and the backlog's tail have no register boundary close enough, so
their nets were found by function. ``scripts/eco_logic.py`` evaluates the
start's netlist on random register states and inputs and gives every net a
signature; the nets equal to ``disp_ready`` (the OA211 ``_85723_``) and to
the stall (``place9334``, ``place9336``) were found that way, and the same
script showed that after the patch every flop D pin, clock-gate enable,
macro input and output of the start matches the revision 3 synthesis on
4,096 patterns (read and write addresses biased towards the decoded ones).
The sign-off command's ``equiv`` then proved it (41 s on the first patch).

The revision 3 synthesis keeps 18 lane record flops that release 1.2's
synthesis merged with equal ones; ``equiv`` matches them without a setting.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - patch
     - result
     - cause and fix
   * - 1 (commit 895e70c)
     - 39 spares; the take gated after ``disp_ready`` (INV and NOR2 on the
       OA211's output), the tail's stall through a NAND2 and a NOR2
     - route 117 nets, 0 markers; equiv, rtl, frozen pass; setup -84.5 ps
       at SS on 156 endpoints (eg_ready to ``tail[1]``, the queue's slot
       gates at -68.2 ps); shift hold -26.1 ps at FF into the core flop's SI
     - the gates after ``disp_ready`` added 140 ps to its critical input,
       and the stall NAND2 sat 44 um from its gate (slew 296 ps); the
       core flop was spliced after a flop of another leaf. The hold now
       enters on the inputs with slack, and a patch flop goes ahead of a
       chain flop on its own leaf
   * - 2 (commit 0ed1bf0)
     - 39 spares; OAI21 with an inverter on the OA211's A pins, AOI21 with
       an inverter on the tail AO21's A pins
     - route 113 nets, 0 markers; hold met; setup -118.6 ps at SS from the
       core flop to ``tail[1]`` (6 endpoints); 4 slews over 320 ps at SS
     - the tail's inverter sat 85 um from its AOI21 because the control
       logic had taken the cluster's inverters first, and the stall NOR2
       drove 90 um to bit 0's XNOR. One AO22 now gives each gated pin
       ((A1 & ~h) | (A2 & ~h), A1 & A2 | h), the core's gates choose
       spares first, and the NOR2 sits beside the XNOR
   * - 3 (commit 447a72d)
     - 36 spares (34 gates, 2 flops) in 7 clusters
     - route 98 nets, 0 markers in two iterations; every check of the
       logic, timing, layout and decks groups passes (22, antenna not
       applicable)
     - the release candidate

Trial 3 against release 1.2 (signoff-08), from the sign-off command unless
our clock report is named:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - trial 3
   * - setup WNS SS / TT / FF
     - +8.3 / +146.6 / +200.4 ps
     - +8.3 / +145.3 / +200.3 ps
   * - hold WNS SS / TT / FF
     - +24.9 / +14.4 / +4.1 ps
     - +24.9 / +15.8 / +4.1 ps
   * - power at TT
     - 79.46 mW
     - 79.47 mW
   * - IR drop VDD
     - 1.50%
     - 1.50%
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0; 98 nets rerouted
   * - our clock report at SS
     - clk_core 344.9 ps, skew 44.7; clk_ctrl 428.0
     - clk_core 345.2 ps, skew 44.9; clk_ctrl 429.0; worst tree-pin slew
       57.0 ps

The worst setup and hold paths are release 1.2's own. On trial 3 our
floorplan and scan check finds ``spare_01_sdfh_0`` on chain 15 (clk_ctrl,
359 flops) and ``spare_30_sdfh_0`` on chain 11 (clk_core), the shift
simulation passes 16 chains in 1,650 shift cycles, and the spare check
counts 36 used and 558 unused spares beside 66 tie cells, none moved.

Start database
--------------

``make start`` rebuilt release 1.2 from cf17d16 in ``build/release-1.2``
with its own flow at eight threads. ``make compare-start`` against
signoff-08's build folder::

    same bytes  synth/dronero_ore.v
    same bytes  pnr/floorplan.odb
    ...
    same bytes  pnr/final.odb
    dates only  build/release-1.2/src/build/pnr/final.gds and .../final.gds
                (10412484 records equal, 201 date stamps left out)

Clock metal over spares
-----------------------

The patch leaves out every spare under clock metal on M1 or M2 on the start
(57), so none of the spares of the pending row is used, and no pin under
clock metal had to be reached. On trial 3 the spare clock-metal check
counts 68 shapes over 59 spares without the used-spare list: the two new
ones are the used flops, under their own leaf wires. With the list, a used
spare's own nets do not count, and the count is release 1.2's, 63 over 57.

Not run on the trials: the function group (the bench, coverage and mutants
ran on the bench's own branch, runs/bench-rev3.rst), gatesim, views.
