Unit benches, proofs and models on revision 3
=============================================

Revision 3 (RTL of ad867fc) adds the egress hold, and with it five ports
between units. ``ore_ctrl`` drives the ``CONTROL`` bit, a core flop beside
the packer samples it, and that copy (``hold_core``) gates the packer's take
and keeps the backlog estimate from counting down. The top-level testbench
and the reference model already follow revision 3. The unit benches in
``tests/unit``, the packer miter in ``formal`` and ``make model`` had not run
on it, and this record covers bringing them to revision 3. The RTL was not
changed.

.. list-table:: Ports that revision 3 adds between units
   :header-rows: 1

   * - unit
     - port
     - direction
     - in the block
     - in the bench or proof
   * - ``ore_ctrl``
     - ``egress_hold``
     - out
     - the ``CONTROL`` bit, to ``ore_emit``
     - checked against ``CONTROL`` writes and both resets
   * - ``ore_emit``, ``ore_packer``
     - ``egress_hold``
     - in
     - the ``CONTROL`` bit
     - low in the revision 2 cases, set and cleared in the hold rounds, one
       free input shared by both packers of the miter
   * - ``ore_emit``, ``ore_packer``
     - ``hold_core``
     - out
     - the core flop, to ``ore_seq``
     - checked in the emit bench, compared between the miter's packers
   * - ``ore_seq``, ``ore_backlog``
     - ``egress_hold``
     - in
     - ``hold_core``
     - low in the sequencer bench

The runs before the change were made at de9be7c and the runs after it at
452a569, with Verilator 5.046, Icarus Verilog 13.0, Yosys 0.69 with
``read_slang``, SBY 0.68 and rumur 2025.02.02, at four threads at most. All of
them were installed, so no step was lost to a missing tool. The ``make
model`` run before the change used two threads because the sequencer script
ran beside it.

Before
------

Every script ran once as committed.

.. list-table::
   :header-rows: 1

   * - script
     - result
     - cause
   * - ``tests/unit/ctrl_run.sh``
     - 3 of 7 steps passed (lint, elaboration and the wrong-ID run), 32 s
     - ``ctrl_tb`` connects ``ore_ctrl`` with ``.*`` and declares no
       ``egress_hold``, so neither simulator built the unit bench. The
       wrong-ID run, which must fail, passed because its binary did not exist.
       The full-block bench read ``ID`` as 0x4F524503 against 0x4F524502
       and failed 1 of 50 checks in both simulators.
   * - ``tests/unit/emit_run.sh``
     - stopped after lint, 3 s
     - ``emit_tb`` declares neither ``egress_hold`` nor ``hold_core``, so the
       first Verilator build failed and the script ended there.
   * - ``tests/unit/seq_run.sh``
     - exit 1 after 50 min 38 s, the Icarus run failed
     - ``ore_seq_tb`` leaves ``egress_hold`` open. Icarus gives it z, the
       backlog tail and ``ev_ready`` go unknown, and the run was stopped at its
       600 s limit after 5,526 unknown-output errors. Four of the five
       cut-path runs stopped the same way with no verdict and still counted as
       caught. Verilator ties the open input low, so its runs passed.
   * - ``make -k model``
     - the Murphi models and both UP proofs as expected, ``funnel-edge`` and
       ``funnel-window`` failed, 5 min 44 s
     - ``packer_miter.sv`` leaves each packer's ``egress_hold`` undriven, and
       Yosys made each a free input of its own. The proof failed at step 1 on
       ``disp_ready`` and ``take``, and the window twin failed there too rather
       than on the data assertion that its target looks for.

Lines from the logs::

    %Error: tests/unit/ctrl_tb.sv:59:12: Can't find definition of variable: 'egress_hold'
    timeout: failed to run command 'build/ctrl/unit/Vctrl_tb': No such file or directory
    CTRL FAIL at 2432656: read 000: got 4f524503, expected 4f524502
    %Error: .../tests/unit/emit_tb.sv:20:12: Can't find definition of variable: 'hold_core'
    ERROR 6506623000: control output unknown after reset: x00xxxx0
    base: Warning: Wire packer_miter.\u_gold.egress_hold is used but has no driver.
    summary:   failed assertion packer_miter._witness_.check_5210 at packer_miter.sv:130.7-130.43 step 1

Changes
-------

