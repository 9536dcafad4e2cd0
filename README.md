# Dronero-ORE

Dronero-ORE is the exchange gateway's order-response encoder with session
sequencing. It takes acknowledgments, fills, rejects and cancel confirmations
for 2,048 sessions on a 256-bit event bus, gives each response its session's
next outbound sequence number, formats it as a length-prefixed binary message
of 40 to 128 bytes, and packs the messages into 512-bit TCP segment payload
beats with a ones'-complement sum for the offload block. It is one flat ASAP7
block, `dronero_ore`, at 850 MHz, with eight 256x64 record SRAMs, one 2048x39
profile SRAM and an AXI4-Lite control port.

Release 1.4 (commit 7b71502) is the latest release. It is not signed off:
its release run signoff-11 ended SIGNOFF PASS, and make signoff's own layer
RC fit and spare clock-metal steps fail, as listed in signoff/pending. It is
revision 3 with the backlog estimate mended, so that the 12-cycle latency
bound also holds just after a stall of `eg_ready` and just after
`CONTROL.EGRESS_HOLD` is cleared, laid out anew by the whole flow, with hold
repaired by buffers that the kit's don't-use list permits, setup repaired at
each stage to the margin that the last whole run measured, and a timing ECO
that mends clock-pin slew by faster flavours of the clock drivers and the
last hold misses by hold buffers. The figures below come from signoff-11
unless another run is named.

![Dronero-ORE layout, release 1.4](doc/img/layout_release_1_4.png)

The layout of release 1.4, drawn from its GDS and DEF by
`scripts/gds_png.py` (the command of `make picture`, on signoff-11's build,
commit 7b71502): the die and core outlines, each macro outlined and named, the
standard-cell rows, the pins as ticks on the die edge and the signal metal
M2 to M7 as muted density per layer. The die is 143.424 by 228.96 um: the
two bank columns either side of the sequencer channel, the tall profile
SRAM, and the packer on the east edge. Release 1.3's picture is
`doc/img/layout_release_1_3.png`, release 1.2's
`doc/img/layout_release_1_2.png`, release 1.1's `doc/img/layout_routed.png`;
the drop maps of both rails are release 1.0's, `doc/img/drop_vdd.png` and
`doc/img/drop_vss.png`.

## Releases

Each release is named by its commit on main and stays buildable from it.

| release | commit | what it contains | built by | sign-off | run |
|---|---|---|---|---|---|
| 1.4 (latest) | 7b71502 | the 1.4 candidate's design and flow, with a timing ECO that moves the drivers of clock pins over 58 ps at SS to a faster flavour and puts a permitted hold buffer ahead of each endpoint that no swap mends, routed by the ECO's route | `make gds` and `make signoff` at 7b71502, no root or fixed path | SIGNOFF PASS | signoff-11 |
| 1.4 candidate | ad4b0b7 | revision 3 with the backlog estimate mended (a message at UP one cycle later while the egress skid entry is full; held cycles counted in the admission test), laid out anew by the whole flow: hold repaired with permitted buffers only, setup repaired to 175, 140 and 50 ps at placement, tree and global route | `make gds` and `make signoff` at ad4b0b7, no root or fixed path; not a release | SIGNOFF FAIL (slack: one hold endpoint, -0.8 ps at FF) | signoff-10 |
| 1.3 | 62831ac | revision 3 (`CONTROL.EGRESS_HOLD`, `ID` revision 3) as a metal-only ECO on release 1.2's final database: 34 spare gates and 2 spare flops from 7 clusters, chosen by distance, the flops spliced into their clocks' nearest chains; one plain route round of 98 nets on M1 to M7 | `make gds` and `make signoff` at 62831ac, which rebuild release 1.2 from cf17d16 by its own flow in `build/release-1.2` (no root or fixed path) and run the ECO on it | SIGNOFF PASS | signoff-09 |
| 1.2 | cf17d16 | revision 2 laid out anew by the whole flow: own clk_core trunk with taps, tree drivers sized at the tree stage and again on global-route wires, no leaf pads, hold repaired by class, scan chains ordered by clock arrival within a leaf, 660 spare cells in 33 clusters, placement without the mirroring pass | `make gds` and `make signoff` at cf17d16, no root or fixed path | SIGNOFF PASS | signoff-08 |
| 1.1 | 0adacab | `REJECTS` at 0x118 and `ID` revision 2, as an ECO on release 1.0's final database, routed as one plain round with every wire regular; timing models with early and late arcs | `make gds` and `make signoff` at 0adacab, which rebuild release 1.0 from 3ffa559 under a private mount | SIGNOFF PASS | signoff-07 |
| 1.1 candidate | 8024678 | the same ECO with its route holding other wires as special wiring; not a release | `make signoff` at 8024678 | SIGNOFF FAIL (routing, drc) | signoff-06 |
| 1.0 | 3ffa559 | the first release | `make gds` at 3ffa559 | SIGNOFF PASS | signoff-05 |

Besides the timing ECO changes listed under Release 1.4, main after release
1.4 changes the testbench, its hand-mutant list and their documents (commits
1d0db9f, 4a9fc8e and fc47833, the last a tidy-up with every run's log
unchanged). An event that the backlog estimate alone refused must
have its first beat no earlier than 12 cycles less the estimate's excess over
the real backlog, which the Backpressure section of the interface
specification bounds by the cycles in which a message's last beat waits on
`eg_ready`. The check catches an estimate that counts beats for empty pipeline
places. Its first version demanded exactly 12 cycles, which the unchanged RTL
breaks after a stall on a last beat (runs/bench-admission.rst). The RTL and
the figures are release 1.4's.

