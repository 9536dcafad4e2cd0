Release 1.4 run
===============

This is the run behind release 1.4, commit 7b71502. It builds revision 3
with the mended backlog estimate from its RTL by the whole flow to GDS, as
the candidate's run (signoff-10, ad4b0b7) did, with the timing ECO's clock
step and hold buffers added (runs/eco-hold-01.rst), and runs the sign-off
command and our own checks on it.

How it ran
----------

A clean clone in ``/work/rel15`` with the locked copy beside it, its build
folder a link to an empty folder under ``/var/cache``:

* 00:41 UTC on 2026-12-28: ``make route THREADS=8`` at commit a1d492e, the
  candidate's flow, while the ECO was being written and tried.
* 02:39: the route stage ended; the clone was brought to 7b71502 by a
  fast-forward pull. Between a1d492e and 7b71502 no input of the synthesis,
  floorplan, grid, placement, tree, global-route or detailed-route stage
  changed (the commits touch the timing ECO, its route, our clock report,
  two own checks, the documents and signoff/pending), and the flow reruns a
  stage only when the content of its inputs changes.
* 02:39: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 7b71502. It
  went on from the timing ECO; the sign-off command ran from 03:04 to 03:31,
  then ``make signoff``'s own steps.

The build matched the candidate's (signoff-10's build folder) byte for byte
at the synthesis netlist and the floorplan, placement, tree and
detailed-route databases; the global-route database differs in storage
order, as release 1.3's rebuild found. So release 1.4 is the candidate's
routed database with the ECO below.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - what it did
   * - synthesis, floorplan, grid and placement
     - about 13 min
     - -
     - 55,548 placed instances at placement with the 660 spares
   * - tree
     - 14 min 36 s
     - 2.4 GB
     - as the candidate
   * - global route
     - 21 min 42 s
     - 3.4 GB
     - as the candidate
   * - detailed route
     - 65 min 34 s
     - 28.6 GB
     - 18,132 violations after the first pass, 0 at the end; the same
       database as the candidate's
   * - ECO clock step
     - 2 min 18 s
     - 1.5 GB
     - 7 clock pins over 58 ps at SS, the worst 64.2 ps at
       ``u_seq.queue.slot[4].stored[298]``; the gate clones
       ``u_seq.queue.slot[4].gate.u_cell_leaf20`` and
       ``u_seq.queue.slot[0].gate.u_cell_leaf20`` moved from
       ICGx5_ASAP7_75t_L to ICGx5_ASAP7_75t_SL; none over 58 ps after
   * - ECO setup, leakage
     - 1 min 44 s
     - 1.5 GB
     - no setup swap (+32.6 ps at SS); leakage step off
   * - ECO hold
     - 3 min 5 s
     - 2.4 GB
     - no hold swap; one BUFx2_ASAP7_75t_R ahead of
       ``u_seq.skid_data[255]`` (hold -3.5 ps, setup 386.7 ps before) and
       one ahead of ``u_ctrl.last_ring[10]`` (+1.8 ps, 528.8 ps), both
       under the 3 ps margin on our extraction
   * - ECO route
     - 13 min 30 s
     - 18.8 GB
     - 9 nets (the 4 whose pins changed and 5 with M1 or M2 metal over a
       new cell); 6 router markers after the first iteration, 0 after the
       second; no other wire and no clock wire changed
   * - ECO check
     - 2 min 47 s
     - 2.4 GB
     - ``skid_data[255]`` hold +11.8 ps, setup 359.4 ps; ``last_ring[10]``
       +13.7 ps, 501.7 ps; our hold WNS over the three corners +3.0 ps
   * - fill and GDS
     - 32 s
     - 1.1 GB
     -

The ECO's steps and the route gave the same figures as the trial on a copy
of the candidate's build at 6 threads (eco-hold-01).

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 264 s
    PASS  clocks       16 of 16 items passed, 960 s
    PASS  routing      5 of 5 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1517 s
    PASS  drc          3 of 3 items passed, 1597 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dronero_ore: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed, ``lock`` among them. The run wrote
``runs/signoff.csv``, which main now holds as the record of its design.

