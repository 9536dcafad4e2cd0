Spare and scan checks for the metal-only ECO of revision 3
==========================================================

Release 1.3 puts about 30 spare gates and two spare flops of release 1.2 to
use in metal alone. A used spare flop is clocked from a leaf net of its
clock, its SE goes on the scan enable, and it is spliced into the nearest
chain of its clock. The ECO lists every used spare, pin by pin, in
``flow/dronero_ore/eco_spares.csv``. Until this run the spare check wanted
every spare on its tie nets, and the floorplan check and the shift
simulation wanted every spare flop off the chains, so each of them would
have refused that database.

The checks now read the list that ``ECO_SPARES`` names (by default the
committed one, which does not exist yet). A used spare flop is held like any
other scan flop, and unused spares and spare flops are held as before. The
ECO database does not exist yet either, so we made one with a single used
spare flop from release 1.2's final database and ran the checks on it and
on two bad copies. Every run used the scripts of commit bd2d1c1 at four
threads. Release 1.2's databases were read in place from the build folder of
its release run (signoff-08) and not written.

The fixture
-----------

``scripts/eco_spare_fixture.tcl`` read release 1.2's ``final.odb`` and put
``spare_07_sdfh_0`` ahead of the nearest ``clk_core`` chain flop on a leaf
that a tree buffer drives (gated leaves were passed over)::

    fixture: spare_07_sdfh_0 between u_seq.mx_profile\[16\]$_DFF_P_ and u_seq.update.up_disp\[27\]$_DFF_P_, chain 2 position 511, 39.4 um away

The flop's ``CLK`` went on ``clknet_leaf_11_clk_core_trunk_32_net``, its
``SE`` on ``net10019`` (the scan enable of its successor), its ``SI`` on
``_10333_`` and its ``QN`` on a new net to the successor's ``SI``. Its ``D``
came from ``spare_07_inv_0``, whose input went on the successor's ``D`` net.
The script wrote ``used.odb`` and its two-spare list into the build folder,
then ``off_chain.odb`` with the flop's ``SI`` back on ``spare_07_low`` and
its ``QN`` open, and ``se_tied.odb`` with ``SE`` back on ``spare_07_low``.
Both bad copies keep the list of ``used.odb``.

Results
-------

