Testbench and model for revision 3 (egress hold)
================================================

Revision 3 adds ``CONTROL`` at 0x008, whose bit 0 (``EGRESS_HOLD``) stops the
packer from taking new messages, and reads ``ID`` as 0x4F524503. We brought the
reference model and the testbench to it from the interface specification
(Control registers, Egress hold, Backpressure and Reset). The revision 3 RTL
lines were read only after the bench was committed, to write the hand mutants
below. Everything here ran at commit 563042e (RTL of ad867fc) with four
threads.

How the bench judges the hold
-----------------------------

The bench keeps ``CONTROL`` as written and opens a hold span at the edge at
which the setting write's ``axi_bvalid`` rises (edge 0). An event is taken by
the packer 4 edges after its acceptance at the earliest, and the packer takes
nothing from edge 2 of a set, so a message accepted from edge -2 on must not
start before edge 6 of the clearing write. Once egress has been idle for 8
cycles with ``eg_ready`` high after the take stopped, no message at all may
start before that edge. With a message waiting and egress idle, the first beat
after a clearing write must come exactly at edge 6. After ``rst_ctrl_n`` it
must come within 11 or 12 edges of the pin's fall, depending on the phase of
``clk_ctrl``. The pin reaches the synchronizer within one core period, two
flops and a synchronous reset then clear the bit, and the packer takes again
from edge 2 as after a write. The 12-cycle bound leaves out events accepted
while the bit is set or at the clearing edge, and earlier events whose first
beat comes after edge 5 of the set. The rules for a write are in
``EgressHold`` of the reference model as well.

Expected values that revision 3 changes
---------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - access
     - revision 2
     - revision 3
   * - control, ready_toggle, core_reset, ctrl_reset, both_resets, random
     - read of ``ID``
     - 0x4F524502
     - 0x4F524503
   * - control
     - write of 0xFFFFFFFF to 0x008
     - SLVERR
     - OKAY
   * - control
     - read of 0x008 after that write
     - SLVERR, 0
     - OKAY, 0x00000001
   * - random
     - reads and writes of 0x008
     - SLVERR, 0
     - OKAY, the bit (seed 1 draws none)

0x008 left the control run's list of unmapped addresses, 0x038 took its place,
and a write of 0 clears the bit before the rest of that run. No other check
changed, and every run reads ``CONTROL`` at its end.

Results
-------

``signoff run signoff/dronero_ore.toml --only design,bench,coverage,mutants
--out build/signoff/bench-full -j 4``::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 232 s
    SIGNOFF PARTIAL dronero_ore (not signed off): 4 passed; not run: lock, gatesim, ...

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lines
     - 100% (681 of 681)
   * - branches
     - 99.3% (282 of 284); not reached: ``ore_backlog.sv:102`` (the two-beat
       floor) and ``ore_ctrl.sv:189`` (a command waiting for the previous
       acknowledgment to fall), neither in the revision 3 logic
   * - drawn mutants
     - 30 of 30 caught, 1 proved equivalent
   * - control mutants
     - 20 of 20 caught, 3 proved equivalent
   * - the 12 runs together
     - 2.4 s (beside the hand mutant builds)

One drawn mutant is a revision 3 line (the strobe condition stuck at 0), and
the ctrl_reset run catches it. The latency and throughput figures did not move
(8 cycles, 1,000 events and 1,000 beats per 1,000 cycles). The model's 35
pytest checks pass, and ``scripts/xcheck.sh`` passed (6,308 cycles).

What the RTL showed
-------------------

.. list-table::
   :header-rows: 1

   * - case (run)
     - seen
   * - release by a write, message waiting (egress_stall, core_reset, random)
     - first beat at exactly edge 6 in all 27 timed releases, for example
       ``released at edge 7645: first beat at edge 7651, expected at edge 7651``
   * - release by ``rst_ctrl_n`` (ctrl_reset, random)
     - first beat 9 edges after the pin's fall against 11 (6 releases), or 10
       against 12 when a control edge follows the fall at once (3 releases)
   * - ``eg_ready`` low across the setting write (egress_stall)
     - 2 to 5 messages taken before the hold were sent whole in each of 8
       holds, and nothing else started until edge 6 of the clear
   * - split 56-byte fills held and released (egress_stall)
     - 5 messages waited, first event after the clearing edge at exactly 12
       cycles, worst 12, over 33 to 43 judged events a round
   * - one-beat acks held, split fills after the release (egress_stall)
     - 8 messages waited, first event at 10 cycles, worst 12
   * - hold across ``rst_core_n`` (core_reset)
     - ``CONTROL`` read 1 after the sweep, no beat for 150 cycles, then
       edge 6 after the clear

