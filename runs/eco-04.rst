Leakage recovery in the timing ECO
==================================

The timing ECO now has a leakage step between its setup and hold steps. It
moves cells with setup slack to spare to their RVT flavour, which has the
same outline and pins, so no wire changes. We ran it on the routed database
of cts-05 (the cts-04 tree routed by the flow's own steps, no spare cells),
with the flow of commit 8ce9e55. Every figure here comes from our own
sessions. None is from sign-off.

The step
--------

A cell is a candidate when its RVT flavour exists and is not on the
don't-use list, and it is none of these:

* a cell with a pin on a clock net, which takes in the tree cells, the clock
  gates and the tree's dummy loads (``clkload*``),
* a hold cell (``hold<N>`` or ``eco_hold_<N>``),
* a spare (``spare_*``).

Candidates are taken in order of the worst setup slack through any of their
pins, the most first, and every slack is read again at each swap, so earlier
swaps on the same paths count. A swap is kept only if all of the following
hold after it:

* the worst setup slack through the cell is above 45 ps,
* no driver of its inputs and no output of a cell it drives that was under
  45 ps lost setup slack, and none under the 3 ps hold margin lost hold
  slack,
* no pin on its output nets or on its loads' output nets is over its max
  slew.

Every 500 swaps, and once more after the SDC is read again, no endpoint may
have fallen under the ECO setup margin (5 ps at SS) or the ECO hold margin
(3 ps at TT and FF), and one already under it may not have lost slack. The
count of pins over their max slew or capacitance may not grow. Otherwise the
step fails and writes no database. The 45 ps is the global-route stage
margin of the release 1.1 run (40 ps) plus the ECO setup margin. A path that
the swaps slow keeps what an endpoint needs at global route to pass
sign-off, with the ECO margin on top.

Three trials led to the checks on the neighbours and on slew.

.. list-table::
   :header-rows: 1

   * - trial
     - what went wrong
     - fix
   * - slack through the cell alone
     - setup at SS fell from 5.88 ps to 4.69 ps at
       ``u_emit.u_packer.sp_data[452]$_DFF_P_/D`` after 3,000 swaps, and the
       guard stopped the step. The swapped buffers (``place8644`` and six
       others) were not on that path, but each drives a side input of a gate
       on it (``_60994_``, ``_60996_``, ``_61478_`` and others), where its
       slower slew was merged into the path's slew
     - the drivers and loads of each swapped cell are read before and after
       the swap
   * - clock test on driven outputs only
     - 64 dummy loads of the tree, whose outputs are not connected, went to
       RVT, and the clock group's leakage fell from 9.06 to 6.63 uW
     - any pin on a clock net leaves the cell out
   * - no slew check
     - ``_75164_/A1`` ended at 323.4 ps against its 320 ps limit
     - the slew check on the swapped cell's nets and its loads' nets

In the second trial ``sta::worst_slack_scene`` read -1236.5 ps and later
-535.9 ps between swaps, while a path search found no endpoint under 5 ps
and the full timing after the step gave +6.6 ps. The step therefore takes
every worst slack from a path search.

Run
---

We copied the database and its ``regions.tcl`` into ``build/pnr``, and
``build/tech`` and ``build/synth`` from main's build folder, whose
technology stamp matches this branch. The three ECO steps ran with make,
with the routed database kept as it was and three threads a session (the
flow gives the ECO 14)::

    make -o build/pnr/route.odb build/pnr/eco.odb THREADS=3 ROUTE_THREADS=3

``make -n`` showed the ECO sessions alone. The run took 38 min 57 s (setup
1 min 55 s, leakage 34 min 23 s, hold 2 min 39 s). The flow of a2911d2,
without the leakage step, took 2 min 5 s (setup) and 3 min 27 s (hold) on
the same database. The leakage step's summary::

    eco leakage: 7457 cells swapped (7391 LVT to RVT, 66 SLVT to RVT); kept back at the margin of 45.0 ps: 0 by their slack before the swap, 1461 by their own slack after it, 254 by a neighbour's, 1 by a slew
    eco leakage: leakage at TT 1.2215 mW before, 1.2138 mW after, of which macros 1.1601 and 1.1601 (OpenSTA default activity, not the sign-off workload)
    eco leakage: setup WNS at SS 5.88 ps before, 6.59 ps after; hold WNS at TT 0.88 and 0.88 ps, at FF 0.93 and 0.93 ps
    eco leakage: endpoints under 45.0 ps at SS, 298 before and 293 after
    eco leakage: lowest setup slack through a swapped cell 45.0 ps

Of the 9,173 candidates over 45 ps, 42 have no timed path. Among the cells
with an RVT flavour to take, 348 on clock nets, 5 hold cells and 806 cells
at or under 45 ps were left out. The DEF of ``eco_setup.odb`` and of
``eco_leakage.odb`` have the same NETS and SPECIALNETS sections, and their
COMPONENTS differ in 7,457 lines, each in the flavour of the master alone.

Leakage is from ``report_power -scene tt`` with OpenSTA's default activity,
since the flow sets none. It is not sign-off's workload figure.

.. list-table:: Leakage step, cts-05 routed database
   :header-rows: 1

   * - figure
     - before
     - after
   * - leakage at TT, all (mW)
     - 1.2215
     - 1.2138
   * - of which macros (mW)
     - 1.1601
     - 1.1601
   * - of which standard cells (uW)
     - 61.4
     - 53.7
   * - combinational group (uW)
     - 18.0
     - 10.3
   * - sequential and clock groups (uW)
     - 34.4 and 9.1
     - 34.4 and 9.1
   * - setup WNS at SS (ps)
     - +5.88
     - +6.59
   * - hold WNS at TT and FF (ps)
     - +0.88 and +0.93
     - +0.88 and +0.93
   * - pins over max slew or capacitance
     - 0
     - 0

The swaps took 12.5% off the standard cells' leakage, but the SRAM macros
hold 95% of the block's leakage, so the total fell by 0.6%. Most of what is
left in the cells is in the scan flops, the clock gates and the tree (the
sequential and clock groups). These stay as they are, because ``SDF*`` and
``ICG*`` are on the don't-use list and every one of them has a pin on a
clock net. The same report also gives 0.67 mW less internal power at TT
with the default activity.

After the step the hold step found 4 endpoints under 3 ps and swapped
nothing. Without the leakage step it found 5 and lifted one of them with a
single swap, which the leakage swaps had already done. The hold WNS of
0.88 ps at TT stays under the ECO hold margin on this database with or
without the step.

The guard on a bad margin
-------------------------

We ran the leakage step alone on a copy of ``eco_setup.odb`` in a folder
of its own, with a leakage margin under the ECO setup margin::

    env ECO_STEP=leakage ECO_LEAKAGE_MARGIN=2 BLOCK=dronero_ore BLOCK_DIR=flow/dronero_ore \
        PNR_DIR=build/guard-demo TECH_TCL=build/tech/tech.tcl NETLIST=build/synth/dronero_ore.v \
        SDC=constraints/func.sdc openroad -exit -no_splash -threads 3 flow/lib/eco.tcl

With the neighbours checked only under 2 ps, the swaps slowed the packer
path of the first trial again, and the check after 3,000 swaps stopped the
step with exit status 1 after 6 min 56 s, leaving no database::

    eco leakage: 2500 swapped, kept back slack 0 own 0 neighbour 0 slew 1, setup WNS at SS 5.1 ps
    ERROR: ss u_emit.u_packer.sp_data[452]$_DFF_P_/D 4.686 ps
    ERROR: eco leakage, after 3000 swaps: 1 endpoints under the setup margin of 5 ps at SS that were not, or lost slack there

The check that only threshold voltages changed passed on the run above,
where it compared 7,457 swaps, and was not made to fail here.

Not run
-------

* Sign-off's power run. The database has no sign-off output, so there is
  no workload activity for it and no ``leakage_power_mw`` to compare with
  release 1.1's 1.247 mW.
* Fill, the final database, GDS and any sign-off check on the result.
* The spare rule. The database has no spare cells, so it left none out.
* The hold and the slew and capacitance parts of the guard were never seen
  to fail. No run took a hold endpoint under its margin or a pin over its
  limit past the checks made at each swap.
