Timing constraints
==================

Dronero-ORE has two clocks and two modes. In functional mode (``func``)
``clk_core`` runs at 850 MHz and ``clk_ctrl`` at half that, both created on
their own ports with rising edges aligned. In scan shift (``shift``) both clock
ports carry the 100 MHz tester clock. The constraints are in ps and fF, as the
ASAP7 Liberty is.

.. list-table:: Files
   :header-rows: 1

   * - file
     - contents
   * - ``constraints/func.sdc``
     - functional mode, also read by the flow
   * - ``constraints/shift.sdc``
     - scan shift, read by sign-off only
   * - ``constraints/common.tcl``
     - uncertainty, clock propagation, port drivers and loads, derates

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period (ps)
     - setup / hold uncertainty (ps)
   * - func
     - ``clk_core``
     - 1,176
     - 35 / 10
   * - func
     - ``clk_ctrl``
     - 2,352
     - 35 / 10
   * - shift
     - ``clk_core``, ``clk_ctrl``
     - 10,000
     - 35 / 10

In shift we keep one clock for each port under its functional name, so that
each tree keeps its own mean arrival for the port delays.

The flow sources ``func.sdc`` a second time once the tree is built, with
``::clock_tree_built`` set to 1. The clocks are then propagated, and the port
delays take a reference pin at the mean clock arrival. Every command in the
files can be repeated, so the second read replaces the first.

Between the two clocks
~~~~~~~~~~~~~~~~~~~~~~

No clock group and no exception is set between ``clk_core`` and ``clk_ctrl``.
The timer relates them through their aligned edges and takes the tightest
pair, which is one core period in each direction. A core flop launched at
1,176 ps is captured by ``clk_ctrl`` at 2,352 ps, and a control flop launched
at 0 is captured by ``clk_core`` at 1,176 ps. This is right for the design
because every crossing runs from a flop to a flop:

- control to core: ``u_ctrl.cmd_req``, the command word ``u_ctrl.cmd`` and,
  from revision 3, the egress hold ``u_ctrl.egress_hold``, which one flop
  beside the packer, ``u_emit.u_packer.hold_core``, samples every core cycle,
  and which the backlog estimate also reads, into ``u_seq.ev_ready`` and the
  tail register ``u_seq.admission.tail``,
- core to control: the counters in ``u_counters``, ``u_seq.cmd_ack``,
  ``u_seq.sweep_active`` (the busy signal) and ``u_seq.read_record`` and
  ``read_profile``.

The command uses a level handshake (``cmd_req`` held until the write finishes,
``cmd_ack`` held until ``cmd_req`` falls), so neither side depends on which
core edge sees a change. The egress hold is a level that software changes
seldom. The packer's take reads only the sampling flop. The backlog estimate
reads the flop for the current cycle and the bit itself for the next one,
which is the value the flop takes at the next core edge. The bit changes only
at a ``clk_ctrl`` edge, which is also a ``clk_core`` edge, so every core cycle
sees one value of it. No input port reaches a flop of the other clock
combinationally, no flop reaches an output of the other clock, and no path runs
from an input to an output.