Release 1.4 is built from its own commit by the whole flow, as release 1.2
was, and so was its candidate. The release run's database matched the
candidate's run (signoff-10) byte for byte at the floorplan, placement, tree
and detailed-route stages, with the same synthesis netlist; its
global-route database differs in storage order, as release 1.3's rebuild
found (runs/signoff-11.rst). Release 1.3 is built from release 1.2: `make gds` at 62831ac extracts
commit cf17d16 with `git archive` into `build/release-1.2/src`, builds its
layout there with its own make at eight threads, and runs the ECO on that
final database. In the release run the rebuild matched signoff-08's build
byte for byte at every stage but global route, whose database stores the
same DEF and guides in another order, and the final database and its GDS
(but for the GDS's date stamps) were the same (runs/release-1.3/
compare_start.txt). Release 1.3's ECO files stay in the tree at main, but
only its commit builds with them (Building and testing). Release 1.2 builds
at cf17d16 with no root, mount or fixed path: two clean builds at eight
threads gave the same databases byte for byte at every stage and GDS files
that differ only in their date stamps (runs/signoff-08.rst). Building
release 1.1 needs root or the capability to mount. Release 1.0 is rebuilt
under a private mount at a fixed path because its placer mirrors cells in an
order that follows memory addresses (runs/eco-03.rst). Release 1.1's ECO
stages are in commit 0adacab only.

## Release 1.4

* Commit 7b71502. In a clean clone with the locked copy beside it and an
  empty build folder, `make route THREADS=8` ran at a1d492e from 00:41 UTC
  on 2026-12-28, while the timing ECO below was being written; at 02:39 the
  clone was brought to 7b71502, which changes no input of any stage up to
  detailed routing, and `make signoff THREADS=8 SIGNOFF_ARGS=--record` ran
  there. The flow reruns a stage when its inputs' content changes, so it
  went on from the timing ECO; the sign-off command ended at 03:31
  (runs/signoff-11.rst).
* Verdict: `SIGNOFF PASS dronero_ore: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`, with `lock` judged. Setup WNS
  +32.6 ps at SS; hold WNS +9.4 ps at FF, +16.7 at TT and +24.6 at SS, in
  both modes. `make signoff`'s own steps passed the scan shift (16 chains,
  1,650 cycles), the four-state run, size, SLVT, our clock report (worst
  clock pin 57.9 ps at SS), the floorplan and pin check, the spares at
  every stage, the stage margins, the clock power and the hold-cell
  classes, and failed the two listed in signoff/pending: clock metal over
  spare cells and the layer RC fit. `make views` in the same clone built
  every hand-off view, one corner in each session, and each passed its
  check (models within 2.0 ps of flat timing at every corner; worst
  +0.5 ps at SS).
* Function: revision 3 as in release 1.3, with the backlog estimate mended
  (doc/interface.rst, Latency and throughput and Egress hold; doc/plan.rst,
  Backpressure and latency). A message at UP is placed one cycle later while
  the egress skid entry is full, since the packer takes nothing until that
  entry empties at the edge at which `eg_ready` is high again. The admission
  test counts a held cycle as a stalled one, one for the sampling flop and
  one more while the control bit is set, and a stall over the last held
  cycle adds one cycle, because the skid entry that it fills holds back the
  first take after the clear. The backlog estimate now reads the control bit
  itself as well as the sampling flop, a timed path between the related
  clocks (doc/constraints.rst). The ID register keeps 0x4F524503. The bench
  gained stall-end cases in `ready_toggle` and clearing-write cases in
  `egress_stall`, which fail on release 1.3's RTL with 13 and 14-cycle
  latencies and pass on the mended one (runs/bench-latency.rst); the
  sequencer unit bench holds the estimate to the bound under stalls and the
  hold (runs/latency-rev3.rst).
* Flow: hold repair uses only buffers that the kit's don't-use list permits
  (BUFx2_ASAP7_75t_R, 5,252 in the final database); the HB delay cells,
  which the list's `*xp*_ASAP7*` bars, are no longer freed. Setup is
  repaired at placement to 175 ps, after the tree to 140 ps and at global
  route to 50 ps, the worst losses to sign-off that release 1.2's layout
  measured (signoff-08), and the stage margin check judges the run against
  those settings. The tree stage's tap balancing takes the block's
  `core_clock`, so the flow library names no clock of this block. Each gate
  clone takes a place of its own, since the tree builder dropped one of two
  sinks at the same place.
* Timing ECO (doc/plan.rst, the ECO row of the stage margins): a clock step
  moves the driver of any clock pin over 58 ps at SS to a faster flavour of
  the same cell, and the hold step puts BUFx2_ASAP7_75t_R ahead of each
  endpoint that no flavour swap mends, placed on a free site with every
  other cell locked; the ECO's route draws the changed nets with every other
  wire kept, and a check step fails if such an endpoint still misses hold on
  extracted wires (seen to fail on the database without the buffers,
  runs/eco-hold-01.rst). In this run the two dispatch-queue gate clones
  `u_seq.queue.slot[4].gate.u_cell_leaf20` and `slot[0]`'s moved from
  ICGx5_ASAP7_75t_L to ICGx5_ASAP7_75t_SL, and two hold buffers went ahead
  of `u_seq.skid_data[255]` (hold -3.5 to +11.8 ps at FF on our extraction)
  and `u_ctrl.last_ring[10]` (+1.8 to +13.7 ps); the route took 9 nets,
  changed no other wire and ended with no marker in 13.5 minutes.