No statement of the specification was seen to fail. The specification gives no
exact figure for the release by ``rst_ctrl_n``. The first version of the bench
took the control edge right after the pin's fall as the synchronizer's capture
and so allowed only 10 edges in the second phase, two fewer than the reset
section's one-period allowance gives. The RTL met that exactly, and commit
563042e gave the bench the allowance.

With the correct estimate, split fills cannot fill the 8-entry dispatch queue
during a hold, because the backlog estimate stops accepting events after five.
The last two rounds hold one-beat acks, of which 8 wait (the queue's depth),
and send the split fills after the release. With the hold term removed from the estimate, the
split-fill rounds alone gave 18-cycle latencies after the release (a copy of
the bench with the other hold cases left out).

Hand mutants
------------

``scripts/hold_mutants.sh`` (``make hold-mutants``) copies ``rtl/`` into
``build/hold_mutants``, applies one change from ``scripts/hold_mutants.tsv``,
builds the bench with Verilator and runs the 12 runs of ``design.json``. The
unchanged RTL passed every run, and a run takes about nine minutes.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
     - first failing run and line
   * - strobe_ignored
     - the bit is written whatever ``wstrb[0]``
     - caught
     - control: ``CONTROL reads 00000001, expected 00000000``
   * - strobe_byte1
     - ``wstrb[1]`` in place of ``wstrb[0]``
     - caught
     - control: ``CONTROL reads 00000001, expected 00000000``
   * - reset_lost
     - the control reset leaves the bit
     - caught
     - ctrl_reset: ``no beat by edge 3957 after the release at edge 3946``
   * - decode_0x00c
     - ``CONTROL`` decoded at 0x00C
     - caught
     - workload: ``read of 008: response 2, expected 0``
   * - read_zero
     - ``CONTROL`` reads 0
     - caught
     - core_reset: ``CONTROL reads 00000000, expected 00000001``
   * - read_bit1
     - the bit read on bit 1
     - caught
     - core_reset: ``CONTROL reads 00000002, expected 00000001``
   * - write_slverr
     - writes of ``CONTROL`` answer SLVERR
     - caught
     - egress_stall: ``write of 00000001 to 008: response 2, expected 0``
   * - read_slverr
     - reads of ``CONTROL`` answer SLVERR
     - caught
     - workload: ``read of 008: response 2, expected 0``
   * - take_ungated
     - the packer's take ignores the hold
     - caught
     - egress_stall: ``message of session 1132 accepted at edge 7607 started
       at edge 7615, held since edge 7609``
   * - backlog_counts_down
     - the estimate counts down while held
     - caught
     - egress_stall: ``latency 13 cycles for session 1130 accepted at edge
       7879 (bound 12)``
   * - take_from_control_flop
     - the take gated by the control flop directly
     - caught
     - egress_stall: ``message of session 1123 started at edge 8342 while
       held, after egress went idle at edge 8266``
   * - core_flop_removed
     - the core flop replaced by a wire from the control flop
     - caught
     - egress_stall: as take_from_control_flop
   * - core_flop_twice
     - two core flops in place of one
     - caught
     - egress_stall: as take_ungated
   * - backlog_from_control_flop
     - the estimate's hold term from the control flop
     - caught
     - egress_stall: ``latency 13 cycles for session 1605 accepted at edge
       17378 (bound 12)``

To see the script fail, we ran it on ``tests/cases/hold_mutants_stale.tsv``,
whose first entry names text that is not in the RTL and whose second changes
only a comment. It ended with status 1::

    decode_word_address        ore_ctrl.sv     not applied  text found 0 times in build/hold_mutants_stale/...
    comment_only               ore_ctrl.sv     survived     every run passes
    hold_mutants: 0 of 2 caught

With a list that does not exist it stops with status 2. The model's new
pytest checks were seen to fail on broken copies of the model, as the models
document says.

Not run or not checked
----------------------

- The unit benches in ``tests/unit`` still expect revision 2 and the old port
  lists. On this RTL ``ctrl_run.sh`` passes 3 of its 7 steps, ``emit_run.sh``
  does not build (``hold_core`` has no connection in ``emit_tb``) and
  ``seq_run.sh`` fails its Icarus step and had not ended after 15 minutes.
  They were not changed, since that
  needs the revision 3 ports of ``ore_ctrl``, ``ore_emit`` and ``ore_seq``.
- ``make model`` (the Murphi models and the SBY proofs, whose packer miter
  reads ``ore_packer.sv``) and the gate-level runs were not run.
- Events accepted from the fall of ``rst_ctrl_n`` until the bit must have
  cleared (5 or 6 edges later) are not held to the latency bound, and the
  first beat after a control reset is checked against a bound, not an exact
  edge.
