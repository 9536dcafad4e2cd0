Latency estimate after stalls and after the egress hold (revision 3)
====================================================================

Two legal cases broke the 12-cycle bound at 1dbde87. After a stall with a
beat on the port and one in the skid entry, a message that reached UP while
the entry was full was taken one edge after the stall ended, because the
packer takes nothing while the entry is full. The tail's floor at UP had it a
cycle earlier, and the estimate stayed a cycle short for as long as the egress
stayed busy. After a clearing write to ``CONTROL``, ``hold_core`` is still
high in the cycles that end at edges 0 and 1, and the tail did not count them
down, but the decision on ``ev_ready`` in the cycle ending at edge 0 counted
both as cycles in which the backlog drains. A stall over edge 1 of the clear
cost one more cycle, since the skid entry it fills keeps back the first take
after the clear, while the messages kept back by the hold had been given their
floor with the entry empty.

The fix is in ``ore_backlog`` (commits 0025fe9 and b7191bc). The floor at UP
is ``START_UP`` rather than ``START_UP - 1`` while the skid entry is full,
from the registered ``space`` flag that ``ore_emit`` now brings out. The run
candidate of the admission test allows one cycle for ``hold_core`` and one
more while the ``CONTROL`` bit is set, which the backlog reads from
``u_ctrl`` as a timed crossing of one core period. The stop candidate allows
one cycle, and one more while either is set. A stall in the last held cycle
adds one cycle to the tail. Three cycles added to the tail in the last held
cycle, with no term in that cycle's decision, were also tried and still
failed. We found no lag of the same kind for the events before
UP or in the one-lane count. 3840c08 adds an egress model phase to the
sequencer unit bench, and 34d3738 brings the interface specification and the
plan to the estimate as built.

Runs
----

Everything ran at four threads at most, with Verilator 5.046, Icarus
Verilog 13.0, Yosys 0.69 with ``read_slang``, OpenSTA 3.1.0 and signoff 1.6d. The
whole-block random bench is our own and was kept in the build folder, not
committed. It drives ``dronero_ore`` through its ports with 64 sessions of
every dialect (half with an MSS of 128 to 143), correct hints, random
``eg_ready`` stalls and, in four of its seven settings, random holds written
through AXI4-Lite, some with ``eg_ready`` low over the set or the clear. It
holds every first beat with ``eg_ready`` high from its acceptance to the
bound, as the bench's hold rule does, and checks in every cycle that each
message past UP has left by the cycle that the tail gave for it, when no
later cycle is stalled or held. Each cell below is 24 seeds of 150,000
cycles for each setting.

.. list-table:: Random bench, late first beats and late tail values
   :header-rows: 1

   * - RTL
     - lanes
     - stalls only (3 settings)
     - with holds (4 settings)
   * - 1dbde87
     - 2
     - 3,472 late first beats (worst 13), 270,959 late tails
     - 3,623 late first beats (worst 15), 145,469 late tails
   * - 1dbde87
     - 1
     - 12 (worst 13), 89
     - 265 (worst 14), 2,282
   * - 0025fe9, floor only
     - 2
     - 0, 0
     - 670 (worst 14), 7,079
   * - 0025fe9, floor only
     - 1
     - 0, 0
     - 40 (worst 14), 197
   * - b7191bc
     - 2
     - 0 of 2,813,508 first beats, 0 of 6,597,828 tails
     - 0 of 3,302,715, 0 of 7,639,673
   * - b7191bc
     - 1
     - 0 of 2,401,499, 0 of 6,966,341
     - 0 of 2,822,668, 0 of 7,961,999

A directed run with four hinted two-beat messages held and a 128-byte fill
offered from the cycle after the clear gives, before and after::

    accepted at edge 4724, first beat at edge 4737, latency 13
    accepted at edge 4729, first beat at edge 4741, latency 12

The first was accepted at edge 1 of the clear and the second at edge 2. With
short unsplit messages and no stall the bench moved 19,480 events and 19,853
beats in 20,000 cycles at two lanes and 10,002 events in 20,000 at one lane,
the same before and after.