* Main after 7b71502 changes the timing ECO three times. The hold step lists
  the nets to reroute by their database names, which escape brackets, where
  it wrote their timing names, which would have stopped the ECO's route on a
  net such as `u_emit.sp_data[230]` (commit 37d50da, runs/eco-hold-01.rst);
  release 1.4's two buffers touch no such net, so the step lists the same
  nets on its database. Commits f5b8274 and f6e8b88 change no behaviour: the
  clock step uses the ECO's one flavour procedure, the check step copies its
  input on, and the hold step names the nets by one procedure and leaves the
  lookup of each listed net to the ECO's route. Rerun on the trial build,
  the clock step wrote the same database byte for byte, the check step gave
  the same figures, and the hold step wrote the same database and lists at
  the 3 and 12 ps margins. Main's flow was not run through again.
* The candidate (ad4b0b7, signoff-10) is the same design and flow without
  the ECO's clock step and hold buffers. It missed hold by 0.8 ps at FF on
  `ev_data[255]` to `u_seq.skid_data[255]`, a port and one RVT port buffer
  with no cell that a swap could slow, and our clock report found 2 register
  clock pins over 60 ps at SS behind the slot 4 gate clone.
* Detailed routing took 66 minutes (peak 28.6 GB), against 31 for release
  1.2; the extra hold buffers at the SRAM pins are the likely cause, not
  mapped (runs/trial-02.rst). The ECO's route peaked at 18.8 GB.

| figure | target | release 1.3 (signoff-09, 62831ac) | 1.4 candidate (signoff-10, ad4b0b7) | release 1.4 (signoff-11, 7b71502) |
|---|---|---|---|---|
| latency just after a stall and after the hold is cleared | 12 cycles | 13 and 14 cycles in the new cases (bench-latency) | 12 at most in every case; bench 16 of 16 | the same RTL; bench 16 of 16 |
| hold cells | permitted by the kit's don't-use list | 3,069 HB4xp67_ASAP7_75t_R, 99% of its hold cells (barred) | 5,250 BUFx2_ASAP7_75t_R | 5,252 BUFx2_ASAP7_75t_R |
| setup and hold WNS, every corner and mode | 0 ps | +8.3 / +4.1 ps | +32.6 / -0.8 ps (one endpoint at FF) | +32.6 / +9.4 ps |
| stage margins | repaired to and checked against margins fixed before the run | 0, 15 ps repaired; check against the run's own margins | 175, 140 and 50 ps repaired; this run's drift gives 145, 90 and 40 ps | the same database to detailed route: 175, 140 and 50 ps; drift 145, 90 and 40 ps; no endpoint that met a margin fails |
| our clock report at SS | 60 ps at every clock pin; clk_core 350 and clk_ctrl 420 within 15 ps | 57.0 ps; 345.2, 429.0 | 64.2 ps on 2 pins; 353.5, 428.8; skew 40.3, 31.3, 28.1 | 57.9 ps, 0 pins over; 353.5, 428.8; skew 40.3, 31.3, 28.1 |
| SLVT share | 25% | 0.5% | 7.0% | 7.0% |
| `power_mw` at TT | at most 87 mW | 79.47 | 79.42 (clock 6.41, leakage 1.28) | 79.42 (clock 6.41, leakage 1.28) |
| cell area without macros | given | 9,639 um2 | 9,755 um2 | 9,755 um2 |
| drop, DRC, LVS, routing | 3% per rail, clean | VDD 1.50%, VSS 1.39%; clean | VDD 1.50%, VSS 1.39%; clean | VDD 1.50%, VSS 1.39%; clean |

Open at release: clock metal over spares (41 shapes over 44 spares, as the candidate; the cut and ring
settings of runs/spares-02.rst stay off, since this change takes in nothing
but its own items) and the layer RC fit (55.7% against 90%; global-route WNS within 15.5 ps of sign-off), both in
signoff/pending; the trunk routes on M4 and M5 rather than M6 and M7.

## Release 1.3

* Commit 62831ac. `make signoff THREADS=8 SIGNOFF_ARGS=--record` ran once in
  a clean clone of it, with the locked copy beside it and an empty build
  folder, on 2026-12-27 from 08:49 to 11:00 UTC (runs/signoff-09.rst).
* Verdict: `SIGNOFF PASS dronero_ore: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record`, with `frozen`, `equiv` and `lock`
  passed. `make signoff` itself ended with 21 of its 23 steps passed: the
  count of clock metal over spare cells and the layer RC fit failed, as in
  release 1.2, and both are listed in signoff/pending.
* `make views` in the same clone built every hand-off view from the ECO's
  database into `build/eco/views`, and each passed its check (models within
  2.0 ps of flat timing at every corner; worst +0.7 ps at SS).
* Function: revision 3 (doc/interface.rst, Egress hold). `CONTROL[0]` is a
  `clk_ctrl` flop beside the control registers, cleared by `rst_ctrl_n`; a
  `clk_core` flop beside the packer samples it, and that flop alone holds
  back the packer's take; the hold keeps the backlog estimate from counting
  down, as a stall does. Reads and writes of 0x008 answer OKAY. The bench
  gained the hold's cases and a hold monitor in every run; 14 hand mutants
  of the new logic are all caught (runs/bench-rev3.rst).
* Layout: release 1.2's final database, rebuilt from cf17d16, with the
  patch of `flow/dronero_ore/rev3_patch.tcl` mapped onto the nearest free
  spare of each gate's function (`flow/lib/eco_spares.tcl`), listed by
  cluster in `flow/dronero_ore/eco_spares.csv`: clusters 00 (11 used), 01
  (11), 06 (8), 09 (1), 12 (1), 18 (1) and 30 (3). Spares under clock metal
  on M1 or M2 were left out, so none of the 57 of the pending row is used.
  The control flop is `spare_01_sdfh_0` on leaf `clknet_leaf_6_clk_ctrl`,
  spliced into chain 15 (now 359 flops); the core flop is `spare_30_sdfh_0`
  on leaf `clknet_leaf_13_clk_core_trunk_68_net`, spliced into chain 11.
  The hold enters the packer's take and the backlog's tail on gate inputs
  with slack, each through one AO22; the control flop reaches the core flop
  through an INVx4 and two BUFx4 spares. The route is release 1.1's plain
  round: the changed nets lose their wires, one detailed route runs over the
  die, every wire stays regular, and no clock wire changed but on the two
  leaf nets that gained a sink (runs/eco-05.rst).
