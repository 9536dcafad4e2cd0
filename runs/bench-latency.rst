Testbench: latency just after a stall and after a clearing write
================================================================

The interface specification (Latency and throughput) bounds the first beat of
an event at 12 cycles after its acceptance when ``eg_ready`` stays high from
the acceptance to that beat and every earlier long message carried the hint,
and says that this holds in the first cycle after a stall ends. Egress hold
extends the same bound to every event accepted after edge 0 of a clearing
write. Two sequences were known to break it by one cycle on the RTL of
revision 3. This record covers the cases we added to the top-level testbench
for them, their results on the current RTL (that of ad867fc) and on the RTL
that mends the estimate (b7191bc on the rtl branch). The bench is at b399888,
and everything ran with Verilator 5.046 at four threads.

How the bench judges
--------------------

The latency monitor was not changed in what it judges. An event is judged when
``eg_ready`` was high at every edge from its acceptance to its first beat, no
unhinted long message is outstanding, and it was not accepted while the hold
was set or at edge 0 of the clear. An event accepted in the first cycle after
a stall, or at edge 1 of a clearing write, was judged before this change as
well, so the misses below went unseen only because no run drove the block into
those states. The monitor now also counts the misses, and the judged events
accepted in the first two cycles after a stall and at edges 1 and 2 of a
clear, with the worst latency of each. Every run prints the counts at its end,
for example ready_toggle on the current RTL::

    judged in the first two cycles after a stall: 23 events, worst 13 cycles; after a clearing write: 0 events, worst 0 cycles

New cases
---------

.. list-table::
   :header-rows: 1

   * - run
     - group
     - stimulus
     - cases
   * - ready_toggle
     - split stream
     - a two-beat 128-byte message, a 40-byte message 4 cycles later, a
       3-cycle stall 0 to 2 cycles after that message's acceptance, then 240
       hinted 128-byte fills at an MSS of 129 to 136 (almost all split into
       three beats) with ``eg_ready`` high
     - 3
   * - ready_toggle
     - stall-end sequence
     - a two or three-beat lead, a 40-byte message, a hinted split 128-byte
       fill, an unhinted split 48-byte acknowledgment, three hinted 128-byte
       messages at lane 0, a second hinted split fill and an unhinted 48-byte
       acknowledgment, offered back to back; a stall of 2 to 4 cycles 0 to 4
       cycles after the 40-byte message's acceptance and one of 5 to 7 cycles
       0 or 1 cycle after the third lane-0 message's acceptance
     - 360
   * - egress_stall
     - clear with long messages queued
     - 16 hinted two-beat messages (128 bytes at lane 0 and 80 bytes) offered
       back to back, the hold set 0 to 5 cycles in and cleared 2 to 8 cycles
       after the setting response, ``eg_ready`` high
     - 42
   * - egress_stall
     - clear under a stall
     - a two-beat message taken before the set, a split fill and four
       two-beat messages waiting (11 beats), ``eg_ready`` low from 0 or 1
       cycle after the setting response until 0 to 6 cycles after the
       clearing one, and a 48-byte acknowledgment offered as ``eg_ready``
       rises
     - 96
   * - egress_stall
     - clear with the stall ending near it
     - the same queue, ``eg_ready`` low from the setting response until an
       edge from -3 to 11 of the clear, and the acknowledgment offered as it
       rises or four of them waiting from the start of the clearing write
     - 150

The sessions of the stall-end sequence sit in fixed banks, because the
acceptance times that the stalls are placed against depend on them. The
clear's edge 0 is known only at its response, so the last group raises
``eg_ready`` a set number of cycles after the clearing write starts, which is
3 cycles before its edge 0. A group stops taking new cases after 6 misses, so
that on a failing RTL the group after it still runs before the bench stops at
20 errors.

Each group also checks, when it saw no miss, that it judged events where it
should: a quarter of the stall-end cases must give a judged event in the
first two cycles after the second stall, the clears with long messages queued
must give one at edge 1 or 2, every clear under a stall must give one after
the clear, and every acknowledgment offered from edge 1 of the clear on must
be judged. A copy of the bench under ``build/`` that judged nothing accepted
in the first two cycles after a stall or a clear failed all four of these
checks on the mended RTL. The two runs take 1.0 s there, and the 12 runs 3.2 s.

