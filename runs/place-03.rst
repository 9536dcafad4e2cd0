Placement that repeats without the mirroring pass
=================================================

The detailed placer's mirroring pass (``optimize_mirroring``) flips cells to
shorten their nets. It takes the nets from a table keyed by their addresses
and breaks ties between nets of equal length in that order, so with eight
threads two placements of one netlist can flip different cells (run eco-03).
Release 1.0's rebuild is held still by one thread, address randomisation
off, a fixed environment and a private mount, and the mount needs root. We
want the next release's flow to repeat from a clean checkout at its eight
threads without any of that, so these runs placed the current netlist with
and without the pass and compared the databases.

Set-up
------

Every run used the synthesis netlist, floorplan and grid databases of one
build at commit 2c9509f, copied into each build folder, and the shell's own
environment (no ``setarch``, ``env -i`` or mount). The runs without the pass
had the ``optimize_mirroring`` line taken out of flow/lib/place.tcl and ran
``make build/pnr/place.odb THREADS=8`` in two checkouts at paths of 32 and
42 characters, each with its own build folder. The runs with the pass used
an unchanged checkout at a third path (45 characters) and ran twice there,
once through make and once by the command of flow/pnr.mk with ``PNR_DIR``
set to a second folder. The tree (``make build/pnr/cts.odb``) and global
route (``make build/pnr/groute.odb``) followed at eight threads in both
checkouts without the pass and after the first run with it. The second run
with the pass got the tree only.

Databases were compared byte for byte with ``cmp`` and, where they differed,
by a dump of every instance (master, location, orientation, status) and
every net's pins, and for global route every net's guides and every pin's
preferred access points. These dump scripts were kept outside the
repository.

Placement
---------

.. list-table::
   :header-rows: 1

   * - set-up, eight threads unless named
     - cells mirrored
     - ``place.odb``
   * - with the pass, one checkout, two runs
     - 12,477 and 12,477
     - differ in two cells' orientation (``_49726_`` MX and R180,
       ``_73247_`` R0 and MY), logs the same line for line
   * - without the pass, two checkouts
     - none
     - byte for byte the same (md5 ``ba9e6335...``), logs the same line for
       line
   * - without the pass, one thread, first checkout
     - none
     - the same database
   * - without the pass, first checkout, after the comment was added and at
       71b0276
     - none
     - the same database

The pass also ran alone, in a session of one thread that read the database
made without it, and mirrored 12,479 cells, two of them not the ones that
the first run with the pass flipped. Every log line ahead of the pass was
the same in all these runs, and the first run with the pass ended::

    legalized HPWL         515657.2 u
    [INFO DPL-0020] Mirrored 12477 instances
    [INFO DPL-0021] HPWL before          515657.2 u
    [INFO DPL-0022] HPWL after           512678.9 u

So everything in placement before the pass repeats at eight threads from
any path, and the pass alone does not. One thread gave the same database as
eight (8.0 against 8.3 minutes, with other jobs on the machine), so the
stage does not depend on its thread count either.

Tree and global route from one placement
----------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - first checkout
     - second checkout
     - result
   * - tree (``cts.odb``)
     - ``406db555...``
     - ``406db555...``
     - byte for byte the same, logs the same line for line
   * - global route (``groute.odb``)
     - ``6bb4e093...``
     - ``d1b48c14...``
     - 1,778 bytes differ, logs the same but for the pin-access times

The tree also ran a second time in the first checkout, from the placement
made after the comment was added, and gave ``406db555...`` again.

The two global-route databases hold the same 72,727 instances at the same
places, the same 68,540 nets with the same pins and guides, and the same
preferred access points on every pin. The differing bytes lie in 47 short
stretches, and the first of them holds the same two lists of access-point
ids in the opposite order, so the stage stores one result in two orders.
We take the pin-access step, which runs on eight threads, to be the source,
but did not test it. Neither database was routed further, so whether
detailed routing gives one database from both is not known.

The two placements with the pass, which differ in two cells, gave one tree
database (``44af0d43...``), and the same clock report.

What the pass is worth
----------------------

The pass shortens placement HPWL by 2,978 um (0.6%). The tree stage's
legalization then puts every mirrored cell back in its row's orientation.
None of the 12,477 cells that the pass flipped keeps its flip in
``cts.odb``, and only the locked tap cells and the four mirrored banks
remain MY or R180, as without the pass. The gain reaches the later stages
only through the tree built on the mirrored placement.

.. list-table:: One run each, the tree and global route at eight threads
   :header-rows: 1

   * - figure
     - with the pass
     - without the pass
   * - placement HPWL (um)
     - 512,678.9
     - 515,657.2
   * - tree stage: HPWL after legalization (um)
     - 594,369.2
     - 597,338.8
   * - tree stage: clk_core mean insertion at SS, its own estimate (ps)
     - 373.7
     - 383.3
   * - clock report on ``cts.odb``: clk_core at SS, mean and skew (ps)
     - 394.4 and 67.9
     - 404.0 and 68.9
   * - tree stage after repair: SS setup, FF hold WNS (ps)
     - +1.2, +15.0
     - +0.5, +15.0
   * - global route wire length (um)
     - 789,822
     - 792,146 (+0.3%)
   * - global route overflow
     - 0
     - 0
   * - global route after repair: SS setup, FF hold WNS (ps)
     - +15.3, +15.0
     - +15.3, +15.0

The clock report times the tree on the placement estimate, and both trees
miss the 25 ps window around 350 ps there, as well as the 60 ps clock-pin
slew (216.2 ps at SS with the pass, 217.1 ps without). The 9.6 ps between
the two means is a difference between two trees built on different
placements, one sample each. We cannot tell from these runs how much of it
is the pass and how much the tree's answer to any change of placement, so
the insertion should be watched on the next routed run, where it is judged
on extracted wires.

Change
------

Commit 71b0276 takes ``optimize_mirroring`` out of flow/lib/place.tcl,
with a comment that gives the reason. flow/pnr.mk and the Makefile are
unchanged, because placement gave one database at one and eight threads
and its thread count needs no pin. Release 1.0's rebuild keeps its own pin in
flow/eco.mk, because its flow still runs the pass.

Not run
-------

* One thread at two paths without ``setarch`` or a mount was not needed,
  since eight threads repeated. One thread ran at one path.
* The environment was not varied beyond the two checkouts' paths and
  folders, and no run used another user or machine.
* Detailed routing, the timing ECO, fill and sign-off were not run on
  either flow.
* Global route does not yet repeat byte for byte (above). The flow repeats
  exactly through the tree stage only.
* The placement report stage and the early sign-off run were not run on
  these placements. The floorplan and grid stages were not run again.