Note that the plan pads the ``clk_ctrl`` tree to 420 ps against 350 ps on
``clk_core``. Core-to-control paths then need about 80 ps of data delay for
hold, which the flow's hold repair must add, and control-to-core paths lose
70 ps of setup.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` (clock ports too) and every
output is loaded with 5 fF. The delays count from the mean clock arrival at the
registers, through ``at_mean_arrival`` in the sign-off helper. The minimum
delay is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - outside (ps)
     - inside (ps)
   * - func
     - ``ev_valid``, ``ev_data``, ``ev_ready``
     - ``clk_core``
     - 590
     - 551
   * - func
     - ``eg_ready``, ``eg_valid``, ``eg_data``, ``eg_side``
     - ``clk_core``
     - 470
     - 671
   * - func
     - ``axi_*``
     - ``clk_ctrl``
     - 1,290
     - 1,027
   * - func
     - ``scan_en``, ``scan_in``
     - ``clk_core``
     - 590
     - 551
   * - func
     - ``scan_out``
     - ``clk_core``
     - 470
     - 671
   * - shift
     - every port but clocks and resets
     - ``clk_core`` (``axi_*`` on ``clk_ctrl``)
     - 2,000
     - 7,965

The inside figure is the period less the outside delay and the setup
uncertainty: 1,176 - 590 - 35 = 551 ps for events, 1,176 - 470 - 35 = 671 ps
for egress and 2,352 - 1,290 - 35 = 1,027 ps for AXI4-Lite. It covers the wire
from the pin, the logic and the flop's setup (or its clock to output).

Once the tree is built, the derates take a further share. An input delay is
added to the late arrival at the reference register, while the capturing flop
is clocked on its early arrival, and the timer gives no common-path credit
between the two. An input therefore loses the late-to-early spread of the tree,
about 10% of the insertion delay, or 35 ps of the 551 at the planned 350 ps.
An output is launched on the late arrival and checked against the late arrival
at the reference, so a launching flop at the mean latency loses nothing, and
one above it loses the difference. As an example, we read ``func.sdc`` on a
small netlist whose clock passed a chain of 16 ``BUFx12f`` cells (about 500 ps
at SS). For ``ev_valid`` the capturing flop was clocked 76 ps ahead of the
reference arrival with the derates, and 26 ps ahead without them (the early and
late slews differ). For ``ev_ready``, launched by a flop at the reference
latency, the two arrivals were equal.

The one ``clk_ctrl`` scan chain is timed against ``clk_core`` in func as well.
With the clocks related this is the tighter case, so no second set of delays is
needed.

Derates
-------

Cells and nets are derated by 5% early and late. The fakerams have only a
typical view, which sign-off reuses at every corner, so their cell delays are
derated by 10% through ``set_timing_derate -cell_delay`` on their library
cells (``fakeram_256x64``, ``fakeram7_2048x39``).

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - mode
     - constraint
     - reason
   * - func
     - ``set_case_analysis 0 scan_en``
     - Functional value of the scan enable. It is applied only when sign-off
       reads the file (``::SIGNOFF_MODE`` set), so that the flow leaves
       ``scan_en`` free and repairs hold on the shift paths.
   * - shift
     - ``set_case_analysis 1 scan_en``
     - The enable is high for the whole shift, so only the chains and the
       clock gates' test enables are timed.
   * - both
     - ``set_max_delay 1176 -ignore_clock_latency`` from ``rst_core_n`` and
       ``rst_ctrl_n``
     - Both resets are asynchronous and reach only the first flop of their
       two-flop synchronizer. The interface counts the reset's effects in
       cycles from the pin (``eg_valid`` low within three core cycles), which
       holds while the pin reaches that flop within one core period. 1,176 ps
       is also the longest bound the specification allows.
   * - both
     - ``set_false_path -hold`` from the resets
     - An asynchronous pin has no hold relation to either clock.

The resets also carry a zero input delay on their own clock, without a
reference pin. It only gives ``check_setup`` a clock for each input, and
leaving the reference pin out keeps the tree's latency out of the bound.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
   * - sign-off, early (lock, sdc, constrained, exceptions)
     - synthesis netlist, 50,456 cells
     - PARTIAL, every check run passed (sdc 23 of 23, constrained 19 of 19,
       exceptions 3 of 3)
   * - sign-off, early, with the reset bound at 2,352 ps and one reason
       removed
     - synthesis netlist
     - FAIL on sdc (limits) and exceptions (reasons), as intended
   * - OpenSTA ``check_setup -verbose``, func, SS, ideal clocks
     - synthesis netlist
     - clean
   * - OpenSTA ``check_setup -verbose``, shift, SS
     - synthesis netlist
     - 1,984 unconstrained endpoints, see below
   * - crossing paths, func, SS, ideal clocks
     - synthesis netlist
     - 33,950 paths core to control, worst slack 774 ps, and 752 paths
       control to core, worst slack 663 ps, all flop to flop
   * - sign-off crossings
     - synthesis netlist in an unplaced database
     - PASS, 5 of 5 (each reset reaches only ``u_sync_core.first`` or
       ``u_sync_ctrl.first``, in func and in shift)

The shift result is a limitation of OpenSTA rather than of the constraints.
An ``ICGx1`` whose ``SE`` is held at 1 passes no rising edge there, so the
registers behind the stage clock gates launch nothing and their loads show as
unconstrained. The same netlist without the case analysis gives a clean
``check_setup``, and sign-off, which times such registers, finds no
unconstrained endpoint in shift.

Both resets share one ``[[crossing]]`` entry (scheme ``reset``) for every
mode. No mode bypasses the synchronizers, and the scan mux sits inside each
flop. An entry for shift alone would match nothing once the flops are swapped
for scan flops, because sign-off does not search a mode that only shifts the
chains (seen on a scan-swapped floorplan database).

Not checked yet: the crossing check on the final netlist, slack with a built
tree and extracted parasitics, and the reference pins that only a whole
sign-off run judges.