.. list-table:: Release 1.2 without a list, scripts before (ad867fc) and after (bd2d1c1)
   :header-rows: 1

   * - check
     - database
     - before
     - after
   * - ``make check-spares``
     - place, cts, groute, route, eco and final
     - pass on each: 660 found, nothing moved, changed, unfixed, loaded or
       untied
     - pass on each with the same counts
   * - ``make check-floorplan``
     - final
     - pass: 12,692 of 12,692 scan twins, 66 spare flops apart
     - pass, the same report line for line
   * - ``make scan-shift``
     - final
     - PASS, 16 chains, 1,648 cycles (the release run's own log)
     - PASS, the same 16 chain lines, 180 s

.. list-table:: The fixture with its list
   :header-rows: 1

   * - check
     - ``used.odb``
     - ``off_chain.odb``
     - ``se_tied.odb``
   * - ``make check-spares``
     - pass: cluster 07 with 2 used, 16 unused and 2 tie cells
     - fail: ``SI`` and ``QN`` not as listed
     - fail: ``SE`` not as listed
   * - ``make check-floorplan``
     - pass: spare on chain 2 (823 flops)
     - fail: spare on no chain
     - fail: ``SE`` off ``scan_en``
   * - ``make scan-shift``
     - PASS: chain 2 has 823 flops and now inverts
     - fail in the trace
     - fail in the simulation on chain 2

On ``used.odb`` the floorplan check and the shift simulation read::

    scan: 12693 of 12693 flops are scan twins on scan_en (1 of them a used spare), 65 spare flops apart
    scan: used spare flop spare_07_sdfh_0 on chain 2, clk_core
    check_floorplan: build/eco_fixture/used.odb meets the floorplan and scan targets

    trace: chain 2 holds used spare flop spare_07_sdfh_0
    chain  2    823 flops  inverting  pass
    scan shift: PASS, 16 chains, 1648 shift cycles

Chain 2 had 822 flops and returned its input in phase. Its output now stays
unknown for exactly 823 cycles and comes back inverted, so the stream runs
through the spare.

Checks seen to fail
-------------------

With the flop left off its chain (``off_chain.odb``), the floorplan check
exited with 1 and the shift script with 1 after the simulation, because its
trace found the used flop on no chain::

    FAIL: 12692 of 12693 scan flops are on a chain
    FAIL: used spare flop spare_07_sdfh_0 is on no scan chain

    trace: used spare flop spare_07_sdfh_0 is on no chain
    trace: 16 chains, 1 broken
    scan shift: FAIL, broken chains in build/eco_fixture/off_chain.odb

The simulation itself passed on that copy, since chain 2 was whole without
the flop, so the ``scan shift: PASS`` line just before the failure only
speaks for the chains as wired.

With ``SE`` left tied (``se_tied.odb``), the flop takes ``D`` in shift. The
floorplan check found the tied pin and the simulation found chain 2 wrong
from the spare onwards::

    FAIL: 12693 of 12692 scan flops are on a chain
    FAIL: scan flop spare_07_sdfh_0 has SE off scan_en

    chain  2    823 flops  FAIL  428 of 1648 cycles wrong, first after 821 shifts (expected x, got 0), output known after 821 shifts
    scan shift: FAIL, 1 of 16 chains

The spare check failed on both copies against the list::

    FAIL: spare_07_sdfh_0/QN is on no net, listed on fixture_spare_qn
    FAIL: spare_07_sdfh_0/SI is on spare_07_low, listed on _10333_

    FAIL: spare_07_sdfh_0/SE is on spare_07_low, listed on net10019

On a copy of ``used.odb`` broken by ``tests/cases/spares_broken.tcl``, with
the list, it named all seven faults in clusters 03 to 30 and left the two
used spares alone. The seventh, a NAND2 output on a net with no load, is
new to that script, and the check before this change did not report it::

    FAIL: spare_03_nand2_0/Y is on net case_spare_open
    FAIL: spare_30_buf_0/Y drives spare_30_inv_1/A
    spares: 2 moved, 1 with another master, 1 with another orientation, 1 not fixed, 2 unused outputs on a net, 1 inputs off their tie net, 1 gone, 0 unlisted, 0 used-spare mismatches

An ``ECO_SPARES`` that names a missing file stops the check
(``FAIL: no used-spare list build/nothing.csv``).

The list check
--------------

``make check-eco-spares`` reads no database. It passed on
``tests/cases/eco_spares_good.csv`` and on the fixture's list, and failed on
the two bad cases, which pytest now runs in CI::

    cluster 07: 2 used (NAND2 1, NOR2 1)
    cluster 12: 1 used (SDFH 1)
    eco spares: 3 used in 2 clusters, tests/cases/eco_spares_good.csv

    FAIL: line 6: gate read_high_zero is NOR2 but spare_07_nand2_2 is NAND2 (NAND2x1_ASAP7_75t_R)

    FAIL: spare_07_nand2_1 serves 2 gates: read_id, read_hold
    FAIL: spare_07_nand2_1: pin A listed 2 times

The GDS comparison
------------------

``scripts/gds_same_but_dates.py`` named ``pnr/final.gds`` in its verdict
whatever two files it read. It now names both. Against release 1.2's
``final.gds`` it gave ``dates only`` for a copy with another library date
(10,412,484 records, 201 stamps), ``DIFFERENT`` for a copy with one
coordinate changed, and exit 2 for a copy cut before its last record::

    FAILED      /var/cache/dronero/s14/rel-build/pnr/final.gds and build/scratch/gds/cut.gds: build/scratch/gds/cut.gds: no ENDLIB record

Not checked
-----------

Only one ``clk_core`` spare flop was put to use. The ``clk_ctrl`` flop of the
real ECO, a second used flop on the same chain, and used spare gates beyond
one inverter were not tried. The shift simulation has zero-delay models and
no SDF, so hold on the spliced ``SI`` hop is not judged here. The floorplan
check on release 1.2 ran on the final database only.

Once ``eco_spares.csv`` is committed, every make call reads it by default.
The start database, a freshly placed database in ``make ci`` and the stage
checks of ``make signoff`` then have no used spares and fail unless given
``ECO_SPARES=`` (empty). The floorplan check of ``build/eco/final.odb`` needs
the build's ``regions.tcl`` beside it.
