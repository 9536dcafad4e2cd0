Release 1.4 candidate run
=========================

This is the run behind the release 1.4 candidate. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran once in a clean clone of commit ad4b0b7, with the
locked copy beside it and an empty build folder, from 21:22 UTC on
2026-12-27; the sign-off command ended at 23:50. It built revision 3 with the mended backlog estimate from its
RTL by the whole flow to GDS and ran the sign-off command on it, which ended
``SIGNOFF FAIL`` on one hold endpoint at FF. The candidate is therefore not
a release.

A first attempt at commit 7a55f18 (20:12 UTC) stopped in the tree stage::

    cts: clk_core mean latency 396.1 ps after 0 pad buffers (target 388)
    ERROR: scan flop u_seq.bank\[0\].buffer.entry\[2\].stored_record\[11\]$_DFF_P_ is clocked from ''

Two gate clones, of bank 0's write-buffer entries 2 and 3, had the same
cluster centroid, and the tree builder kept one of the two sinks at that
place and left the other's clock pin unconnected (a database written after
the builder showed ``CLK -> NULL`` on ``entry[2].gate.u_cell_leaf3``, which
after the trunk stage still sat on ``clk_core_trunk_37_net``). Commit
ad4b0b7 gives every clone a place of its own and makes the stage fail right
after the builder if any sink is left unconnected; that check failed, naming
the pin, on the same placement with the offset taken out. The run was
started again from an empty build folder.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - what it did
   * - synthesis, floorplan, grid and placement
     - 12 min 38 s (21:22:22 to 21:35:00)
     - -
     - 55,548 placed instances at placement with the 660 spares (+2.9%
       against 54,000); setup -106.5 ps before the placement repair and
       +133.7 ps after it, against its 175 ps margin
   * - tree
     - 15 min 2 s
     - 2.4 GB
     - 912 gate clones; 232 crossing and 4,624 other hold buffers; setup
       +32.5 ps at SS after repair to 140 ps, hold +12.3 ps at FF
   * - global route
     - 21 min 53 s
     - 3.4 GB
     - 12 clock nets over 52 ps, all driven by gate clones, which the sizing
       leaves as they are; 394 hold buffers in two rounds; setup +39.3 ps at
       SS against the 50 ps margin, hold +11.7 ps at FF
   * - detailed route
     - 66 min 54 s
     - 28.9 GB
     - 18,132 violations after the first pass, 1,917 after the second, 0 at
       the end
   * - timing ECO
     - 5 min 4 s
     - 2.4 GB
     - no setup swap (+32.6 ps at SS); no hold swap, with hold at -3.5 ps
       on ``ev_data[255]`` to ``u_seq.skid_data[255]`` on our extraction
   * - fill and GDS
     - 38 s
     - 1.1 GB
     -

Every hold buffer is BUFx2_ASAP7_75t_R, 5,250 in the final database.

Sign-off
--------

::

    FAIL  slack        34 of 36 items passed, 258 s
            fail hold/func/FF: -0.000845 ns (at least 0), ev_data[255] to u_seq.skid_data[255]$_DFF_P_/D; 1 of 27019 endpoints miss, by 0.000845 ns in all
            fail hold/shift/FF: -0.000845 ns (at least 0), ev_data[255] to u_seq.skid_data[255]$_DFF_P_/D; 1 of 27019 endpoints miss, by 0.000845 ns in all
    PASS  drc          3 of 3 items passed, 1448 s
    PASS  mutants      2 of 2 items passed, 1486 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dronero_ore (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``lock`` among them. The run wrote
``runs/signoff.csv``, which main now holds as the record of its design.

.. list-table:: Sign-off figures against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-09)
     - this run
   * - setup WNS at SS, TT, FF
     - +8.3, +145.3, +200.3 ps
     - +32.6, +202.9, +254.6 ps
   * - hold WNS at SS, TT, FF
     - +24.9, +15.8, +4.1 ps
     - +0.2, +1.2, -0.8 ps
   * - clock slew (sign-off), port skew
     - 42.3 ps, 18.3 ps
     - 48.8 ps, 16.4 ps
   * - cell area without macros
     - 9,639 um2
     - 9,755 um2
   * - power at TT
     - 79.47 mW (clock 7.01, leakage 1.23)
     - 79.42 mW (clock 6.41, leakage 1.28)
   * - IR drop, VDD and VSS
     - 1.50%, 1.39%
     - 1.50%, 1.39%

Our own checks
--------------

They ran on the run's build in sessions of our own beside the sign-off
command (the same scripts as ``make signoff``'s steps, with their own output
folders):