The control bench connects ``egress_hold`` and expects ``ID`` 0x4F524503.
The read of 0x008 moved from the list of unmapped addresses to the reset
values, with OKAY and 0. A new section writes ``CONTROL`` with several strobe
patterns. All ones reads back 1, writes with ``wstrb[0]`` clear
(strobes 1110 and 0000) leave the bit, writes at 0x00A and reads at 0x00B
reach the same register, and 0xFFFFFFFE with every strobe clears it. A
monitor fails if the output moves at any ``clk_ctrl`` edge other than the one
at which a write response rises, or under the control reset. The control
reset must clear the bit and the core reset (``core_busy`` in this bench)
must keep it. The full-block bench reads ``CONTROL`` with OKAY after reset,
sets it before the core reset and reads 1 after the sweep, and reads 0 after
the control reset. The wrong-ID run now counts as failed only when the bench
reports the ``ID`` read.

The emit bench ties ``egress_hold`` low through the revision 2 cases and ends
with eight hold rounds (two in the Icarus run). Each round sets the bit at a
different point of a stream of 60 messages, keeps it for 60 cycles and clears
it with a message waiting. The bench checks that ``hold_core`` is the bit one
core cycle late and that no message is taken while it is high, so none is
taken from edge 2 of a set to edge 1 of the clear. It also checks that the
messages taken before the set leave whole while the bit is still set, that
the first take after the clear comes at edge 2 with its first beat four
cycles later, and that a beat on the port never drops or changes before
``eg_ready``. The odd rounds set the bit with ``eg_ready`` held low and a beat
waiting on the port, then go on with ``eg_ready`` random. ``emit_run.sh``
now prints its result lines with ``grep -m 20``, because ``head`` closing
the pipe under ``pipefail`` ended the script with status 141 at the first
run with many errors, before the one-lane, inject and Icarus runs.

The sequencer bench drives ``egress_hold`` low. ``seq_run.sh`` counts a run
as failed only on the bench's own ``FAIL:`` line, so a run that timed out or
never started fails the script whatever was expected of it.

The packer miter gives both packers one free ``egress_hold`` input and
asserts that their ``hold_core`` outputs match, beside the other outputs.
The implementation plan's proof paragraph (Verification) names the new input
and output. The Murphi models do not model the hold and were not changed.

After
-----

.. list-table:: Results at de9be7c (before) and 452a569 (after)
   :header-rows: 1

   * - step
     - before
     - after
   * - ctrl unit bench, Verilator and Icarus
     - not built
     - ``CTRL PASS 749 checks`` in each
   * - ctrl wrong-ID run
     - passed with no binary
     - fails on the ``ID`` read, 3 of 749 checks
   * - ctrl full block, Verilator and Icarus
     - ``CTRL FAIL 1 of 50 checks``
     - ``CTRL PASS 57 checks``
   * - ``ctrl_run.sh``
     - 3 of 7 steps, exit 1
     - 7 of 7 steps, exit 0, 48 s
   * - emit two lanes and one lane (Verilator)
     - not built
     - PASS, see the hold lines below
   * - emit inject, Icarus, synthesis
     - not run
     - wrong beat 100 caught, PASS, 22,643 cells
   * - ``emit_run.sh``
     - exit 1 after lint
     - exit 0, 106 s
   * - seq Icarus
     - no verdict at 600 s
     - PASS, 9,710 events and 9,206 messages
   * - seq Icarus cut paths self, up, wb and copy
     - no verdict at 600 s, counted as caught
     - ``FAIL:`` with 3,802, 4,441, 4,402 and 3,519 errors
   * - seq Icarus backlog cut, Verilator, Verilator copy cut
     - ``FAIL: 1956 errors``, PASS, ``FAIL: 5040 errors``
     - the same
   * - ``seq_run.sh``
     - exit 1, 50 min 38 s
     - exit 0, 83 s
   * - Murphi models (seven targets)
     - pass
     - pass with the same state counts (12,118,500 for the message model,
       406,545 for the pipeline model)
   * - ``funnel-edge``
     - FAIL at step 1 on ``disp_ready`` and ``take``, 14 s
     - PASS by PDR, 4 min 46 s
   * - ``funnel-window``
     - FAIL at step 1 on ``disp_ready`` and ``take``, target failed
     - FAIL on the data assertion at step 5, 4 min 3 s
   * - ``cut-bound``, ``cut-small-mss``
     - PASS, FAIL as expected
     - the same
   * - ``make model``
     - exit 2 (two threads)
     - exit 0, 12 min (four threads)

The hold lines of the emit runs::

    hold: 8 rounds, 40 beats owed at the sets, 4 sets with a beat waiting on the port, 3950 messages, 7169 beats, 0 errors
    hold: 8 rounds, 30 beats owed at the sets, 4 sets with a beat waiting on the port, 3950 messages, 7155 beats, 0 errors
    hold: 2 rounds, 9 beats owed at the sets, 1 sets with a beat waiting on the port, 478 messages, 1014 beats, 0 errors

