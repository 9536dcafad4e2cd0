Second layer RC fit and stage drift
===================================

This run works on copies of the signoff-02 databases (place, cts, groute,
route and final) and on that run's sign-off SPEF at SS. It tries three
changes to the global-route estimate, each measured on the same global-route
database, and looks into the two worst drifts of the stage-margin table. No
detailed route was run.

References
----------

Every global-route figure comes from ``scripts/rc_fit.tcl`` (estimate step)
on the signoff-02 ``groute.odb``: ``estimate_parasitics -global_routing``,
``func.sdc`` with the tree built, func mode at SS. The sign-off WNS of
+6.1 ps is measured after the ECO's swaps. The global-route database holds
the netlist before those swaps, and on the same routed wires before the swaps
the ECO read -53.5 ps (``eco setup: before`` in its log). We give the gap to
both, because only the second compares like with like.

Note that a flow run ends global route with ``repair_timing -setup_margin
40``, so its own global-route WNS sits near +40 ps whatever the layer values
(40.1 ps in signoff-02 and in the second global route below). The
correlation figure only means something on one fixed database, as here.

Where the error is
------------------

``rc_fit.py split`` takes each signal net over 20 um, its guide lengths by
layer from the estimate session and its routed lengths by layer, and splits
the ratio of estimated to extracted capacitance into two factors: a length
factor (the estimate against the estimate's own values on the routed wires)
and a value factor (those routed wires at the estimate's values against the
extraction). With the kit's values::

    7590 signal nets over 20 um; estimate within 10% on 43.1%
                                        all  outside 10%
    length dominates                    909          359
    per-micron value dominates         6681         3960
      length part  +0.3%  (5th to 95th -3.0% to +12.1%)
      value part   -6.5%  (5th to 95th -23.1% to +35.3%)
      nets within 10% on length alone 94.4%, on value alone 47.2%

The value dominates on 6,681 of the 7,590 nets and on 3,960 of the 4,319
outside 10%. The guides carry the length well: the median net's guide is
1.01 times its routed length, and only M2 and M4 differ much (guide over
routed 1.75 on M2 and 0.80 on M4, so the detailed router puts on M4 much of
what the global router had on M2). M2 and M4 have nearly the same kit
capacitance, so that shift barely moves the total.

The value is the problem, and per-layer values can only fix its mean. The
extracted capacitance per routed micron spreads from 0.126 to 0.217 fF/um
(5th to 95th percentile). Pin count, via count, the layer mix and the net's
place on the die (a 5 by 8 grid) each explain less than a tenth of that
spread. It is the coupling to the actual neighbours. Even a least-squares fit
on the routed lengths reaches only 56% of nets within 10%, and a direct
search for the per-layer values that count the most nets on the estimate's
lengths stopped at 60%. The 90% target cannot be met with one value per layer.

Attempt 1: values fitted to what the estimate sees
---------------------------------------------------

The first fit (rcfit-01) took the routed lengths, but the estimate works from
the guides. ``rc_fit.py refit`` takes each net's guide lengths, scaled so that
at the estimate's values they give the estimate's capacitance, and fits the
capacitance per layer to the extraction with each net weighted by its
absolute relative error. Resistance stays at the kit's value.

.. list-table:: Capacitance per layer (fF/um)
   :header-rows: 1

   * - layer
     - kit
     - rcfit-01
     - attempt 1
     - attempt 3
   * - M2
     - 0.1845
     - 0.1673
     - 0.1595
     - 0.1595
   * - M3
     - 0.1540
     - 0.1683
     - 0.1783
     - 0.1783
   * - M4
     - 0.1894
     - 0.1749
     - 0.1758
     - 0.1758
   * - M5
     - 0.1716
     - 0.1684
     - 0.1823
     - 0.2093
   * - M6
     - 0.1761
     - 0.1100
     - 0.1035
     - 0.1345
   * - M7
     - 0.1470
     - 0.1858
     - 0.1929
     - 0.2161

M2 comes out low, which takes up the global router's extra M2. This brought
57.3% of nets within 10% and a global-route WNS of +23.4 ps. With the
resistances of the routed fit as well the WNS went up to +36.0 ps, further
from sign-off, so the refit leaves resistance alone.

Attempt 2: global-route layers as the detailed router uses them
----------------------------------------------------------------

We routed a copy of the signoff-02 ``cts.odb`` with the global part of
``flow/lib/route.tcl`` at three threads, adding
``set_global_routing_layer_adjustment M2 0.6`` after the stage's 0.25 on
every layer. It took 28.7 minutes and 3.2 GB. M2 demand fell from 204,294 to
141,511 and M4 rose from 98,955 to 150,945, and the long nets' guide over
routed length went from 1.75 to 1.26 on M2 and from 0.80 to 1.10 on M4.

The repair at global route changes the netlist, so we compared the 7,512
long nets that kept their name and pin count (66 left out). Against the
signoff-02 routed wires of those nets the share within 10% went from 42.9%
to 43.6% with the kit's values and from 56.9% to 55.2% with attempt 3's
values, and the nets within 10% on length alone fell from 94.4% to 89.1%.
These wires were routed from the old guides, so a detailed route from the new
guides would move them too and the length figure is not a fair judge. The
WNS cannot be compared with sign-off, because the netlist after repair is not
the one that was signed off. The stage's own figures were -54.7 ps before
repair (against -62.2 ps in signoff-02) and +40.1 ps after, the repair
margin in both. This is not taken into the flow.

Attempt 3: top layers set for their long wires
-----------------------------------------------

The worst path that global route missed (below) runs on long M5 and M7 wires
whose capacitance per micron is well above the layer's median, because they
run beside other long wires of the same tree. Nets routed mostly on M5, M6 or
M7 have extracted over fitted capacitance at 1.15, 1.30 and 1.12 at the 75th
percentile. The refit now scales those three layers by that factor, which is
the default of ``rc_fit.py refit``. The share within 10% stays at 56.9% and
the global-route WNS drops to -5.2 ps.

Results
-------

.. list-table:: Signoff-02 global-route database, 7,590 signal nets over 20 um
   :header-rows: 1

   * - layer values
     - within 10%
     - median error
     - global-route WNS (ps)
     - gap to sign-off +6.1
     - gap to routed -53.5
   * - kit (the flow before this run)
     - 43.1%
     - -5.6%
     - +40.1
     - +34.0
     - +93.6
   * - rcfit-01 fit
     - 50.8%
     - -5.0%
     - +47.1
     - +41.0
     - +100.6
   * - attempt 1
     - 57.3%
     - -1.5%
     - +23.4
     - +17.3
     - +76.9
   * - attempt 3
     - 56.9%
     - +2.2%
     - -5.2
     - -11.3
     - +48.3

Attempt 3 improves both figures against the kit's values and has the
smallest WNS gap, so its values went into ``flow/dronero_ore/layer_rc.tcl``,
which the global-route stage now reads. That changes the groute stage hash
(f43343d2 to 90dc151c, the layer file is now one of its inputs) and the route
hash (f2bd949e to 3e347151, because ``route.tcl`` changed). Every other stage
hash stays. ``make rc-fit`` on copies of the same databases, starting from
the new file, refitted to within 0.003 fF/um of it (56.4%, -3.7 ps), and
fails only on the 90% target.

A capacitance for vias or for the wire from each pin to its gcell centre was
not possible. ``set_layer_rc -via`` takes no capacitance (EST-0206), and a
capacitance of 1 fF/um on M1 left every estimated net unchanged, so the
estimate puts no capacitance on that wire.

Placement to tree
-----------------

Of the 26,614 endpoints timed at both stages, 520 lose more than 100 ps
between placement and the tree. The stage gates' enables are only six of
them. We took every one apart into launch and capture clock, data path and
hold buffers (instances named ``hold*`` on the path after the tree).

.. list-table:: Endpoints losing more than 100 ps, placement to tree
   :header-rows: 1

   * - endpoints
     - count
     - median loss (ps)
     - worst (ps)
     - cause
   * - register D, mostly behind the event inputs
     - 285
     - 193
     - 227
     - a median of 6 hold buffers added by the tree's hold repair
   * - scan SI
     - 188
     - 111
     - 153
     - a median of 4 hold buffers on the chain
   * - packer ``sp_side`` D
     - 41
     - 107
     - 108
     - capture clock 70 ps earlier than launch
   * - stage gate ENA
     - 6
     - 164
     - 563
     - early gate clock and the enable's buffer tree to the clones

After the tree, the gates' clock pins arrive at 254 to 305 ps while the
registers' mean is 336 ps (clk_core), because the tree balances the
registers behind each clone and not the gate pins. The tree stage also clones
each gate into up to 61 copies spread over its registers, and the repair
after cloning buffers each enable to its clones. That tree measured up to
421 ps for ``u_emit.u_packer.u_sp_gate`` and ``u_emit.u_checksum.u_ck_gate``
(47 and 52 clones), which share one enable. Placement sees neither.

``scripts/gate_latency.tcl`` reads a tree database and writes an SDC
fragment for placement: each gate's CLK pin gets the latency of its earliest
clone relative to the clock's mean insertion, and its GCLK pin gets zero
again, because ideal latency on a pin carries on to the sinks behind it.
With ``GATE_ENABLE_TREE=1`` the early (``-min``) latency also carries the
enable tree. ``stage_margins.tcl`` reads the fragment at placement with
``MARGIN_PLACE_SDC``. On ``place.odb`` it gave:

.. list-table:: Gate enable setup slack (ps)
   :header-rows: 1

   * - endpoint
     - placement
     - with latency
     - with latency and enable tree
     - after the tree
   * - ``u_emit.u_packer.u_sp_gate.u_cell/ENA``
     - 680.5
     - 605.4
     - 184.6
     - 117.2
   * - ``u_emit.u_checksum.u_ck_gate.u_cell/ENA``
     - 680.5
     - 605.5
     - 184.5
     - 118.6
   * - ``u_emit.g_lane[1].u_format.u_pass1_gate.u_cell/ENA``
     - 202.2
     - 121.2
     - -174.6
     - 29.6
   * - ``u_emit.g_lane[0].u_format.u_pass1_gate.u_cell/ENA``
     - 182.8
     - 101.4
     - -187.2
     - 27.9
   * - ``u_emit.g_lane[1].u_format.u_pass2_gate.u_cell/ENA``
     - 451.2
     - 370.8
     - 28.5
     - 329.5
   * - ``u_emit.g_lane[0].u_format.u_pass2_gate.u_cell/ENA``
     - 451.1
     - 370.3
     - 18.7
     - 349.9

Over all 53 gate enables the latency alone moves the median drift from -40.5
to +8.3 ps, but the worst stays at -488 ps and two gates still lose more than
100 ps, because the enable tree is most of their loss. With the enable tree
as well no gate loses more than 67 ps, but the pass gates come out 200 to
300 ps too pessimistic, probably because the tree stage's repair also speeds
up the logic ahead of the enable. No other endpoint moved by more than 1 ps, and the
placement WNS stays at -108.3 ps with the latency alone (-216.2 ps with the
enable tree, on ``u_emit.u_egress.u_skid_gate.u_cell/ENA``). The fragment
is not in the flow. To take it, ``flow/lib/place.tcl`` would source it after
``read_constraints``, and it would join the place and report hashes.

The hold buffers are the tree stage doing its job on paths that placement
times with ideal clocks and no hold repair. The margin at placement has to
cover them, or placement would need a hold estimate of its own.

Global route to sign-off
------------------------

The worst loss from global route to sign-off, -110.6 ps, is on the packer's
``sp_data`` registers, behind the funnel selects. The worst setup path before
the ECO (``pack_lane`` to ``sp_data[420]``, -53.5 ps) read +49.8 ps at global
route. Most of the 103 ps is on four nets:

.. list-table:: Nets of that path (fF)
   :header-rows: 1

   * - net
     - route
     - estimate, kit
     - estimate, attempt 3
     - extracted
     - stage delay gained at sign-off (ps)
   * - ``net7982`` (``place7983`` to ``_57953_``)
     - 147 um, 137 um of it on M7
     - 21.9
     - 31.5
     - 34.9
     - 42
   * - ``net9505`` (``place9506``)
     - 130 um, 104 um on M5
     - 22.2
     - 26.1
     - 23.0
     - 29
   * - ``_26691_`` (``_60405_``)
     - 67 um, 57 um on M5
     - 11.7
     - 13.7
     - 14.9
     - 15
   * - ``net9483`` (``place9484``, fanout 41)
     - 77 um on M2 and M3
     - 13.0
     - 13.3
     - 14.1
     - 13

The guides have the right length and layer on every one of them (147.2 um
guide against 146.6 um routed for ``net7982``, both on M7), and ``net7982``
has two pins, so pin access is a small part of it. On ``net7982`` and
``_26691_`` the capacitance per micron is what differs: 24 fF of
``net7982``'s 35 fF is coupling, 16 fF of it to ``net7647``, another 137 um
M7 wire of the same select tree routed alongside it. The 41-pin select net is
within 8%, so its tree is not the cause.

With attempt 3's values global route sees 37 ps of the 103 ps on this path
(+12.6 ps). We did not explain the rest. With the kit's values ``net9505`` and
``net9483`` agree within 8% in both resistance and capacitance and still
gained 29 and 13 ps,
and ``net7982`` still reads 83 ps at ``_57953_`` against 112 ps routed with
nearly the same R and C, so the estimate's reduced network may load these
drivers more lightly than the extracted one. Over all endpoints the drift from global route to sign-off
goes from a worst of -110.6 to -53.8 ps and a 5th percentile of -35.8 to
-9.7 ps, with no endpoint losing more than 100 ps (3 before).

To avoid the coupling, those select wires could get a spacing rule, as the
clock trunk does, so that the router keeps the neighbour a track away.
Buffering long wires at global route is a poor fit here:
``repair_design -max_wire_length 80`` on the global-route database put 1,458
buffers into 1,341 nets, and the resizer warns that anything under 151 um
adds delay on this kit (RSZ-0065). Neither was routed.

Checks seen to fail
-------------------

* ``rc_fit.py split`` with a slack table as the guide lengths (``FAIL: ...
  unreadable row``) and with a missing guide file, exit 1 each.
* ``rc_fit.py refit`` with no net over the length limit (``FAIL: only 0 long
  signal nets ...``) and with M1 as an upper layer (``FAIL: only 0 nets run
  mostly on M1``), exit 1 each.
* ``gate_latency.tcl`` with a missing database, and on ``place.odb``:
  ``ERROR: no gate clones in ... which is not a tree database``. It passed
  silently on the placement database at first, which is why that check is
  there.
* ``stage_margins.tcl`` with a missing ``MARGIN_PLACE_SDC``, exit 1.
* ``make rc-fit`` fails as it should on the 90% target (56.4%).

Not run
-------

* No detailed route, so attempt 2 and both fixes for the funnel wires are
  judged on the estimate only, and the new layer file has not been through
  a whole run.
* Our placement session reads a WNS of -108.3 ps where the signoff-02
  record has -45.0 ps on the same database, and we did not find why. All
  placement and tree figures above come from our own sessions.
* The gate fragment is not in the flow.