``scripts/bench_lanes1.sh`` (``make bench-lanes1``) builds the same bench on a
copy of the RTL whose package sets ``LANES`` to 1 and runs every run but
same_session. The sign-off's bench cannot run one lane, since the bench may
not override parameters. same_session is left out because its check of one
session accepted exactly five cycles apart needs five events in five cycles.
The script stops with status 2 on a package without the ``LANES`` line and on
a bench that does not build, which we saw on a copy with ``LANES = 3`` and on
one naming a missing bench file.

Current RTL
-----------

At 479d983, before the last group and the pending rows,
``signoff run signoff/dronero_ore.toml -j 4 --only lock,design,bench --out
build/signoff/bench-before`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    FAIL  bench        14 of 16 items passed, 86 s
            fail run/test=ready_toggle: BENCH FAIL edge 9136: latency 13 cycles for session 579 accepted at edge 9123 (bound 12), ...
            fail run/test=egress_stall: BENCH FAIL edge 23247: latency 13 cycles for session 885 accepted at edge 23234 (bound 12), ...
    SIGNOFF FAIL dronero_ore (not signed off): 2 passed; failed: bench; ...

At b399888 the same command (``--out build/signoff/bench-before-final``) ends
OPEN on the same two runs, which the pending list below names. The other ten
runs pass. From the two failing runs' logs::

    split stream after a stall at offset 0: 235 of 240 fills split, 3 events over the bound, the last accepted 695 cycles after the stall
    split stream after a stall at offset 1: 229 of 240 fills split, 6 events over the bound, the last accepted 692 cycles after the stall
    BENCH FAIL edge 11008: latency 13 cycles for session 568 accepted at edge 10995 (bound 12)
    stall-end sequences: 19 cases, 10 events judged in the first two cycles after a stall, 6 over the bound
    BENCH FAIL edge 23247: latency 13 cycles for session 885 accepted at edge 23234 (bound 12)
    hold cleared with long messages queued: 19 cases, 6 events judged at edges 1 and 2 of the clear, 6 over the bound
    BENCH FAIL edge 24461: latency 13 cycles for session 889 accepted at edge 24448 (bound 12)
    hold cleared under a stall: 6 cases, 6 with events judged after the clear, 6 over the bound
    BENCH FAIL edge 25032: latency 14 cycles for session 883 accepted at edge 25018 (bound 12)
    hold cleared with the stall ending near it: 12 cases, 6 over the bound

Session 568 is the last acknowledgment of the stall-end sequence, 885 is the
sixth of the 16 long messages, accepted at edge 1 of the clear, 889 is the
acknowledgment after the clear and 883 the last of the queued messages. To
count every miss we ran the two runs once more from a copy of the bench under
``build/`` with the group stop and the 20-error stop raised. At one lane the
copy ran on a package copy as ``scripts/bench_lanes1.sh`` makes it.

.. list-table:: Misses of the bound on the current RTL, every case run
   :header-rows: 1

   * - group
     - two lanes
     - one lane
   * - split stream (720 fills)
     - 12, the last accepted 695 cycles after its stall
     - 12, the last accepted 696 cycles after its stall
   * - stall-end sequence (360 cases)
     - 109, every one the last acknowledgment
     - 105
   * - clear with long messages queued (42 cases)
     - 12, every one accepted at edge 1 of the clear
     - 12
   * - clear under a stall (96 cases)
     - 47: 32 on the acknowledgment, accepted in the first cycle after the
       stall at edge 3 to 9 of the clear, and 15 on the last queued message,
       accepted in the second cycle after it
     - 47
   * - clear with the stall ending near it (150 cases)
     - 57 (30 on the acknowledgment), accepted at edge 1 to 12 of the clear,
       3 of them at 14 cycles
     - 92 (66 on the acknowledgment), 3 at 14 cycles

Every other miss is 13 cycles. In the stall-end sequence the first stall holds
a beat of the lead on the port and the next in the skid entry while the
40-byte message is updated. That message is taken only once the skid entry has
emptied, and its beat leaves after three idle cycles of the egress, one cycle
later than the backlog estimate allows for. The estimate stays a cycle short
while the egress stays busy. After the second stall every message ahead of the
acknowledgment has been updated, the estimate counts its real beats, and the
acknowledgment is let in one cycle too early. After a clearing write the held
messages start at edge 6, and the estimate lets in an event at edge 1 as if
the egress had drained during the last two held cycles.

Mended RTL
----------

The rtl branch mends the estimate in two commits: 0025fe9 floors a message at
UP one cycle later while the skid entry is full, and b7191bc counts the held
cycles in the admission test and adds a cycle for a stall over the last held
cycle. We merged the branch into a clone of this one under ``build/`` without
committing, once at each commit and once at 34d3738 (the same RTL as b7191bc
with the specification's text), and ran the sign-off's design and bench
checks there.

.. list-table::
   :header-rows: 1

   * - RTL
     - ready_toggle
     - egress_stall
     - other ten runs
     - one lane
   * - ad867fc (current)
     - fail (9 split stream and 6 stall-end misses, each group stopping)
     - fail (6 misses in each group)
     - pass
     - ready_toggle and egress_stall fail
   * - 0025fe9
     - pass (0 of 360 stall-end and 0 of 720 stream events over the bound)
     - fail (as the current RTL)
     - pass
     - ready_toggle passes, egress_stall fails
   * - b7191bc
     - pass
     - pass (0 of 42, 96 and 150 cases over the bound)
     - pass
     - all 11 runs pass

With the three pending rows taken out, as the merge must do, the clone at
34d3738 gave::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 249 s

The mutant check caught 30 of 30 drawn and 20 of 20 control mutants (1 and 3
proved equivalent), as bench-rev3 did. With the rows left in, the merge
fails on each of them, because nothing fails under it.

We also built four of the hand mutants of ``scripts/hold_mutants.tsv`` at
b7191bc, one at a time, and ran the 12 runs on each in turn (the script itself
starts all 12 runs at once, more than the four threads we had).

.. list-table::
   :header-rows: 1

   * - mutant
     - bench of 1dbde87
     - this bench, first failing line
   * - backlog_counts_down
     - not run
     - egress_stall: ``latency 13 cycles for session 1130 accepted at edge
       7879 (bound 12)``
   * - backlog_from_control_flop
     - not run
     - egress_stall: ``latency 13 cycles for session 1605 accepted at edge
       17378 (bound 12)``
   * - backlog_hold_lag_lost
     - passes every run
     - egress_stall: ``latency 13 cycles for session 885 accepted at edge
       23234 (bound 12)``
   * - backlog_restart_lost
     - passes every run
     - egress_stall: ``latency 13 cycles for session 889 accepted at edge
       25892 (bound 12)``

Before b7191bc existed, we had checked the cases on two scratch changes of
``rtl/`` under ``build/``, never committed: a floor of ``START_UP + 1`` while
the skid entry is full, then the held cycles counted in the admission test
with three cycles added to the tail in the last held cycle. Every run passed
on both together, and the mutant check caught 30 of 30 and 20 of 20 there too.

Mutants on the current RTL
--------------------------

``signoff run signoff/dronero_ore.toml -j 4 --only lock,design,bench,mutants
--out build/signoff/mutants`` at b399888 gave::

    OPEN  bench        14 of 16 items passed, 115 s
    OPEN  mutants      0 of 1 items passed, 117 s
            error run: with no mutant on, run test=ready_toggle of dronero_ore_tb does not pass on the RTL as Yosys reads it: BENCH FAIL edge 9136: latency 13 cycles for session 579 accepted at edge 9123 (bound 12), ...

The mutant check needs every run to pass with no mutant on, so on the current
RTL no mutant was judged. At 479d983, before the pending rows, the same
command ended FAIL on the bench and ERROR on the mutants for the same reason.

Pending list
------------

The two failing runs and the mutant check stand on the sign-off's pending list
until the RTL meets the bound, each row naming what fails under it. The rows
must go in the same change as the RTL that passes them, since a row under
which nothing fails must be removed.

Not run or not checked
----------------------

- Coverage, the gate-level runs and ``make hold-mutants`` were not run with the
  new cases. Of the hand mutants only the four above were run.
- The mutant score above is on the merge under ``build/``, not on a committed
  tree.
- The sequences were placed against the acceptance times of the current RTL.
  On an RTL that accepts at other times they still run and are judged, but
  they may no longer sit at the edge of the estimate.
- The commit message of b7191bc says that one trial of the mend left a
  13-cycle first beat with a stall over edge 1 of the clear and an event
  accepted at edge 2. The last group covers stalls ending there, but that
  trial's RTL was not available, so we could not see the group fail on it.
