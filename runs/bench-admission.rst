bench-admission
===============

The fault ``return 3'd1;`` in place of ``return 3'd0;`` in the backlog
estimate's ``most_beats`` (``rtl/ore_backlog.sv``, line 84) passed every
testbench run. It counts one beat for each empty place between acceptance and
the record update, so ``ev_ready`` stays low up to four cycles longer than the
estimate of the Backpressure section of the interface specification allows.
The latency bound still holds, since the estimate only grows, and the bench
checked the bound and the throughput but never when a refused event is taken.

First check and why it was wrong
--------------------------------

The first check (commit 1d0db9f) required an event refused by the estimate
alone to have its first beat exactly 12 cycles after acceptance. That rule
assumed that the estimate equals the real backlog once every owed record is
updated. It does not after a stall on a message's last beat while the next
message cannot start yet: the estimate, which no stalled cycle reduces, then
stays above the real backlog while the egress stays busy. In the case added
to egress_stall, a one-beat acknowledgment waits three cycles while a split
128-byte message behind it cannot start, and a 13-cycle stall later falls
inside another split message. The event refused after that stall has its
first beat 10 cycles after acceptance. With a seven-cycle first stall, the
judged event comes after 9. On the unchanged RTL the first check fails both:

.. code-block:: text

   BENCH FAIL edge 16627: latency 10 cycles for session 968 accepted at edge 16617 after a refusal by the backlog estimate alone, expected 12
   BENCH FAIL edge 16696: latency 9 cycles for session 974 accepted at edge 16687 after a refusal by the backlog estimate alone, expected 12

The block meets the 12-cycle bound and the event and beat rates there, so the
RTL stays as it is, and the specification and the check were wrong (DR-42 of
the design review).

Check
-----

The specification now bounds the estimate's excess over the real backlog. The
excess rises by one in each cycle in which a message's last beat (``eg_side``
bit 24) waits on ``eg_ready`` low and falls by one, to no less than 0, in each
cycle that begins with nothing owed. The bench keeps it in every run. An
event refused in the cycle before its acceptance is judged under the same
window as before: two lanes (from ``CONFIG``), the core out of reset and the
sweep, no AXI write or command in flight, ``EGRESS_HOLD`` clear with the
egress empty since the last held cycle, no event accepted in the 8 cycles
before, fewer than 7 events owed, and ``eg_ready`` high from the refusal to
the first beat. Its first beat must come at least 12 cycles less the excess
after acceptance, the excess taken as the refusal cycle begins, since
``ev_ready`` was decided in the cycle before.

The egress_stall run reaches the check in two places. Its 48 drain cases put
3 or 4 hinted 128-byte messages of 3 or 4 beats behind a stall that holds a
message's first beat, then offer a 48-byte acknowledgment around the rise of
``eg_ready``. They now start only once the excess is 0, because the run's
earlier long stalls left 5 of their 39 judgments at excess 78 to 182, where
nothing was checked. The two cases of the section above follow them, and each
fails the run unless its event is judged at an excess equal to its first
stall.

Results
-------

Bench runs on Verilator. The first row runs the two new cases under the check
of 1d0db9f, the others the bench at commit 4a9fc8e. The unchanged RTL is
release 1.4's.

.. list-table::
   :header-rows: 1

   * - RTL
     - check
     - egress_stall
   * - unchanged
     - exact 12, with the two new cases
     - fails twice, as above
   * - unchanged
     - excess
     - passes; 41 events judged: 39 at excess 0, all at 12 cycles, one at
       excess 3 with 10 and one at excess 7 with 9; 52,334 cycles (51,736
       before the new cases)
   * - fault above (``backlog_empty_place``)
     - excess
     - fails 20 times before the bench stops, all in the drain cases at
       excess 0, first ``latency 8 cycles for session 963 accepted at edge
       7216 after a refusal by the backlog estimate alone at excess 0,
       expected at least 12``

The other 11 runs pass with the same cycle counts as before and judge no
event. ``signoff run --only lock,design,bench`` passed (bench 16 of 16,
12 runs). The one-lane bench (``make bench-lanes1``) passes every run, and
its drain and excess cases report that they judge nothing at one lane.
``scripts/hold_mutants.sh`` (the command of ``make hold-mutants``) at 8
threads on commit 4a9fc8e caught 17 of 17 in about 12 minutes,
``backlog_empty_place`` only in egress_stall and only by this check.

The random run, at seeds 1 to 20, judges no event, because its AXI traffic,
its holds and a lane count that it reads from ``CONFIG`` only by chance keep
every refusal outside the window. On a scratch copy of the bench that is not
in the repository, two stress runs with random bursts and stalls, no AXI
traffic and no hold, at 40 seeds each, with 40 more seeds of the random run,
judged 6,094 events and broke the rule in none. The 2,841 judged at excess 0
all came at 12, and the latency plus the excess was never below 12.

Not checked
-----------

- The bound on the excess is argued from the estimate's definition and seen
  to hold in simulation. It was not proved.
- The excess falls only while nothing is owed, so under busy traffic with
  stalls on last beats it keeps growing and the check judges little: the
  stress runs reached excesses above 100, and the seven-cycle case allows 5
  cycles where 9 were seen. The fault above is caught only by the drain cases
  at excess 0.
- Only the drain cases and the two cases above reach the check. The stress
  runs are not in the repository.
- The guards that fail the run when the drain cases judge too few events at
  excess 0, when a new case judges no event or judges it at another excess,
  and when ``CONFIG`` gives no lane count, were seen to fail only on scratch
  copies of the bench (the first three), or not at all (the last).
- At one lane the check judges no event. A one-beat message counts two
  cycles there, and the specification gives no figure.
- The check takes the dispatch queue depth, 8, from the specification. The
  bench checks ``CONFIG``'s queue-depth field only for a value other than 0.