The first is at two lanes, the second at one lane and the third is the
Icarus run. The Verilator sequencer run gives the same counts as before, as
it should, since Verilator had tied the open input low.

Bad inputs
----------

Every new or changed check was seen to fail. For the benches we copied
``rtl/``, ``tests/unit/`` and ``tb/models/`` into a folder of the build
directory, made one change in the copy's RTL and ran the copy's own script,
which works in its own tree. Every one of these runs ended with exit 1.

.. list-table:: Control bench (``ctrl_run.sh``)
   :header-rows: 1

   * - change in ``ore_ctrl.sv``
     - steps failed
     - first line
   * - ``ID_VALUE`` left at 0x4F524502
     - 4 of 7
     - ``read 000: got 4f524502, expected 4f524503``
   * - ``ADDR_CONTROL`` at word 3 (0x00C)
     - 4 of 7
     - ``read 008: rresp 2, expected 0``
   * - the bit written whatever ``wstrb[0]``
     - 2 of 7 (unit bench)
     - ``read 008: got 00000000, expected 00000001``
   * - the bit's reset removed
     - 4 of 7
     - in Icarus ``control output unknown after reset`` with the bit x, in
       Verilator ``egress_hold 1 after control reset, expected 0``
   * - the bit also cleared by ``core_busy``
     - 4 of 7
     - ``egress_hold went 0 away from a write response``, then
       ``egress_hold 0 after core reset, expected 1``
   * - ``CONTROL`` reads 0
     - 4 of 7
     - ``read 008: got 00000000, expected 00000001``
   * - the output one control cycle behind the register
     - 2 of 7 (unit bench)
     - ``egress_hold went 1 away from a write response``

.. list-table:: Emit bench (``emit_run.sh``), first line of the two-lane run
   :header-rows: 1

   * - change
     - first line
   * - the packer's take ignores ``hold_core``
     - ``message taken while held``
   * - the take gated by ``egress_hold`` instead of ``hold_core``
     - ``message taken while held`` (edge 1 of a clear), then ``take expected
       at cycle 10855, edge 2 of the clear, last take at cycle 10854``
   * - the take held one more cycle after ``hold_core`` falls
     - ``take expected at cycle 10855, edge 2 of the clear, last take at
       cycle 10791``
   * - two flops from ``egress_hold`` to ``hold_core``
     - ``hold_core 0 with the bit 1 a cycle earlier``
   * - the packer stops cutting while held
     - ``1 beats of taken messages still owed while held``
   * - ``eg_valid`` masked by ``hold_core``
     - ``2 beats of taken messages still owed while held``
   * - ``eg_valid`` low in the first held cycle only
     - ``beat withdrawn or changed before eg_ready``

Each emit case also failed its one-lane and Icarus runs. Before the
``grep -m`` change the first and the sixth case had stopped the script with
status 141 after the two-lane run.

For the proof we copied ``rtl/``, ``formal/``, ``model/`` and
``tests/unit/``, made the packer copies with the ``model/Makefile`` rules,
changed the copied ``ore_packer_mutant.sv`` alone and ran ``sby`` on
``funnel_mutant.sby edge``. With two flops ahead of ``hold_core`` the proof
failed at step 1 on ``packer_miter.sv:136`` (``hold_core``) in 12 s. With
the take ignoring the hold it failed at step 1 on ``packer_miter.sv:137``
(``disp_ready``), which shows the shared input taking both values. The
window twin of ``make model`` failed on the data assertion as above.

The two script rules were applied to the logs of the runs before the change.
The sequencer rule gave ``no verdict`` for the Icarus run and for the self,
up, wb and copy cuts, and status 1. The wrong-ID rule gave ``no ID
failure`` for the run whose binary was missing.

Not run or not checked
----------------------

- The sequencer script with the hold input left open was not run again under
  the new rule, because its six Icarus runs take an hour of time-outs. The
  rule was applied to the logs of the run before the change instead.
- The sequencer bench holds the input low only. The effect of the hold on the
  backlog estimate is left to the testbench and its hand mutants (run record
  bench-rev3), and no unit bench checks it.
- The control bench does not see the core flop or the packer, and the emit
  bench does not see the control registers. The path between them is checked
  only by the top-level testbench.
- The PDR proof took between 4 min 35 s and 4 min 55 s in three runs on
  revision 3. It was not timed on revision 2 on this machine, so the change
  against the plan's 3 to 4 minutes is not known.
- The sign-off command, ``make bench``, ``make hold-mutants``, the gate-level
  runs and CI were not run.