* Sign-off's `[frozen]` keeps ports, placement, base layers, pins, pin
  order, outline, M8, V7, M9 and V8, and the clock tree but for the two used
  spare flops, which are listed with their reason.

| figure | target | release 1.2 (signoff-08, cf17d16) | release 1.3 (signoff-09, 62831ac) |
|---|---|---|---|
| sign-off's `frozen` | passes with the keep list; cells added, removed, resized and moved all 0 | not judged (a new layout) | passes; 0, 0, 0 and 0; 98 nets rerouted |
| `equiv`, `rtl` | pass against revision 3 | pass against revision 2 | pass against revision 3 (12,687 registers, 619 outputs) |
| spares | used count by cluster; unused ones unchanged at every ECO stage | 660, none used | 36 used in 7 clusters (00: 11, 01: 11, 06: 8, 09: 1, 12: 1, 18: 1, 30: 3); 558 unused and 66 tie cells unchanged at the patch, route and final stages |
| setup and hold WNS, every corner and mode | 0 ps | +8.3 / +4.1 ps | +8.3 / +4.1 ps |
| our clock report at SS | 60 ps at every tree pin; clk_core 350 and clk_ctrl 420 within 15 ps; skew 80 ps at every corner | 56.7 ps; 344.9, 428.0; skew 44.7, 34.0, 33.7 | 57.0 ps, 0 pins over; 345.2, 429.0; skew 44.9, 34.0, 33.7 |
| drop, SLVT, DRC, LVS, routing | 3% per rail, 25%, clean | VDD 1.50%, VSS 1.39%; 0.5%; clean | VDD 1.50%, VSS 1.39%; 0.5%; clean |
| bench figures and latency, bit clear | as release 1.2, and the new cases | 16 of 16, 8 cycles | 16 of 16, 8 cycles; the revision 3 cases pass |
| scan | every chain shifts, the two used flops on their chains | 16 chains | 16 chains; chain 15 (clk_ctrl) 359 flops and chain 11 (clk_core) 824, each with its used flop |
| `power_mw` at TT | given | 79.46 | 79.47 |

Open at release: clock metal over spares (63 shapes over 57 spares of
release 1.2's placement, none of them used; runs/spares-02.rst has the
settings that would cut them in a new layout) and the layer RC fit
(55.3% against 90%), both from release 1.2's layout; the trunk
routes on M4 and M5 rather than M6 and M7.

## Release 1.2

* Commit cf17d16. `make signoff THREADS=8 SIGNOFF_ARGS=--record` ran once in
  a clean clone of it, with the locked copy beside it and an empty build
  folder, on 2026-12-27 from 01:55 to 03:51 UTC (runs/signoff-08.rst).
* Verdict: `SIGNOFF PASS dronero_ore: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`, `lock` passed. `make signoff`
  itself ended with 17 of its 19 steps passed: the count of clock metal over
  spare cells and the layer RC fit failed, and both are listed in
  signoff/pending.
* `make views` in the same clone built every hand-off view from the release
  database, and each passed its check (models within 2.0 ps of flat timing
  at every corner).
* Content: the revision 2 function of release 1.1, laid out anew from its
  RTL. The core clock has a trunk of its own from the south-west clock pin
  to 28 gate taps and 4 register taps, with the tree builder below the taps
  only (runs/cts-04.rst, cts-05.rst); tree drivers are sized to a slew goal
  on the placement estimate and again on global-route wires
  (runs/groute-01.rst); there are no leaf pads. Hold is repaired by class:
  core-to-control reads to 30 ps first, then every endpoint to 15 ps, then
  scan-in pins fed from their own clock leaf to 8 ps. Scan chains run within
  a clock leaf from the latest arrival to the earliest. 660 spare cells in 33
  clusters are fixed before global placement (runs/spares-01.rst).
  Placement leaves out the mirroring pass, so the build repeats
  (runs/place-03.rst). The timing ECO's leakage step is in the flow but off
  (runs/eco-04.rst: 0.6% of leakage for 34 minutes).
* Release 1.1's baselines are in runs/power-01.rst and runs/hold-01.rst; two
  trial layouts before the release run are in runs/trial-01.rst.

| figure | target | release 1.1 (signoff-07, 0adacab) | release 1.2 (signoff-08, cf17d16) |
|---|---|---|---|
| `power_mw` at TT | at most 87 mW | 92.48 | 79.46 |
| `clock_power_mw` at TT | at least 30% below 1.1's | 19.35 | 7.00 (-63.8%) |
| slew at every clock pin of the tree at SS (our report) | 60 ps | 181.5 (147 tree pins over) | 0 pins over; worst clock pin 56.7 (a register) |
| clk_core mean insertion at SS, skew | 350 within 15 ps, skew 80 ps at every corner | 372.2, 68.2 | 344.9; skew 44.7 (SS), 34.0 (TT), 33.7 (FF) |
| clk_ctrl mean insertion at SS | 420 within 15 ps | 414.6 | 428.0 |
| hold-fix cell area | at least 30% below 1.1's | 808.7 um2 (7,927 cells) | 315.2 um2 (3,092 cells, -61.0%): SI 95.5, functional 138.8, port 59.8, crossing 21.1 |
| spare cells | about 1%, about 30 clusters | none | 660 (1.19% of placed instances at placement) in 33 clusters, in place at all six stages |
| clock metal on M1 or M2 over a spare | none | no spares | 63 shapes over 57 spares (open) |
| setup and hold WNS, every corner and mode | 0 ps | +5.3 / +2.6 ps | +8.3 / +4.1 ps |
| IR drop, SLVT, DRC, LVS, routing | 3% per rail, 25%, clean | 1.51%, 1.2%, clean | VDD 1.50%, VSS 1.39%; 0.5%; clean |
| bench figures and latency | unchanged | 16 of 16, 8 cycles | 16 of 16, 8 cycles |

