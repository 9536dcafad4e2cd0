Spare cells fixed at placement
==============================

This run placed the block with 33 clusters of spare cells, 660 cells in all,
fixed from the committed list before global placement. It used the flow at
a3195c7 on the current netlist and grid database, with ``make
build/pnr/place.odb THREADS=4`` (about 9 minutes). Placement was run twice,
the first time with a list whose comment line named the block wrongly, and the
two databases were the same byte for byte. Every figure below comes from that
database unless a row says otherwise.

The cluster plan
----------------

``make spares-plan`` put 33 clusters on the 54 points of the 25 um grid and
found no legal place within 5 um for the 21 points on the bank columns, the
profile SRAM and its gap::

    spares: 20 cells a cluster in 3 rows, 3.240 x 0.810 um
    spares: 54 grid points, 33 clusters, 21 points without a legal site within 5.0 um: ...
    spares: 660 cells in 33 clusters, 77.5 um2, written to flow/dronero_ore/spares.csv

Twelve clusters sit on their points. The others moved to keep their flops off
the rail stacks, twelve by one row or one site, and the nine in the column
nearest the east edge (5, 8, 11, 14, 17, 20, 23, 26 and 32) by 2.86 to 3.13 um.

The first plan was refused by ``check_placement`` in two ways, and each was
fixed in the generator::

    [WARNING DPL-0004] Placed in rows check failed (2340).
    [WARNING DPL-0010] Blocked layers check failed (21).

The 2,340 cells in the first line are exactly the taps, end caps and spares
(360) in the packer strip. The legalizer takes the strip's density-limited
blockage for a full one, as place-02 found, so the generator now removes it
before the check, as the placement stage does before legalization. The second line named 21 of the 66
flops. SDFH has M2 in its layout, and the legalizer refuses such a cell on the
sites that a supply shape on M2 or M3 taller than it is wide touches, here the
rail stacks' 18 by 44 nm M3 patches. The site check now keeps cells with
geometry above M1 off those sites. A second run of the generator wrote the
same file.

Placement with and without spares
---------------------------------

