Testbench: latency just after a stall and after a clearing write
================================================================

The interface specification (Latency and throughput) bounds the first beat of
an event at 12 cycles after its acceptance when ``eg_ready`` stays high from
the acceptance to that beat and every earlier long message carried the hint,
and says that this holds in the first cycle after a stall ends. Egress hold
extends the same bound to every event accepted after edge 0 of a clearing
write. Two sequences were known to break it by one cycle on the RTL of
revision 3. This record covers the cases we added to the top-level testbench
for them, their results on the current RTL, and two scratch changes of the RTL
that we used to see that the cases can pass. The bench is at a10d0cc, the RTL
is that of ad867fc (unchanged since), and everything ran with Verilator 5.046
at four threads.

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
clear, with the worst latency of each. Every run prints the counts at its end::

    judged in the first two cycles after a stall: 23 events, worst 13 cycles; after a clearing write: 0 events, worst 0 cycles

This line is from the ready_toggle run on the current RTL, below.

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

The sessions of the stall-end sequence sit in fixed banks, because the
acceptance times that the stalls are placed against depend on them. A group
stops taking new cases after 6 misses, so that on a failing RTL the group
after it still runs before the bench stops at 20 errors. Each group also checks
that it judged events where it should, when it saw no miss: a quarter of the
stall-end cases must give a judged event in the first two cycles after the
second stall, the clears with long messages queued must give one at edge 1 or
2, and every clear under a stall must give one after the clear. The two runs
together take 0.85 s on the scratch RTL of the section below, and the 12 runs
3.3 s.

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

``signoff run signoff/dronero_ore.toml -j 4 --only lock,design,bench --out
build/signoff/bench-before``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    FAIL  bench        14 of 16 items passed, 86 s
            fail run/test=ready_toggle: BENCH FAIL edge 9136: latency 13 cycles for session 579 accepted at edge 9123 (bound 12), ...
            fail run/test=egress_stall: BENCH FAIL edge 23247: latency 13 cycles for session 885 accepted at edge 23234 (bound 12), ...
    SIGNOFF FAIL dronero_ore (not signed off): 2 passed; failed: bench; ...

The other ten runs pass. From the two failing runs' logs::

    split stream after a stall at offset 0: 235 of 240 fills split, 3 events over the bound, the last accepted 695 cycles after the stall
    split stream after a stall at offset 1: 229 of 240 fills split, 6 events over the bound, the last accepted 692 cycles after the stall
    BENCH FAIL edge 11008: latency 13 cycles for session 568 accepted at edge 10995 (bound 12)
    stall-end sequences: 19 cases, 10 events judged in the first two cycles after a stall, 6 over the bound
    BENCH FAIL edge 23247: latency 13 cycles for session 885 accepted at edge 23234 (bound 12)
    hold cleared with long messages queued: 19 cases, 6 events judged at edges 1 and 2 of the clear, 6 over the bound
    BENCH FAIL edge 24461: latency 13 cycles for session 889 accepted at edge 24448 (bound 12)
    hold cleared under a stall: 6 cases, 6 with events judged after the clear, 6 over the bound

Session 568 is the last acknowledgment of the stall-end sequence, 885 is the
sixth of the 16 long messages, accepted at edge 1 of the clear, and 889 is the
acknowledgment offered as ``eg_ready`` rises after the clear. To count
every miss we ran the two runs once more from a copy of the bench under
``build/`` with the group stop and the 20-error stop raised. At one lane the
copy ran on the package copy of ``scripts/bench_lanes1.sh``.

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

Every miss is 13 cycles. In the stall-end sequence the first stall holds a beat
of the lead on the port and the next in the skid entry while the 40-byte
message is updated. That message is taken only once the skid entry has
emptied, and its beat leaves after three idle cycles of the egress, one cycle
later than the backlog estimate allows for. The estimate stays a cycle short
while the egress stays busy. After the second stall every message ahead of the
acknowledgment has been updated, the estimate counts its real beats, and the
acknowledgment is let in one cycle too early. After a clearing write the
held messages start at edge 6, and the estimate lets in an event at edge 1 as
if the egress had drained during the last two held cycles.

Scratch changes of the RTL
--------------------------

To see that the cases can pass, we changed a copy of ``rtl/`` under
``build/`` in two steps. Neither change is committed, and the RTL's own mend
is not part of this record. The first step floors a message at UP one cycle
later while the skid entry is full (``START_UP + 1`` while ``space`` is low).
The second counts ``hold_core`` and the ``CONTROL`` bit as stalled cycles in
the admission test and adds three cycles to the tail in the last held cycle.

.. list-table::
   :header-rows: 1

   * - RTL
     - ready_toggle
     - egress_stall
     - other ten runs
   * - current
     - fail (9 split stream and 6 stall-end misses, each group stopping)
     - fail (6 misses in each group)
     - pass
   * - first step
     - pass (0 of 360 stall-end and 0 of 720 stream events over the bound)
     - fail (as the current RTL)
     - pass
   * - both steps
     - pass
     - pass (0 of 42 and 0 of 96 cases over the bound)
     - pass

With both steps the workload run still gives 1,000 events and 1,000 beats per
1,000 cycles, and at one lane ready_toggle and egress_stall pass as well.

Mutants
-------

``signoff run signoff/dronero_ore.toml -j 4 --only lock,design,bench,mutants
--out build/signoff/mutants`` on the current RTL gave::

    FAIL  bench        14 of 16 items passed, 131 s
    ERROR mutants      0 of 1 items passed, 134 s
            error run: with no mutant on, run test=ready_toggle of dronero_ore_tb does not pass on the RTL as Yosys reads it: BENCH FAIL edge 9136: latency 13 cycles for session 579 accepted at edge 9123 (bound 12), ...

The mutant check needs every run to pass with no mutant on, so no mutant was
judged.

In a clone of the branch under ``build/`` with the scratch RTL of both steps,
the same command caught 30 of 30 drawn and 20 of 20 control mutants (1 and 3
proved equivalent), as bench-rev3 did, and every bench run passed. It ended
FAIL only on the three pending rows below, under which nothing failed there.

Pending list
------------

The two failing runs and the mutant check stand on the sign-off's pending
list until the RTL meets the bound, each row naming what fails under it. The
same run with those rows (``--out build/signoff/pending-check``) gives::

    OPEN  bench        14 of 16 items passed, 120 s
    OPEN  mutants      0 of 1 items passed, 122 s
    SIGNOFF PARTIAL dronero_ore (not signed off): 2 passed; open: bench, mutants; ...

The rows must go in the same change as the RTL that passes them, since a row
under which nothing fails must be removed.

Not run or not checked
----------------------

- Coverage, the gate-level runs and ``make hold-mutants`` were not run with the
  new cases.
- The mutant score above is on the scratch RTL, not on a committed one.
- The RTL's own mend had not been committed when this record was written, so
  the cases have passed only on the scratch changes above.
- The sequences were placed against the acceptance times of the current RTL.
  On an RTL that accepts at other times they still run and are judged, but
  they may no longer sit at the edge of the estimate.