::

    size: 55548 placed instances at placement, 0 unplaced, +2.9% against 54000
    size: 62697 placed instances in final.odb, +7149 since placement
    check_vt_share: 62688 cells, LVT 21721, RVT 36557, SLVT 4410 (7.0%, limit 25%)
    scan shift: PASS, 16 chains, 1650 shift cycles
    clk_core  ss       12356     353.5     336.4     376.7      40.3      64.2  clock-pin slew over 60.0
    clk_ctrl  ss         359     428.8     425.7     432.2       6.5      35.3  ok
      clk_core  ss    64.2 sink  u_seq.queue.slot[4].stored[298]$_DFF_P_/CLK
      clk_core  ss    60.3 sink  u_seq.queue.slot[4].stored[126]$_DFF_P_/CLK
    spare clock metal: 660 spares, 1386 routed clock nets, 59684 shapes on M1 or M2, 41 over a spare
    FAIL: capacitance within 10% on 55.7% of nets, short of 90%
    global-route WNS (ps)                                            48.1
    sign-off WNS (ps)                                                32.6  (sta on the extracted SPEF)
    place margin 175 ps (this run's drift gives 145): 25734 endpoints meet it, 0 of them fail at sign-off; 1008 are under it at the stage; 0 near-critical endpoints lose more than it
    cts margin 140 ps (this run's drift gives 90): 25430 endpoints meet it, 0 of them fail at sign-off; 1312 are under it at the stage; 0 near-critical endpoints lose more than it
    groute margin 50 ps (this run's drift gives 40): 26742 endpoints meet it, 0 of them fail at sign-off; 0 are under it at the stage; 0 near-critical endpoints lose more than it

``make signoff``'s own steps on the same build passed the scan shift, the
four-state run, size, SLVT, the floorplan and pin check and the spare check
at all six stages, and failed our clock report and the spare clock-metal
count, as above (``make signoff`` therefore fails on at least four steps:
signoff, clocks, spare-clock and, from our parallel session, rc-fit). When
the session stopped, its rc-fit step was still extracting
(``scripts/rc_fit.tcl`` with RC_STEP=extract), and its stage-margin, clock
power and hold-cell steps had not started, so ``make signoff`` did not end.
The layer RC fit and stage margin figures below come from our own sessions
of the same make targets on the same build, in ``build/analysis-own``.

The stage margins hold: the margins that release 1.2's run measured cover
this run's drift at every stage. The placement repair took setup at SS from
-106.5 to +133.7 ps, mostly by Vt swaps, which is why SLVT went from 0.5% to
7.0%. Our clock report fails on two register clock pins of one dispatch-queue
gate clone at SS; global route had found 12 clock nets over its goal, all
driven by clones, which the driver sizing leaves alone.

The hold miss
-------------

::

    Startpoint: ev_data[255] (input port clocked by clk_core)
    Endpoint: u_seq.skid_data[255]$_DFF_P_
         12.8    9.9   15.9   18.5  190.0 ^ u_emit.g_lane[0].u_format.u_pass1_gate.u_cell_leaf17/GCLK (ICGx5_ASAP7_75t_L)
                        0.0  190.7 v input external delay
     1    7.3   14.2   12.7  203.4 v ev_data[255] (in)
     2    9.9    8.7   18.3  221.7 v wire4799/Y (BUFx12f_ASAP7_75t_R)
                28.3    8.0  229.6 v u_seq.skid_data[255]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     9   31.3   19.0   20.1  190.6 ^ clkbuf_2_1__f_clk_core_trunk_37_net/Y (BUFx16f_ASAP7_75t_L)
    11    8.0   13.9   27.3  217.9 ^ u_seq.skid_gate.u_cell_leaf7/GCLK (ICGx5_ASAP7_75t_L)
                             233.1   data required time
                              -3.5   slack (VIOLATED)

(the timing ECO's hold report at FF, our extraction; sign-off reads -0.8
ps). The input delay counts from the core clock's mean arrival, and the
capture flop sits behind a skid-gate clone that the clock reaches 28.6 ps
later. The data path holds the port and one port buffer, already RVT, so the
ECO's flavour swaps found no cell to slow, and the ECO inserts no cell. The
endpoint met the 15 ps margin of the port class at global route, so routing
took more than 15 ps from it, where the hold rule of doc/rc_and_margins.rst
expects up to 12. The trial layout of the same flow on release 1.3's RTL
(trial-02) met hold at +5.6 ps.

Two ways to mend it wait for the next run: a hold insertion in the timing
ECO for endpoints that the swaps cannot mend (``insert_buffer -load_pins``
with a permitted buffer, then an incremental route of the changed nets), or
a larger margin for the port class at global route. Neither was tried here.