Clock power by class at TT (mW, release 1.1 then 1.2): trunk and upper
levels 1.19 and 2.22, leaf drivers 0.45 and 0.47, leaf pads 13.36 and 0,
gate clones 1.97 and 2.11, sink pins 1.13 and 1.13, wire 1.26 and 1.07.
`clk_ctrl` now arrives 83.1 ps after `clk_core` at SS (42.4 in release 1.1):
core-to-control reads keep +10.1 ps of hold at FF with 207 crossing hold
cells, and control-to-core setup keeps +240.0 ps at SS.

Open at release: clock metal over spares (every hit is a leaf net running M2
along a cluster's row; after the release run, routed trials brought it to
13 shapes over 6 spares with M2's global-route capacity cut over each
cluster, and to 3 over 1 with a placement keep-out ring as well, at 4.1%
more placement wire length, runs/spares-02.rst; both are settings left off,
since no release run has taken them);
the layer RC fit (55.3% against 90%); the trunk routes on M4 and M5 rather
than M6 and M7 (global route puts it there when asked, runs/groute-01.rst,
but the insertion drift and detailed routing with it are not measured).

## Release 1.1

* Content: the `REJECTS` counter at 0x118 (reject events of open
  sessions) and `ID` 0x4F524502, as revision 2 of the interface
  specification's Control registers section says; timing models
  with early and late arcs; a floorplan picture.
* Built by `make gds` at 0adacab: release 1.0 from its commit 3ffa559 by its
  own flow in `build/release-1.0`, then the ECO on its final database in
  `build/eco` (flow/eco.mk of that commit). Release 1.0's layout is rebuilt
  exactly: its sessions run with one thread, address randomisation off, a
  fixed environment and a fixed path (a private mount), because its placer's
  mirroring pass breaks ties in the order of net addresses, which changed from
  run to run with eight threads (runs/eco-03.rst). The patch (eco/rejects.sv)
  is synthesised by the block's synthesis script and added as new cells on
  sites taken from fillers beside the counters, every start cell locked and no
  new cell under clock metal on M1 or M2. Its ports tap pins of the start
  database, and a new gate goes ahead of each changed read-data and response D
  pin, so no start cell is removed. The new flops get their own leaf driver
  and join the three nearest clk_core chains.
* Route of the ECO (flow/lib/eco_route.py): the plain round with every wire
  regular. The new and changed nets, and the signal nets with M1 or M2 metal
  over a new cell, lose their wires; global route draws their guides; one
  detailed route runs over the whole die. Clock wires keep their wires and
  the step checks each one as stored; the trunk's double-spacing rule is
  lifted for the detailed route alone, since the start's trunk stands at the
  technology's spacing to supply straps in four places, which sign-off
  accepts. The earlier candidate held every other wire as special wiring,
  and the router does not hold its wires to corner-spacing and end-of-line
  rules against such wiring; holding only the clock nets left 100 routing
  markers in a rehearsal. Threshold-voltage repair, fill and GDS follow as
  in the full flow.
* Run: `make signoff THREADS=8 SIGNOFF_ARGS=--record` once in a clean clone
  of 0adacab with an empty build folder, 12:29 to 14:37 UTC on 2026-12-26
  (runs/signoff-07.rst). The recipe was chosen in rehearsals on the same
  rebuilt start (runs/eco-03.rst).
* Verdict: `SIGNOFF PASS dronero_ore: 28 passed; not applicable: lock,
  antenna, rebuilt, levels, faults, record`; `frozen` and `equiv` judged and
  passed. `runs/signoff.csv` holds this run's figures. `make signoff` itself
  ended with 7 of its 8 own steps passed beside the sign-off run, and 2 of 3
  on the base: our clock report (slew inside the tree) and the RC fit
  failed, as in release 1.0.
* Release 1.0 rebuilt: every database of its flow is byte for byte the one
  of the rehearsal's rebuild (and of signoff-06's); release 1.0's sign-off
  of it against the recorded figures passed (record 24 of 24). It is not
  release 1.0's own database, whose placement mirrored two cells otherwise.