.. list-table:: Sign-off figures against the candidate
   :header-rows: 1

   * - figure
     - candidate (signoff-10)
     - this run
   * - setup WNS at SS, TT, FF
     - +32.6, +202.9, +254.6 ps
     - +32.6, +203.1, +254.7 ps
   * - hold WNS at SS, TT, FF (both modes)
     - +0.2, +1.2, -0.8 ps
     - +24.6, +16.7, +9.4 ps
   * - clock slew (sign-off), clock skew, port skew
     - 48.8 ps, -, 16.4 ps
     - 45.5 ps, 38.8 ps, 16.4 ps
   * - cell area without macros
     - 9,755.0 um2
     - 9,755.2 um2
   * - power at TT
     - 79.42 mW (clock 6.41, leakage 1.28)
     - 79.42 mW (clock 6.41, leakage 1.28)
   * - IR drop, VDD and VSS
     - 1.50%, 1.39%
     - 1.50%, 1.39%

The hold WNS rose at SS and TT as well as at FF, since the candidate's
worst hold endpoint at every corner was the same port path, ``ev_data[255]``
to ``u_seq.skid_data[255]``, which now has its hold buffer.

Our own checks
--------------

``make signoff``'s own steps on the same build:

::

    scan shift: PASS, 16 chains, 1650 shift cycles
    XCHECK PASS after 6308 cycles, 18 events and 13 beats
    size: 55548 placed instances at placement, 0 unplaced, +2.9% against 54000
    size: 62699 placed instances in final.odb, +7151 since placement
    check_vt_share: 62690 cells, LVT 21719, RVT 36559, SLVT 4412 (7.0%, limit 25%)
    clk_core  ss       12356     353.5     336.4     376.7      40.3      57.9  ok
    clk_ctrl  ss         359     428.8     425.7     432.2       6.5      35.3  ok
    clk_core  tt       12356     269.6     255.8     287.1      31.3      45.5  ok
    clk_core  ff       12356     222.4     210.2     238.3      28.1      40.4  ok
    spare clock metal: 660 spares, 1386 routed clock nets, 59684 shapes on M1 or M2, 41 over a spare, in build/pnr/final.odb
    capacitance within 10% of extracted                             55.7%  at least 90%
    global-route WNS (ps)                                            48.1
    sign-off WNS (ps)                                                32.6
    FAIL: capacitance within 10% on 55.7% of nets, short of 90%
    place margin 175 ps (this run's drift gives 145): 25734 endpoints meet it, 0 of them fail at sign-off; 1008 are under it at the stage; 0 near-critical endpoints lose more than it
    cts margin 140 ps (this run's drift gives 90): 25430 endpoints meet it, 0 of them fail at sign-off; 1312 are under it at the stage; 0 near-critical endpoints lose more than it
    groute margin 50 ps (this run's drift gives 40): 26742 endpoints meet it, 0 of them fail at sign-off; 0 are under it at the stage; 0 near-critical endpoints lose more than it
    clock power: classes 6.408 mW, sign-off clock_power_mw 6.408 mW, -0.000%
    total                  all                       5252     382.87    0.9372
    failed steps: spare-clock rc-fit
    17 passed, 2 failed

The hold-cell classes (``runs/release-1.4/hold_cells.csv``): 5,252
BUFx2_ASAP7_75t_R, of which 840 on scan inputs, 2,431 functional, 1,577 on
port paths and 404 on crossings. The step list: ``=== NAME passed`` for scan-shift, xcheck, size, slvt,
clocks, floorplan, spares-place, spares-cts, spares-groute, spares-route,
spares-eco, spares-final, stage-margins, clock-power and hold-classes,
with gds and signoff before them;
``=== NAME FAILED`` for spare-clock and rc-fit, the two rows of
signoff/pending. ``make signoff`` therefore ends failed on those two steps,
as it did at release 1.3. The ECO's clock step left no clock pin over 60 ps
at any corner; our clock report's insertion and skew figures are the
candidate's, since the two clones' 10 ps earlier arrival at SS moves
neither the earliest nor the latest sink.

``make views THREADS=4`` ran in the same clone after the sign-off command,
one corner in each session; every view passed its check::

    model ss: 24 figures of 6 arcs within 2.0 ps, worst late +0.5 ps, worst early +0.5 ps
    model tt: 24 figures of 6 arcs within 2.0 ps, worst late +0.4 ps, worst early +0.4 ps
    model ff: 24 figures of 6 arcs within 2.0 ps, worst late +0.3 ps, worst early +0.3 ps
    spef ss: 62875 nets, every one in the netlist, every loaded driver annotated (710 drivers without a load have no parasitics)

The layout picture ``doc/img/layout_release_1_4.png`` was drawn from this
build's GDS and DEF by ``scripts/gds_png.py``.

Files
-----

``runs/release-1.4/``: the ECO steps' summaries, our clock report and the
sign-off command's verdict lines, copied from the run's build.