.. list-table:: Project checks
   :header-rows: 1

   * - check
     - before (1dbde87)
     - after (34d3738)
   * - ``signoff run signoff/dronero_ore.toml -j 4 --only lock,design,bench``
     - design and bench PASS, 12 of 12 runs (lock not run on the exported tree)
     - lock, design and bench PASS, 12 of 12 runs, 1,000 events and 1,000
       beats per 1,000 cycles
   * - ``tests/unit/seq_run.sh``
     - not run
     - 12 of 12 steps as expected, 2 min 38 s
   * - ``tests/unit/emit_run.sh``, ``tests/unit/ctrl_run.sh``
     - not run
     - pass, the emit hold lines as in run record units-rev3; 7 of 7
   * - ``verilator --lint-only -Wall`` of the block, of ``ore_seq`` and of
       ``ore_emit``; ``read_slang`` of design.json's 19 files
     - not run
     - no warning, ``Build succeeded: 0 errors, 0 warnings``
   * - ``make hold-mutants``
     - 14 of 14 caught (run record bench-rev3)
     - 14 of 16 caught, ``backlog_hold_lag_lost`` and
       ``backlog_restart_lost`` survive
   * - ``make synth``
     - 52,908 cells, 12,705 flops, 16,247.9 um2
     - 52,958 cells, 12,706 flops, 16,253.8 um2
   * - ``scripts/xcheck.sh``
     - not run
     - ``XCHECK PASS after 6308 cycles, 18 events and 13 beats``

The bench's held split fills now queue four messages in rounds 0 to 3 of the
egress_stall run, where they queued five, because ``ev_ready`` counts the
held cycles::

    split fills held 0: 4 messages waited; first event after the release at edge 17391, latency 12; worst 12 over 44 events

The hierarchical synthesis puts the change in ``ore_seq``, 23,316 to 23,456
cells and 3,707.3 to 3,729.0 um2, with ``ore_emit`` unchanged. The flat run
adds 50 cells and 5.9 um2. Its one extra flop is in the record copy of a
formatter lane (13 of its bits kept before are merged now, and 14 merged
before are kept), and every other flop is the same, so it comes from the
flat optimisation rather than from the estimate. On the synthesis netlists at SS with ideal clocks
(OpenSTA, ``constraints/func.sdc``) the worst path into ``u_seq.ev_ready``
went from 362.7 to 326.9 ps of slack and the worst into the tail from 384.4
to 363.3 ps. The new crossing from ``u_ctrl.egress_hold`` to
``u_seq.ev_ready`` has 685.2 ps and is now the worst control-to-core path,
where that was 776.0 ps into the same flop before. The netlist's worst slack
went from 329.5 to 277.9 ps, on the path from ``in_data`` to a bank's
address pins, whose RTL the change does not touch, so that part is the
mapping moving.

In the unit bench the three stall and hold terms, each forced back in a run
of its own, fail with 43, 48 and 18 late first beats. Their runs take ten
times the phase's default events, because at the default each showed only 1
to 9 times and not in every seed.

Not run or not checked
----------------------

- The two new hand mutants survived every run of the top-level testbench
  of this branch, which had no case for either defect. With the testbench
  cases of run record bench-latency (main at 5dd0fe1, the egress_stall run
  taking b399888's third group for its later mutants), ``make hold-mutants
  THREADS=3`` caught 16 of 16: ``backlog_hold_lag_lost`` and
  ``backlog_restart_lost`` each fail egress_stall with a 13-cycle latency.
- A stall over the end of a hold with held messages and a beat on the port
  was not reproduced as a directed run. The random bench's settings with
  stalls placed near the clears cover that case.
- The estimate at one lane ran only in the random bench. The sequencer unit
  bench and the top-level testbench build two lanes, and the emit bench,
  which runs both, does not see the estimate.
- Coverage, mutants, gate-level runs, ``make model``, CI and the sign-off
  groups past bench were not run. The Python tests were not run, because
  pytest is not installed here. No proof under ``formal`` covers the
  estimate, and none was run.
- The crossing-path figures in the checks table of the constraints document
  are from an earlier netlist and were not run again. Release 1.3's layout
  carries the earlier RTL, so these changes need an ECO or a new layout, and
  neither was started.
