bench-admission
===============

The fault ``return 3'd1;`` in place of ``return 3'd0;`` in the backlog
estimate's ``most_beats`` (``rtl/ore_backlog.sv``, line 84) passed every
testbench run. It counts one beat for each empty place between acceptance and
the record update, so ``ev_ready`` stays low up to four cycles longer than the
Backpressure section of the interface specification allows. The latency bound
still holds, since the estimate only grows, and the bench checked the bound and
the throughput but never that a refused event is taken once it meets the bound.

Check
-----

An event refused in the cycle before its acceptance is judged when the
specification leaves only the estimate as the reason, and the estimate counts
real beats: two lanes (from ``CONFIG``), the core out of reset and the sweep,
no AXI write or command in flight, ``EGRESS_HOLD`` clear with the egress empty
since the last held cycle, no event accepted in the 8 cycles before (so every
owed record is updated), and fewer than 7 events owed (so the 8-entry dispatch
queue has room). The refusal then means that the last owed beat leaves at
acceptance + 11 or later, so the event's first beat must come exactly 12 cycles
after acceptance, and an earlier one fails the run. ``eg_ready`` must stay high
from the refusal to the first beat. The egress_stall run gains 48 cases that
reach it: 3 or 4 hinted 128-byte messages of 3 or 4 beats accepted during a
stall of ``eg_ready``, then a 48-byte acknowledgment offered from 4 cycles before
to 3 cycles after ``eg_ready`` rises. The run fails when fewer than half of the
cases are judged.

Results
-------

Run with ``scripts/hold_mutants.sh`` on the committed bench (Verilator, 8
threads):

.. list-table::
   :header-rows: 1

   * - RTL
     - egress_stall
     - other 11 runs
   * - unchanged
     - passes; 48 cases, 39 events judged, all at 12 cycles; 51,736 cycles
       (42,104 before)
     - pass, none judged
   * - fault above (``backlog_empty_place``)
     - fails 21 times, first ``latency 8 cycles for session 963 accepted at
       edge 7020 after a refusal by the backlog estimate alone, expected 12``
     - pass

``scripts/hold_mutants.sh`` (the command of ``make hold-mutants``, at 8
threads) on commit 1d0db9f, with the fault added as ``backlog_empty_place``,
caught 17 of 17. ``signoff run --only lock,design,bench`` passed lock, design and bench
(12 runs). The one-lane bench (``make bench-lanes1``) passes every run.

Not checked
-----------

- At one lane the check judges no event. There the egress idles between short
  messages, so the beats counted no longer give the cycle of the last one, and
  the specification gives no exact figure. A first version that judged at one
  lane failed twice on the unchanged RTL (latency 11 and 10 cycles just after a
  stall, with six one-beat messages owed), so whether the one-lane block
  refuses earlier than it must is open.
- The guards that fail the run when too few cases are judged, or when
  ``CONFIG`` gives no lane count, were not seen to fail.
- The check needs one queue entry more than the events owed and the next one.
- The check takes the dispatch queue depth, 8, from the specification. The
  bench checks ``CONFIG``'s queue-depth field only for a value other than 0.