The run without spares is the placement of the same netlist and grid by the
flow at 2c9509f (same placement inputs but for the spares), from another
session whose thread count we did not set. Its database was read and
reported by our report stage here, in a copy.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - placed instances (report stage)
     - 54,726
     - 55,408
   * - placed instances (size check, macros in)
     - 54,735
     - 55,417 (+2.6% against 54,000)
   * - spare cells
     - 0
     - 660 (1.2% of placed instances)
   * - standard-cell area (um2)
     - 8,734.5
     - 8,715.1
   * - utilization, cells and macros over the core
     - 56.8%
     - 56.7%
   * - HPWL after detailed placement (um)
     - 512,679
     - 492,503
   * - global-route wire length, report stage (um)
     - 687,051
     - 666,547
   * - setup WNS and TNS at SS, placement parasitics (ps)
     - -34.9 and -186.5
     - -0.1 and -0.1
   * - slew violators
     - 0
     - 2, at most 14.3 ps over 320 ps
   * - timed endpoints (sign-off's early run)
     - 53,428
     - 53,428

The spares take 77.5 um2, 0.9% of the standard-cell area, and add no timed
endpoint. We do not credit or blame them for the wire length and slack. Each
side is one run, and the placer's result depends on its thread count, so
we cannot tell these differences from what two runs without spares would
show. The region densities differ by at most 2.7 points (the control
corner), and the packer strip is at 33.0% against 32.8%.

The placement log shows the spares fixed and left off the chains::

    spares: 660 cells fixed from flow/dronero_ore/spares.csv
    scan: 66 spare flops left off the chains

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - on the placed database
     - on a bad input
   * - site check of the placement stage
     - pass: ``spares: 660 cells fixed``
     - fail on a copy of the list with five cells moved
       (``spares_bad_sites.sh``), see below
   * - ``make check-spares``
     - pass: 660 of 660 found, nothing moved, changed, unfixed, loaded or
       untied
     - fail, see below
   * - ``make check-floorplan``
     - pass: 12,692 of 12,692 scan flops on chains, 66 spare flops apart
     - fail on spare_00_sdfh_0 spliced into chain 0 (``spare_scan.tcl``,
       ``CASE=chain``): 12,693 of 12,692 on a chain, chain 0 holds a spare
       flop, on a clock other than its chain's
   * - ``make scan-shift``
     - pass: 16 chains, 1,648 shift cycles; ``trace: 66 spare flops, 0 of
       them on a chain``
     - the trace of the same spliced copy gives ``1 of them on a chain`` and
       ``16 chains, 1 broken``, on which ``scan_shift.sh`` fails (trace
       only, not simulated)
   * - ``make place`` (report stage)
     - pass; ``check_setup lists 66 spare flop clock pins as unclocked``
     - fail on a flop of chain 1 clocked from spare_00_low
       (``CASE=unclocked``): check_setup lists 67 unclocked pins and 4
       unconstrained endpoints
   * - ``check_size.tcl``
     - pass, with a class of 660 spare cells
     - not made
   * - ``make check-spare-clock``
     - not run: there is no routed database with spares
     - see below, on release 1.1's database

``tests/cases/spares_bad_sites.sh`` runs the placement stage from a copy of
the flow folder whose list has one cell in column B's pin-side blockage, one
off the site grid, one flipped against its row, one on its neighbour and one
past the core's east edge. The stage stopped before global placement and named
all five (and the neighbours that the moved cells overlap)::

    ERROR: spare_01_buf_0 at 38.475 um is off the site grid
    ERROR: spare_06_inv_0 at (48.006, 39.42) um lies in no row
    ERROR: spare_06_inv_0 lies on a blockage
    ERROR: spare_12_nor2_0 is R0 in a MX row
    ERROR: spare_20_tielo at (141.264, 139.32) um lies in no row
    ERROR: spare_01_buf_1 overlaps spare_01_buf_0
    ERROR: spare_15_xor2_0 overlaps spare_15_aoi21_0
    ERROR: spare_15_oai21_0 overlaps spare_15_xor2_0
    ERROR: 8 problems with the places of the spares

The wording of the last line changed after the measured placement, and the
check did not.

``tests/cases/spares_broken.tcl`` made a copy of the placed database with one
spare moved one site, one removed, one unfixed, one swapped to LVT, one
flipped and one buffer output wired to an inverter of its cluster.
``make check-spares SPARES_DB=build/tests/spares/broken.odb`` failed on each::

    FAIL: spare_05_nand2_0 moved from (133.056, 14.310) to (133.110, 14.310) um
    FAIL: spare_10_xor2_0 is gone
    FAIL: spare_15_aoi21_0 is PLACED, not fixed
    FAIL: spare_20_inv_0 is INVx1_ASAP7_75t_L, listed as INVx1_ASAP7_75t_R
    FAIL: spare_25_nor2_1 moved from (112.212, 189.270) to (111.888, 189.270) um
    FAIL: spare_25_nor2_1 is R180, listed as MX
    FAIL: spare_30_inv_1/A is on case_spare_load, not spare_30_low
    FAIL: spare_30_buf_0/Y drives spare_30_inv_1/A
    spares: 2 moved, 1 with another master, 1 with another orientation, 1 not fixed,
      1 outputs with a load, 1 inputs off their tie net, 1 gone, 0 unlisted

The flipped cell also shows as moved, because odb keeps a cell's origin when
it flips it.

Clock metal over spares
~~~~~~~~~~~~~~~~~~~~~~~

The clock check ran on release 1.1's final database (read only), where no
cell is a spare, so it failed as a check that cannot run should::

    ERROR: no cell in .../eco/final.odb matches spare_*

``tests/cases/spare_clock_metal.tcl`` renames the logic cells that lie under
each cluster's outline as stand-in spares, in a copy. With all 33 clusters,
237 stand-ins, the check failed::

    FAIL: 36 spares under clock metal: spare_02_standin_2 spare_02_standin_4 ...
    spare clock metal: 237 spares, 3693 routed clock nets, 71889 shapes on M1 or M2, 55 over a spare

These are 33 M2 wires and 22 V2 vias of clock leaf nets (gate clone nets and
tree leaves) at 18 of the 33 cluster places. With the stand-ins of the other
15 clusters alone (``CASE_SKIP`` naming the 18), the check passed with 0
shapes over 115 stand-ins. In the same copy with one M2 wire of ``clk_core``
drawn across ``spare_00_standin_1`` it failed with exactly that shape::

    FAIL: clk_core on M2 at (11.601, 14.436)-(11.943, 14.454) um over spare_00_standin_1
    spare clock metal: 115 spares, 3693 routed clock nets, 71890 shapes on M1 or M2, 1 over a spare

The release layout was not built to keep clock wires off these places. Still,
it shows that pin-access pieces of clock leaf nets reach over the neighbours
of clocked cells, and nothing in the flow stops them at the clusters yet.

Sign-off
--------

``signoff run signoff/dronero_ore.toml --early build/pnr/place.odb --out
build/signoff/early-spares`` ended ``SIGNOFF PARTIAL`` with lock not
applicable and placement, exceptions, constrained and sdc passed. No check
complains about the spares. Sign-off's timer takes the spare flops' clock
pins as tied (``0 register clock pins have no clock``, ``0 registers are
clocked in no mode``), and the run without spares gives the same 53,428 timed
endpoints. No exception was added.

We also ran ``--only structure,equiv`` with the placed database copied to
``build/eco/final.odb`` in place of a final one, into its own folder. Both
passed. Structure found no unlisted constant output, unread input or undriven
net, and equiv proved 619 of 619 outputs and 12,692 of 12,692 registers, with
the 660 spares in the netlist that sign-off wrote from the database. The 66
spare flops have no counterpart in the synthesized netlist and feed nothing,
so equiv compares none of them.

Not run
-------

No clock tree, route or final database was built with spares, so the
after-tree stitch (``stitch_scan_chains 1``) with spares, ``check-spares`` at
those stages, ``check-spare-clock`` on a real layout, LVS and a whole sign-off
are still to come. The first routed database with spares must pass the clock
check, and the release 1.1 result above says it may not without a change to
the flow. Of ``make ci`` we ran only the steps on the flow's side that the spares
touch: ``make ci-place`` (global placement, its report and the floorplan
check) and ``make check-spares SPARES_DB=build/pnr/global.odb`` both passed,
the latter with 660 of 660 spares in place. The bench, model and four-state
steps were not run.