* The ECO: 234 cells added (233 patch cells with 33 flops, and one leaf
  driver; no pad and no delay cell was needed), 299 fillers removed under
  them (listed in the patch step's report), 13 start cells swapped to a
  faster flavour in place, none moved or removed; 555 nets routed (289 new
  and changed, 266 with metal over a new cell), no other wire changed, no
  clock wire changed. Frozen: cells_added 234, cells_removed 0,
  cells_resized 13, cells_moved 0, nets_rerouted 552 (sign-off's count).
* Worst slacks before the ECO (the rebuilt release 1.0) and after: setup at
  SS +5.1 and +5.3 ps, hold at FF +3.8 and +2.6 ps; the worst FF hold
  endpoint after the ECO is the port path `ev_data[255]` to
  `u_seq.in_data[255]`, which the patch does not touch (+3.8 ps before).
  Routing and DRC: 0 markers. The slack through each of the 555 rerouted
  nets before and after, at SS and FF, is in runs/release-1.1/; the worst
  after the ECO is +45.8 ps (setup, SS) and +5.0 ps (hold, FF).
* `make views` in the same clone built every view from the release 1.1
  database; each passed, with the late and early timing models within +0.6
  ps (SS), +0.4 ps (TT) and +0.3 ps (FF) of flat timing, 24 figures a corner.
* Open, in `signoff/pending`:
  * the slew inside the clock tree: 181.5 ps at SS on the builder's upper
    levels against our 60 ps at every pin (release 1.0: 188.3 ps); sign-off's
    bar on the sink pins passes at 49.2 ps at TT.
  * the layer RC fit, from the release 1.0 rebuild: 57.4% of nets within 10%
    against 90%.
* The plan's route attempts: the plain round with the clock nets held as
  special wiring left 100 routing and 37 drc markers in a rehearsal, 97 of
  the routing markers against held clock wires; attempts 2 and 3 of the plan
  hold the clocks the same way and were not run, since the round with every
  wire regular passed first (runs/eco-03.rst).
* After the release commit: 95e674f removed the whole-layout flow's
  delay-cell ECO (`make eco-reroute`), which never routed clean, and the ECO
  settings only it read; flow/dronero_ore/eco.tcl is an input of the ECO
  stages' hashes, so a build at a later commit ran them again. The ECO stages
  have since left main, and release 1.1 is built only at 0adacab. The
  documents and run records landed after that, and dc133f5 tidied the route
  step, the clock report and the changed-paths script with behaviour
  unchanged (each rerun on the release's databases gave the same result).
  CI on a fresh clone with an empty HOME passed in 521 s at 2bb894a, 624 s
  at d6b2084 and 572 s at a58f35e.
* Baselines for the next layout, measured on the release run's sign-off
  folder and final database by `make baseline` (run record "Release 1.1
  baselines"): clock power 19.35 mW at TT, of which the leaf pads take
  69.0%, and the classes that a new tree can change (trunk and upper
  levels, leaf pads, leaf drivers and wire) 84.0%; 7,927 hold-fix cells
  with 808.7 um2 and 0.62 mW, 71% of them on scan-in paths.
* Placement for the next release (71b0276) leaves out the mirroring pass,
  which flipped different cells from run to run. Placement and the clock
  tree then repeat byte for byte at eight threads from two checkouts in the
  shell's own environment, with no pin. Global route stores the same result
  with its access points in another order, so it is not yet byte for byte.
  The pass saved 0.6% of placement HPWL, which the tree stage's legalization
  undid (run record place-03). Release 1.0's rebuild keeps its pin.
* Known limits that no check fails: the GDS view is copied, not compared;
  there is no shift-mode Liberty; the kit's full deck flags M8.S.8,
  V5.M6.AUX.2 and V7.M8.AUX.2 in the grid, which sign-off does not judge
  (DR-8h). The producer must set the long-message hint
  (doc/integration.rst). The exact rebuild needs `unshare -m` (root or the
  capability to mount) and `setarch`; without them `make base-gds` at
  0adacab fails. The route's thread count (8) and the base's are fixed in
  that commit's flow/eco.mk.

## Release 1.0

* Commit 3ffa559. `make signoff THREADS=8 SIGNOFF_ARGS=--record` ran once in
  a clean clone of it with an empty build folder on 2026-12-26, 00:13 to
  01:52 UTC (runs/signoff-05.rst).
* Verdict: `SIGNOFF PASS dronero_ore: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`. `runs/release-1.0/signoff.csv`
  holds the figures that run recorded. `make signoff` itself ended with 8 of
  its 10 steps passed: our clock report and the RC fit failed.
* `make views` in the same clone built every hand-off view from the release
  database, and each passed its check.
* Open at release: the slew inside the clock tree (188.3 ps at SS against our
  60 ps at every pin, runs/cts-03.rst), the layer RC fit (57.1% against 90%,
  runs/rcfit-02.rst) and the delay-cell ECO with a reroute (4 router
  violations, runs/eco-01.rst).
* An earlier candidate, signoff-04 (commit ace0cc3), also ended SIGNOFF PASS
  but missed the skew target at SS (86.6 ps).
* Release 1.0 is built by `make gds` at 3ffa559, in `build/pnr`. Release
  1.1's `make gds` at 0adacab builds it again from its own commit (`git
  archive 3ffa559`, so a clone with its history is needed), in
  `build/release-1.0`. Since 5af870e that rebuild is exact (one thread,
  address randomisation off, a fixed environment and path); it mirrors two
  cells otherwise than the release run of 3ffa559 did, so it is a rebuild
  of release 1.0's flow, not its database (runs/eco-03.rst).

## Targets and measured results

Figures are from release 1.4's run (runs/signoff-11.rst, commit 7b71502)
unless another run is named. Figures marked "ours" come from
our own scripts on that run's build (our extraction where sign-off's SPEF is
not read). SRAM figures rest on the typical-only macro models.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 1.176 ns at SS 0.63 V 100 C, 5% OCV | setup WNS +32.6 (SS), +203.1 (TT), +254.7 (FF) ps; hold +24.6, +16.7, +9.4 ps; shift mode met for setup and hold (hold +9.4 ps at FF) | signoff-11, 7b71502 |
| control clock | 2.352 ns | met in the same run | signoff-11, 7b71502 |
| setup and hold uncertainty | 35 ps, 10 ps | in the SDC; sign-off's sdc check passes | signoff-11, 7b71502 |
| port budgets | 590 ps events, 470 ps egress, 1,290 ps AXI4-Lite | in the SDC through `at_mean_arrival`; port skew 16.4 ps against 58.8 | signoff-11, 7b71502 |
| insertion delay | 350 ps core, 420 ps control, at SS, within 15 ps | clk_core mean 353.5 ps and clk_ctrl 428.8 ps at SS (ours, extracted wires) | signoff-11, 7b71502 |
| skew | 80 ps at every corner | core 40.3 (SS), 31.3 (TT), 28.1 (FF); control 6.5, 6.3, 6.5 (ours) | signoff-11, 7b71502 |
| clock-pin slew | sign-off: 60 ps at TT on sinks; ours: 60 ps at every clock pin at SS | sign-off 45.5 ps (passes); ours 57.9 ps at SS, no pin over 60 at any corner, after the timing ECO moved two gate clones to SLVT | signoff-11, 7b71502 |
| starting utilization | 53% | 52.3% on the frozen outline (release 1.0) | signoff-05, 3ffa559 |
| outline | fixed at RTL freeze: 32,500 to 33,000 um2, aspect 1.55 to 1.65 | 143.424 x 228.96 um, 32,838 um2, aspect 1.596 | signoff-11, 7b71502 |
| static IR drop | 3% per rail | VDD 1.50% (10.5 mV), VSS 1.39% (9.8 mV) | signoff-11, 7b71502 |
| DRC, LVS, routing | no violation | LVS passes; routing 0 markers, DRC 0 judged markers | signoff-11, 7b71502 |
| equivalence | the final netlist against the synthesis and RTL | `equiv` and `rtl` pass | signoff-11, 7b71502 |
| event to first beat | at most 12 cycles without backpressure, also just after a stall and after the hold is cleared | 8 cycles in the workload; the stall-end and clearing-write cases meet 12 | signoff-11, 7b71502 |
| event rate | 1,000 per 1,000 cycles with two lanes | 1,000 | signoff-11, 7b71502 |
| egress beat rate | 1,000 per 1,000 cycles | 1,000 | signoff-11, 7b71502 |
| size | about 54,000 placed instances at placement | 55,548 at placement (+2.9%), of which 660 spares; 62,699 in the final database (ours) | signoff-11, 7b71502 |
| SLVT share | at most 25% of instances | 7.0% (4,412 of 62,690), most from the placement stage's setup repair (ours) | signoff-11, 7b71502 |
| hold cells | only cells that the kit's don't-use list permits | 5,252 BUFx2_ASAP7_75t_R, 2 of them from the timing ECO, no HB delay cell (ours) | signoff-11, 7b71502 |
| power | at most 87 mW at TT on sign-off's workload | 79.42 mW, of which clock 6.41, leakage 1.28 | signoff-11, 7b71502 |
| spare cells | about 1% in about 30 clusters, no clock metal on M1 or M2 over one | 660 in 33 clusters, in place at every stage; 41 clock shapes over 44 spares (over, pending `spare_clock_metal`) | signoff-11, 7b71502 |
| scan | every chain shifts | 16 chains in 1,650 shift cycles (ours) | signoff-11, 7b71502 |
| layer RC fit | 90% of nets over 20 um within 10%; global-route WNS within 25 ps of sign-off | 55.7% (over, pending `rc_fit`); +48.1 ps against +32.6 ps on our session (met) (ours) | signoff-11, 7b71502 |
| stage margins | each stage repairs to a margin from the measured drift, fixed before the run; no endpoint that met its placement margin fails at sign-off | the flow's 175, 140 and 50 ps (placement, tree, global route, from signoff-08) cover this run's drift, which gives 145, 90 and 40 ps; no endpoint that met a margin fails; the repairs left 1,008, 1,312 and 0 endpoints under their margins (ours, our extraction at sign-off) | signoff-11, 7b71502 |
| repeatable build | two clean builds the same | the release run and the candidate's run (signoff-10) the same byte for byte at the synthesis netlist and the floorplan, placement, tree and detailed-route databases; global route the same but for storage order | signoff-11, 7b71502 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed; `lock` judged | signoff-11, 7b71502 |

## RTL freeze

The RTL was frozen at commit ceb7d22. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message, and CI runs coverage with the bench and mutants. The changes since
are revision 2 (commit 85c423f), the release 1.1 change, revision 3
(commit ad867fc), the release 1.3 change, each a new revision of the
interface specification, and the mend of the backlog estimate (commits
0025fe9 and b7191bc), the release 1.4 change, whose reason is the two
testbench cases that failed before it.

## Documents

| document | what it holds |
|---|---|
| doc/interface.rst | ports, event and message layouts, segments, registers, resets: what is seen at the pins |
| doc/plan.rst | the implementation plan: pipeline, memories, backpressure, floorplan and spare cells, clocks, power, budgets |
| doc/design_review.rst | review findings with their fixes and tests |
| doc/constraints.rst | port budgets and the reason for every timing exception |
| doc/models.rst | the reference and Murphi models, what they cover and find |
| doc/integration.rst | for the chip: clocks, resets, producer and software obligations, budgets, the bump plan, scan, the hand-off views, and how a new block uses the flow library |
| doc/rc_and_margins.rst | the layer RC fit, the setup and hold stage margins and the hold-cell cost, how they are measured |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout, OpenROAD-flow-scripts'
ASAP7 platform (used where it lies, as the kit), Python 3 with pytest, and
`rumur` for the Murphi models, and Python 3 with the `klayout` module and
NumPy for the layout picture. Building release 1.1 at its commit unpacks
release 1.0 with `git archive`, so it needs a clone with the history of main,
and it builds release 1.0's layout under `unshare -m` and `setarch -R`
(util-linux), which need root or the capability to mount. Release 1.2's build
needs neither, and release 1.3's unpacks release 1.2 with `git archive` in
the same way, so it needs a clone with main's history but no root. Release
1.4 builds from its own commit alone. Sign-off is the
installed `signoff` command; only its verdict SIGNOFF PASS counts as signed
off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks, the Python
tests (the models, the stage margin check and the GDS comparison) and
the four-state run beside the flow through global placement with its own
checks, `signoff run --early` on the placed database, the floorplan and scan
check, and the spare check. On a fresh clone of commit fc47833,
`.ci/run` with an empty HOME folder ended with both step groups passed (8
steps) in 596 s; at 4a9fc8e it took 609 s, at 1d0db9f 680 s, at 2d5595e
919 s and at d2d16ee 872 s, on an otherwise idle machine. The commits after
fc47833 change documents only.
Other targets:

| target | what it does |
|---|---|
| `make synth` | technology set-up and synthesis |
| `make place` | floorplan, grid, placement with the spare cells fixed, and placed timing |
| `make spares-plan` | the spare cell list `flow/dronero_ore/spares.csv` from the grid database (committed; rerun when the grid changes) |
| `make check-spares` | the spares of a database (`SPARES_STAGE=place` by default, or `SPARES_DB=file`) against the committed list and, when `ECO_SPARES` names one, the ECO's list of used spares: every spare at its place, master and orientation, an unused spare on its tie nets with its outputs open, a used spare on the nets that the list gives; with a list it counts used and unused spares by cluster |
| `make check-floorplan` | the floorplan and scan targets on `build/pnr/place.odb` (`PNR_CHECK_STAGE=final` for another stage, or `FLOORPLAN_DB=file` with its build's `regions.tcl` beside it): outline, keep-outs, macros, pins, every flop a scan flop on `scan_en` and on a chain of its own clock, unused spare flops on none; a used spare flop of `ECO_SPARES` is held as an ordinary scan flop |
| `make scan-shift` | the shift simulation of every chain of `SCAN_SHIFT_DB` (by default `build/pnr/place.odb`), which must also find every used spare flop of `ECO_SPARES` on a chain and every other spare flop on none |
| `make check-spare-clock` | clock-net metal on M1 and M2 over spares, on a routed database given as `SPARES_DB`; with `ECO_SPARES`, a used spare's own nets do not count over it |
| `make check-grid` | the grid's own check: no VDD shape on a VSS shape, a stack on every piece of rail, stack counts and the M3 to M7 track share |
| `make bench` | the testbench under the sign-off command |
| `make bench-lanes1` | the testbench built on a copy of the RTL with `LANES` = 1 and run on every bench run but same_session, whose check of one session accepted exactly five cycles apart needs two lanes (outside CI) |
| `make hold-mutants` | hand mutants of the egress hold and of the backlog estimate (`scripts/hold_mutants.tsv`), each built with the testbench and run on every bench run; fails unless every one is caught (outside CI) |
| `make model` | the two Murphi models and the funnel's formal proofs (outside CI) |
| `make gds` | the whole layout of the current netlist in `build/pnr`: floorplan, grid, placement with the spare cells fixed and setup repaired to the placement margin, clock tree, global route, detailed route, timing ECO, fill, final database and GDS (`build/pnr/final.gds`) |
| `make xcheck` | the four-state run: no control output is unknown after a reset |
| `make check-size` | placed instances of `build/pnr/place.odb` against the size target, and the cells of `build/pnr/final.odb` by class |
| `make final-clocks` | our clock report (insertion, skew and slew at every clock pin) on `build/pnr/final.odb` |
| `make rc-fit`, `make stage-margins` | the layer RC fit, and the stage margins that the flow's settings give (`place_setup_margin`, `setup_margin`, `groute_setup_margin`) judged on the run's stage databases and its final one (`STAGE_MARGINS=place=PS,cts=PS,groute=PS` for others) |
| `make views` | the hand-off views from `build/pnr/final.odb` in `build/pnr/views`, each read back and checked, with late and early timing models, one session a corner |
| `make picture` | the floorplan picture from `build/pnr/final.gds` and `final.def` |
| `make compare-builds COMPARE_B=folder` | two build folders (`COMPARE_A`, by default `build`) compared stage by stage: netlist, every database and the GDS byte for byte, differing databases by their DEF and guides, the GDS apart from its date stamps |
| `make rc-fit-update` | carries the candidate layer RC of the last fit into the block's set-up (reruns the flow) |
| `make baseline` | on a sign-off folder (`BASELINE_SIGNOFF`, by default `build/signoff/dronero_ore`) and the database that it judged (`BASELINE_DB`, by default `build/pnr/final.odb`): clock power by class (`make clock-power`), the hold-fix cells by the endpoint that they serve (`make hold-classes`) and our clock report at SS on sign-off's SPEF (`make baseline-clocks`), in `build/baseline` |
| `make baseline-cases` | the clock power and hold-cell scripts on bad copies of that sign-off folder, each of which must fail |
| `make signoff` | `make gds` from a clean checkout, the whole sign-off run on `build/pnr/final.{odb,gds}`, and our own checks: scan shift, four-state run, size, SLVT share, our clock report, floorplan and pins, the spares of every stage database (place, cts, groute, route, eco, final), clock metal over spares on the final database, the layer RC fit against the run's own `report.json`, and the stage margins against the flow's settings; then clock power by class and hold-fix cells by class from the run's sign-off folder, as reports. Every step runs, and the target fails unless the verdict is SIGNOFF PASS and every step passes. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

Release 1.3's ECO and its start (`make start`, `make compare-start`,
`make eco-spares`, `make eco-patch`, `make eco-route`, `make eco-gds`,
`make picture-eco`, `make check-eco-spares`) run at commit 62831ac. Their
files stay in the tree outside the build and CI: `flow/eco.mk`,
`flow/release.mk`, `flow/eco_picture.mk`, `flow/lib/eco_spares.tcl`,
`flow/lib/eco_route.py`, `flow/lib/eco_final.tcl`,
`flow/dronero_ore/rev3_patch.tcl`, `flow/dronero_ore/eco_spares.csv`,
`flow/dronero_ore/eco_route.tcl`, `scripts/check_eco_spares.py`,
`scripts/eco_logic.py` and `tests/eco`.

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.
