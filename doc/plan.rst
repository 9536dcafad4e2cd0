Dronero-ORE implementation plan
===============================

Dronero-ORE is the exchange gateway's order-response encoder. It takes
acknowledgments, fills, rejects and cancel confirmations from order processing,
gives each one the next outbound sequence number of its session, formats it as
a length-prefixed binary message of 40 to 128 bytes, and packs the messages into
TCP segment payload beats for the offload block. It is one flat ASAP7 block,
``dronero_ore``, clocked at 850 MHz, with eight session-record SRAMs, one
profile SRAM and about 54,000 placed instances at placement.

This page is the specification of how the block is built: pipeline, memories,
clocks, floorplan, power and the budgets behind them. What is seen at the ports
and registers is in the Dronero-ORE interface specification, which wins where
the two differ.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk_core``
     - 1,176 ps
     - gateway PLL, south-west corner
     - events, sequencer, lanes, packer, egress, counters
   * - ``clk_ctrl``
     - 2,352 ps
     - divided from the core clock beside the block, edges aligned
     - AXI4-Lite slave and its registers

Both clocks are created on their ports, so the timer relates them. Every path
between the two is registered at both ends and is timed at one core period.
Nothing inside the block divides a clock. In the shift mode both clock ports
carry the 100 MHz tester clock and ``scan_en`` is high.

Pipeline
--------

An event accepted at core edge 0 that meets no queue has its first beat
transferred at edge 8. Each stage is one register.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - IN
     - ingress register; bank and row from the session; lookup of the session
       among the records in flight and in its bank's write buffer; SRAM
       addresses driven
   * - 1
     - RD
     - the SRAMs sample the address; on a hit the bank read is skipped and the
       buffer entry that hit is copied into an RD register
   * - 2
     - MX
     - 8:1 bank mux and the newest copy of the record; profile fields; message
       length from type and dialect
   * - 3
     - UP
     - record update: sequence + 1, ring offset + length, segment fill with the
       end and split at the MSS
   * - 4
     - F1, WB
     - formatter pass 1 (message bytes 0 to 63); the WB register takes the
       record
   * - 5
     - F2, SP
     - pass 2 (bytes 64 to 127); the packer cuts the first beat from pass 1;
       the record enters the write buffer
   * - 6
     - CK
     - ones'-complement sum of the beat's 32 words
   * - 7
     - EG
     - egress register and skid entry
   * - 8
     -
     - first beat transferred with ``eg_ready`` high

Record update
~~~~~~~~~~~~~

The loop that must close in one cycle is the UP register, one 2:1 mux, the
32-bit incrementer, the 21-bit ring adder, the 12-bit fill arithmetic and the UP
register again. The UP register feeds itself through that mux, so the next event
of the same session, one slot behind, sees the updated record. Every other
source is chosen at MX one cycle earlier, newest first: the UP register for an
event two slots ahead, the WB register for three, the copy taken at the lookup,
and then the SRAM. The copy is the WB register's record for an event four slots
ahead, or else the write-buffer entry that hit. The bank mux stays out of the
loop.

The copy of the buffer entry matters. Take event A of session S whose record
enters the buffer at edge 5, and event B of S accepted at edge 5. B's lookup
hits the buffer, so its read is skipped and the bank port is free, and the
buffer drains S into the SRAM at edge 6. Without the copy, MX would find S
nowhere in the cycle after. With it, B uses the entry as it was at the lookup.
The pipeline Murphi model found this case in the plan as first written, and
then a second one at a distance of four slots, where the record is in the WB
register at the lookup and only in the buffer at MX. Copying the WB register at
the lookup closes both.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - word
   * - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - next sequence [63:32], ring offset [31:11], segment fill [10:0]
   * - ``fakeram7_2048x39``
     - 1
     - 20.33 x 166.6
     - MSS [38:28], dialect [27:24], firm ID [23:0]

The bank is ``session[2:0]`` and the row ``session[10:3]``, so consecutive
sessions go to different banks. Each macro is single-ported and sits behind its
own wrapper. A read takes the port, so each bank has a four-entry write buffer
that drains in cycles with no read of that bank. A write to a row already in the
buffer replaces that entry, and an event whose session is found in flight or in
the buffer skips the read, so a burst of one session uses one entry. IN counts
the records bound for the event's bank between RD and the buffer, and an event
that would overfill it waits one cycle at IN while the port drains.

The macro output is unknown in a cycle when the macro is not enabled, so the
read word is registered at MX and never held in the macro. The kit's behavioural
models OR each write into the stored word, so we keep our own models of both
macros, with the same pins and a plain overwrite, for every simulation.

Formatter lanes
~~~~~~~~~~~~~~~

The lanes take messages alternately in event order. Each builds one message in
two passes of 64 bytes and accepts a message every other cycle, so two lanes
take one message per cycle. With ``LANES`` = 1 the event rate halves. The
layouts are fixed tables by type and dialect, so each output byte is a small mux
over field bytes and constants.

Packer and egress
~~~~~~~~~~~~~~~~~

The packer places a message at byte ``fill mod 8`` of its first beat and cuts
the beats, so a message of up to 56 bytes always fits one beat. A beat holds
bytes of one message and one segment. A beat's first byte keeps the parity of
its offset in the segment, so the offload block can add the beat checksums of a
segment directly. A profile load with an MSS of 1 to 127 is refused, so a
message splits at most once and takes one to four beats. The fill arithmetic is
12 bits wide because fill plus length reaches 2,174.

The checksum of 32 words takes most of a cycle at the slow corner, so it has a
stage of its own. The egress register has a skid entry, and ``eg_ready`` drives
the load enables of both directly so that a beat leaves exactly once.

Backpressure and latency
~~~~~~~~~~~~~~~~~~~~~~~~

IN to UP never stall once an event is past IN. A bypassable dispatch queue of
eight entries sits between UP and the lanes. SP, CK and EG advance when the skid
entry has space, and F1 and F2 advance when it has space and the packer is not
holding a multi-beat message. Each stage's flops sit behind clock gates whose
enables are these advance signals.

The latency target is 12 cycles from acceptance to the first beat with
``eg_ready`` high. The pipeline takes 8, so at most four cycles of extra beats
may lie ahead of an accepted event. We keep an estimate of the egress backlog:
the cycle at which the last beat already owed would be transferred, with
``eg_ready`` high from now on. Messages past UP count their real beats, and a
single register, the tail, holds their last beat. Events still between
acceptance and UP count two beats each, or four with the long hint, because an
unhinted message of up to 56 bytes takes two beats at most (one split). They
are counted afresh in every cycle from the stage they are in, and no event's
beats are placed before its own earliest first beat, 8 cycles after its
acceptance. An event whose beats were counted ahead of that point would pull
the events behind it earlier than the pipeline allows. ``ev_ready`` is high
only when everything ahead of the next event is gone by its cycle 12. With
``LANES`` = 1 the lane takes a message every other cycle, so the estimate
counts at least two cycles for each message.

A cycle in which a beat waits on ``eg_ready`` low does not reduce the
estimate. The current cycle's stall selects between two precomputed values of
the next ``ev_ready`` and of the tail, because a registered copy of it would
reach the estimate a cycle late. The skid entry costs the queue one more
cycle. The packer takes a message only while the entry is empty, and the entry
empties at the first edge with ``eg_ready`` high, so a message that reaches UP
while the entry is full is taken one edge later than one that finds it empty.
Its earliest first beat is then five cycles after UP rather than four. The
beats already cut do not lose that cycle, because the port sends the skid
entry's beat while the packer waits.

For example, four 40-byte messages accepted at edges 0 to 3 that all split take
eight beats, at edges 8 to 15. An acknowledgment accepted at edge 4 has its
first beat at edge 16, exactly 12 cycles later. An event offered at edge 5 would
have to wait for the acknowledgment too, counted at two beats until its UP, so
``ev_ready`` is low at edge 5 and rises once the estimate allows it.

The egress hold enters the estimate as a stall does. A cycle in which
``hold_core`` keeps the packer from taking does not reduce the tail, and the
next ``ev_ready`` allows for this cycle when ``hold_core`` is high and for the
next one when the ``CONTROL`` bit, which ``hold_core`` samples next, is set.
The decision in the cycle that ends at edge 0 of the clearing write is for an
event accepted at edge 1, so it counts the two held cycles still ahead. A
message kept back by the hold was placed behind the beats owed when it reached
UP, with at least the same cycles ahead as a message taken at once, and those
cycles do not run down while it waits. The skid entry can still fill under a
stall that starts after that, and the message then starts a cycle later than
it was placed, so a stall in the last held cycle adds one cycle to the tail
and to that cycle's decision.

For example, four hinted 128-byte messages of two beats each that reach UP
under the hold on an idle block take the tail to 11 (the first of them placed
four cycles after its UP, the other three behind it), and the tail holds 11
until the hold ends. With the clearing write at edge 0 they are taken from edge 2 and leave
at edges 6 to 13. In the cycle that ends at edge 0, 11 and the two held cycles
give 13, so ``ev_ready`` is low at edge 1. One cycle later the count is 12, and
an event accepted at edge 2 has its first beat at edge 14, 12 cycles after it.

The long hint reaches the ``ev_ready`` flop in the cycle of acceptance through a
small mux. Without it, four 128-byte messages accepted before UP sees the first
one would put the next event 16 to 20 cycles behind. After a long stall of
``eg_ready``, the estimate still counts every beat in the queue, so no event is
taken until the backlog has drained.

Control
~~~~~~~

The AXI4-Lite slave and its registers are in the ``clk_ctrl`` domain. A command
(profile load or read) crosses to the core on a four-phase handshake of
registered signals and enters IN as a pipeline slot of its own. A load writes
the profile SRAM in place of the read and sets the record at UP. A read returns
the record and profile that the event in its slot would have seen. Because
forwarding treats a command like an event, events accepted before it see the old
state and events after it the new. The counters live in the core domain, and the
control domain samples them directly because the clocks are related. After
``rst_core_n`` ends, a sweep writes every record and profile to zero in 2,048
cycles, with ``ev_ready`` low.

Resets
~~~~~~

Each reset is synchronized into its own domain by two flops in a synchronizer
wrapper, and every flop resets synchronously, because ASAP7 scan flops have no
reset pin. Every clock gate's enable is ORed with its domain's synchronized
reset, so that gated stages see the reset even with ``eg_ready`` held low. The
minimum length of four cycles of each reset's own clock covers the two
synchronizer stages, one edge with the reset acting through the gates, and one
edge of margin. The AXI port stays not ready while either domain is in reset or
the sweep runs. A reset of the control domain alone leaves the event traffic
running, and a command half across the boundary is taken whole or not at all.

Test
----

Every flop is a muxed-D scan flop (``SDFH*``, which has only QN, so chains
invert). There are 16 chains, 15 on ``clk_core`` and one on ``clk_ctrl``,
balanced in length and stitched by location after placement. A chain never
crosses a clock and never ends on a synchronizer's first stage. Clock gates are
``ICGx*`` cells behind a wrapper, with the test enable driven by ``scan_en``.
The scan ports stand in the RTL with ``scan_out`` tied low, and insertion after
synthesis rewires them.

Floorplan
---------

The core is a rectangle of about 1.6:1 with the long edge vertical, sized for
53% starting utilization: standard-cell area from synthesis plus the 9,005 um2
of macros, over the core. With an estimate of 8,000 um2 of cells the core is

.. math::

   A = (8{,}000 + 9{,}005) / 0.53 \approx 32{,}100\ \mathrm{um^2},\quad
   W = \sqrt{A / 1.6} \approx 142\ \mathrm{um},\quad H \approx 227\ \mathrm{um}.

The outline was computed this way from the synthesized netlist at RTL freeze
(7,352 um2 of cells) and is now fixed in the block's set-up: die 143.424 x
228.96 um (32,838 um2, aspect 1.596), core 139.104 x 224.64 um inside a 2.16 um
margin. A later netlist change moves the starting utilization (52.3% on the
frozen netlist), not the outline. The data flows west to east.

.. list-table::
   :header-rows: 1

   * - region
     - where
     - what
   * - ingress
     - west edge, full height, about 5 um
     - ``ev_`` pins, skid entry, IN
   * - bank column A
     - west of the channel
     - banks 0 to 3 stacked, mirrored so that their pins face east
   * - sequencer channel
     - between the columns, about 25 um
     - RD, MX, UP, WB, write buffers, dispatch queue, SRAM hold buffers
   * - bank column B
     - east of the channel
     - banks 4 to 7, pins facing west
   * - profile
     - behind column B, 5 um apart
     - the profile SRAM, pins facing west; its 91 nets cross column B on M5
       to M7
   * - lanes
     - strips of about 25 um north and south of the macro columns
     - lane 0 north, lane 1 south
   * - packer
     - east edge, full height
     - SP, CK, EG, skid entry, ``eg_`` pins over the whole edge on M4 and M6
   * - control
     - south-west corner
     - AXI slave, registers, counters, beside the clock entry

Four stacked banks are 168 um tall, which leaves about 60 um of the core height
for the two lane strips and the macro halos. The two bank columns, the channel
and the profile SRAM take about 84 um of the width, so the east strip keeps
only the packer. Every region is sized from the synthesized area of its
units and kept under about 60% at placement, since scan adds 11 to 13% and
repair up to 24% more. Macros keep a halo for pin access and sit on the
placement grid, and the columns stand clear of the core edge so that the ingress
rows keep their taps. Soft blockages keep the channel mouths from filling. The
packer region gets a density limit, because its 512-bit funnel is the most
congested logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ``ev_``
     - west
     - M4, M6
   * - ``eg_``
     - east, spread over the whole edge
     - M4, M6
   * - ``axi_``
     - south
     - M5, M7
   * - clocks and resets
     - south, at the west end
     - M5
   * - ``scan_``
     - north
     - M5

Spare cells
~~~~~~~~~~~

The block carries 33 clusters of spare cells, so that a late logic fix can be
made in metal and vias alone. A cluster is 20 cells packed into three rows,
3.24 by 0.81 um, and sits on a 25 um grid over the standard-cell area. One
column of the grid runs down the middle of the sequencer channel (x = 37.52 um)
and the rows are centred on the core height (y = 14.48 um and every 25 um
above). Each cluster is centred on its grid point, or on the nearest legal
place within 5 um. Of the 54 grid points, the 21 on the bank columns, the
profile SRAM and its gap have no legal place that close and get no cluster. So
there are six clusters along the south edge, six along the north edge, and
three in each of the seven rows between, one in the channel and two in the
packer.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - in a cluster
     - inputs tied to
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - TIELO (CLK, D, SI and SE)
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 3
     - TIELO
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 3
     - TIEHI
   * - inverter
     - ``INVx1_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 2 and 1
     - TIELO
   * - buffer
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 1 and 1
     - TIELO
   * - AOI21
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - TIELO
   * - OAI21
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - TIEHI
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - TIELO
   * - two-input mux
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - TIELO
   * - tie cells
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 and 1
     - none

Logic is RVT, the netlist's most common flavour, and the flops are the SDFH
master that every other flop of the block uses. The kit has no two-input mux,
so an AO22 stands in for one, with the select on A1 and, through a spare
inverter, on B1. All 33 clusters hold 660 cells and 77.5 um2, 66 of them flops
and 66 tie cells, which is 1.2% of the placed instances in run spares-01. NOR2 and OAI21 inputs go to the cluster's own TIEHI and every
other input to its TIELO, so each NAND2 and NOR2 rests with its series stack
off. A cluster's TIELO has 32 loads and its TIEHI nine. Outputs are left open.

Every spare carries the prefix ``spare_`` and its cluster's number:
``spare_07_nand2_1`` is the second NAND2 of cluster 7, ``spare_07_tielo`` its
TIELO, and ``spare_07_low`` and ``spare_07_high`` are its tie nets. The scripts
find spares by that prefix alone.

The list of every spare with its master, lower-left corner and orientation,
``flow/dronero_ore/spares.csv``, is generated from the grid database by ``make
spares-plan`` and committed. The placement stage builds the spares from it and
fixes them before global placement, which then places around them, and it stops
if a place is not legal. A legal place lies in a row, on the site grid and in
the row's orientation, clear of taps, blockages and the macros with their
halos. The packer's density limit is not a keep-out, since only global
placement reads it. The flops must also keep off the sites that a rail stack's
M3 patch touches, because their layout has M2 and the legalizer's blocked-layer
check (DPL-0010) fails such a cell there, as it did for 21 of the 66 flops of
the first plan in run spares-01. The generator writes the list only after
``check_placement`` has passed on the spares alone. Spares are kept by their
fixed placement and not by ``dont_touch``, which on a flop stops the clock tree
builder (ODB-0370).

The spare flops are on no scan chain until a fix uses one. The scan stitch
leaves them out, and the floorplan check and the scan shift simulation count
the unused ones apart. Their clock
pins are tied low, so ``check_setup`` lists 66 unclocked register pins, and the
placed-timing report counts these and fails on anything else. Sign-off's
early run takes them as tied clock pins and finds no register without a clock
(run spares-01).

A metal-only fix uses the nearest cluster. For each spare it needs, the via or
wire that joins an input to its tie net is cut, the input is routed to its new
driver, and the output is routed to the loads, which lose their old driver. To
add an AND of ``a`` and ``b`` ahead of a load, for example, NAND2
``spare_12_nand2_0`` takes ``a`` and ``b`` and inverter ``spare_12_inv_0``
drives the load. A spare flop takes its clock from a leaf net of its clock,
its SE goes on the scan enable, and it is spliced by metal into the nearest
chain of its clock. It goes ahead of a chain flop, taking that flop's SI
net on its own SI and driving the flop's SI from its QN, so the chain grows
by one and scan reaches the flop that the fix adds. Unused spare flops stay off every chain with all
inputs tied. Cells, places and the layers below the metal stay as they were,
which sign-off's ``frozen`` check can hold with ``keep = ["base_layers"]``
against the database before the fix.

A used spare keeps its instance name. The fix commits the spares that it uses
as ``flow/dronero_ore/eco_spares.csv``, one row for each pin of each used
spare (every input and the output), with the net that the pin is on after
the fix. Comment lines start with ``#``.

.. list-table::
   :header-rows: 1

   * - column
     - holds
     - example
   * - ``cluster``
     - the spare's cluster
     - ``07``
   * - ``spare``
     - the spare's instance name
     - ``spare_07_nand2_1``
   * - ``master``
     - its master, as in ``spares.csv``
     - ``NAND2x1_ASAP7_75t_R``
   * - ``gate``
     - the name of the patch gate that it becomes
     - ``read_id``
   * - ``function``
     - the gate's function: the master's name up to its drive strength
     - ``NAND2``
   * - ``pin``
     - the pin; a flop lists ``CLK``, ``D``, ``SE``, ``SI`` and ``QN``
     - ``A``
   * - ``net``
     - the net on that pin after the fix
     - ``u_ctrl_read_addr_low_n``

The spare, floorplan and scan shift checks read the list that ``ECO_SPARES``
names, by default the committed one. They hold each used spare to its rows
and take a used spare flop as an ordinary scan flop, which must be on a chain
of its own clock with its SE on ``scan_en``. Without a list, as in release
1.2, every spare must be unused.

Three checks guard the spares.

.. list-table::
   :header-rows: 1

   * - target
     - database
     - fails when
   * - ``make check-spares SPARES_STAGE=place`` (or ``cts``, ``groute``,
       ``route``, ``eco``, ``final``), or ``SPARES_DB=file``
     - any stage from placement on
     - a listed spare is gone, moved, has another master or orientation or
       is not fixed, an unused spare has an output on a net or an input off
       its tie net, a spare that the ECO's list uses (``ECO_SPARES``) has a
       pin on another net than the list gives, or a ``spare_`` cell is not
       listed
   * - ``make check-eco-spares``
     - none, the ECO's list only
     - a used spare is not in the spare list with that master and cluster,
       a gate sits on a spare of another function or on two spares, a spare
       serves two gates, or a pin of its master is missing or listed twice
   * - ``make check-spare-clock SPARES_DB=file``
     - routed
     - a clock net has an M1 or M2 wire or via over a spare

The clock check matters because the ECO route keeps every clock wire as it
is, so clock metal over a spare's pins can block a fix. Nothing in the flow
keeps clock wires off the clusters yet. On release 1.1's routed database, which
has no spares, the logic cells at 18 of the 33 cluster places lie under 55
clock shapes, M2 wires and V2 vias of leaf nets (run spares-01). The first
routed database with spares must pass this check before it can be released.

Clock tree
----------

The ``clk_core`` tree is built from a trunk on the upper signal layers that
runs from the south-west corner to the packer first, because the packer's flops
are the farthest loads. It is balanced to a mean insertion delay of 350 ps at
the slow corner with no more than 80 ps of skew, SRAM clock pins included. Each
stage clock gate is cloned at leaf level, one clone for each cluster of at most
12 flops within 60 um (half-perimeter), placed at the centre of its flops, and
every gated net is built and balanced with the tree. With 25 flops on an RVT
gate the first whole run had 1,642 gated clock pins over sign-off's 60 ps, so
the clones are LVT ICGx5 with 12 flops. The SRAM clock pins are taken off the
stock builder's macro tree, which arrives about 150 ps early, and each gets a
driver of its own: a copy of the nearest leaf driver on the same input net,
placed at the pin. Hung on a leaf net, the pin stretched that net to 97 um and
its flops' clock slew to 82 ps. Leaves are padded with BUFx12f buffers to
within 30 ps of the latest sink on the placement estimate, because routing
moved the earliest gated leaves about 25 ps earlier than estimated (92 ps of
skew at SS with 50 ps). The ``clk_ctrl`` tree stays in the south-west corner and
is padded to 420 ps, to balance with the neighbouring blocks.

Once the tree is built, the scan chains are stitched again, the flops of each
leaf driver together and the leaves in the order of their drivers' location,
so that a shift path crosses leaves once per leaf. This halved the hold cells
on SI pins (10,446 to 5,823 at the tree stage).

Power
-----

Signals route on M1 to M7, so the supply has the M1 and M2 rails and, above
them, straps on M8 and M9 only. The grid is one design from the rails up: every
rail has an M8 strap of its own net directly over it, M9 crosses every M8
strap, and short single-cut stacks join each rail to its strap and each SRAM
supply pin to the strap of its net above it.

.. list-table::
   :header-rows: 1

   * - level
     - what
     - size
   * - M1, M2 rails
     - on every row edge, VDD and VSS alternating every 0.27 um, cut around
       the macros
     - 18 nm
   * - M8 straps
     - one centred on every rail, of the rail's net, across the whole core and
       without a break over the macros
     - 0.144 um wide, 0.27 um pitch, 126 nm apart
   * - M9 straps
     - vertical, VDD and VSS alternating
     - 1.6 um wide, 5.4 um pitch for each net, 1.1 um apart
   * - V8
     - one row of cuts at every crossing of an M9 strap with an M8 strap of
       its net
     - 15 cuts of 40 nm on a 100 nm pitch
   * - rail stacks
     - M2 to M8, one cut on each level, under every second M9 strap of the
       net, shifted by one strap from one rail of the net to the next
     - 10.8 um apart along a rail, at least one on every piece of rail
   * - macro columns
     - M4 pin to M8, one cut on each level, with their own M5 strip
     - 48 for each net on a bank, 80 on the profile SRAM

M8 runs parallel to the rails, and that decides its width. A strap wider than
about 0.15 um would lie over a rail of the other net, and a stack rising from
that rail would pass through it. That is how the first grid shorted VDD to VSS
on M8. With one 0.144 um strap on every rail, the nets alternate on M8 exactly
as on the rails, and every stack ends on the strap of its own net right above
it. The 126 nm gap is wide enough for the technology LEF's spacing table
(40 nm at this width). The kit's deck adds M8.S.8, which wants 1 um beside any
edge of 1 um or more, and every pair of neighbouring straps breaks it (832
markers on the grid alone). Sign-off's drc check does not judge that rule, nor
V5.M6.AUX.2 and V7.M8.AUX.2, which the kit's own VIA56 and VIA78 cells break
once in every stack; a chip-level run of the full deck will show all three.
The M8 straps are drawn across the macros, which block only M1 to M4, so no
part of the core hangs on a single M9 strap.

pdngen builds the rails and their V1 arrays. The straps, V8 rows, stacks and
macro columns are drawn as special wires by procedures of the grid stage,
because pdngen cannot end a stack on a chosen strap, its default via arrays
break the deck's spacing above M6, and in a grid with the rails it takes the
gaps between parallel M8 straps for unpowered channels. The M9 straps carry
the block's supply pins.

Current and drop
~~~~~~~~~~~~~~~~

The limit is 3% per rail, 21 mV at 0.7 V, at the workload's power with 3 mW for
each bank and 5 mW for the profile SRAM: about 82 mA per rail, of which the
SRAMs draw 41 mA and the standard cells the rest. Sign-off's own figure for the
same window is higher, 5.45 mW for a bank, 7.4 mW for the profile SRAM and
113 mA in all, so the sizes below are checked at both. The sign-off solver
takes these resistances:

.. list-table::
   :header-rows: 1

   * - layer
     - resistance
   * - M1, M2
     - 1.268 and 0.832 ohm a square, 28 ohm/um for an 18 nm rail pair
   * - M8, M9
     - 0.40 ohm a square, 2.8 ohm/um for an M8 strap, 0.25 ohm/um for an M9
       strap
   * - V1 to V3, V4 and V5, V6 and V7, V8
     - 17.2, 11.8, 8.2 and 6.3 ohm a cut

The standard cells' 41 mA over 416 rails of a net and 139 um of rail is
0.7 uA/um along a rail. We allow three times that in the packer and the
channel, 2.1 uA/um. The drop then adds up as follows, at the worst spot of
each path:

.. list-table::
   :header-rows: 1

   * - path
     - worked out
     - drop
   * - rail between two stacks 10.8 um apart
     - 2.1 uA/um x 28 ohm/um x 10.8² / 8
     - 0.9 mV
   * - rail stack, V2 to V7
     - 23 uA through 2 x 17.2 + 2 x 11.8 + 2 x 8.2 = 74 ohm
     - 1.7 mV
   * - V8 row and M8 to the next M9 strap
     - the stacks sit under an M9 strap of their net, so M8 carries little
     - under 0.2 mV
   * - M8 and M9 from the bump
     - each net's M8 straps make a sheet of 1.5 ohm a square across and its M9
       straps 1.35 ohm a square along, and one bump feeds a tile of 50 x 50 um
       (VDD) or 50 x 57 um (VSS), about 9 mA at sign-off's power
     - 2 to 3 mV
   * - macro column
     - V4 + V5 + V6 + V7 = 40 ohm plus about 5 ohm of M5 strip, 162 uA in each
       of a bank's 48 columns at sign-off's 5.45 mW, 89 uA at 3 mW
     - 7.3 mV, 4.0 mV

Per strap, an M8 strap carries at most its own rail's current, 98 uA on
average and about 0.3 mA where the cells are three times as dense, and only as
far as the nearest M9 strap of its net, 2.7 um on either side. An M9 strap
carries 113 mA / 25 (VSS has 25 M9 straps and VDD 26), about 4.5 mA at
sign-off's power. With bump rows 50 um apart and uneven loads along the strap,
the worst strap carries about 0.9 mA each way out of its bump at the plan's
power and 1.3 mA at sign-off's, 2.2 and 2.5 mV along 25 um of strap at 0.25
ohm/um, which is part of the bump figure above.

The worst path is a bank's, about 11 mV or 1.6% at sign-off's power. At the
plan's 3 mW a bank needs 30 columns for each net to keep its columns under
6 mV, and the profile SRAM at 5 mW needs 50. Each M4 pin is fed only where
its column stands, so its far end adds up to 3.3 mV (about 15 um of pin at
5.08 ohm/um) when only some pins have a column. Every supply pin therefore has
a column of its own: 55 for each net on a bank and 217 on the profile SRAM.
A bank column then carries 78 uA at 3 mW and 148 uA at sign-off's 5.45 mW,
3.5 and 6.7 mV.

Stacks and via rules
~~~~~~~~~~~~~~~~~~~~

Every stack and column is one cut on each level, stacked at one point, because
the deck wants each V4, V5 and V6 cut exactly as wide as the metal above it,
and arrays under one pad break that. The kit's single-cut vias leave pads under
the minimum area on M3 to M7, so each level gets a patch along its own
direction.

.. list-table::
   :header-rows: 1

   * - rule
     - how the grid meets it
   * - V4, V5, V6 as wide as the metal above
     - the M5 strip is 24 nm wide like V4, the M6 patch 32 nm tall like V5,
       the M7 patch 32 nm wide like V6
   * - V6 at least 45 nm apart
     - one V6 in each stack, and stacks are at least 0.27 um apart
   * - V8 spacing and exact width
     - 40 nm cuts 60 nm apart, only in the rows at M9 crossings; stacks end on
       M8 and add no V8
   * - M8 feature length 40 nm
     - the V7 pad (54 x 40 nm) lies well inside its 144 nm strap, so no pad
       touches a strap edge
   * - minimum area, M3 to M7
     - patches of 18 x 44 (M3), 88 x 24 (M4), 24 x 88 (M5), 72 x 32 (M6) and
       32 x 72 nm (M7)

A rail stack sits on the M3 track nearest the centre of its M9 strap, so it
takes one M3 track for 80 nm. Neighbouring rails of a net rise under
different M9 straps, so on any one track the stacks are 1.08 um apart, and
the two nets' stacks are never closer than 2.7 um across.

Track loss
~~~~~~~~~~

A track is counted lost where a minimum-width wire on it would break the
spacing to a grid shape, over the shape's length and one spacing at each end.
Over the whole core:

.. list-table::
   :header-rows: 1

   * - layer
     - first grid (14,366 two-cut rail stacks, 3,939 SRAM stacks)
     - this grid (7,145 rail stacks, 928 macro columns)
   * - M3
     - 0.56%
     - 0.06%
   * - M4
     - 3.78%
     - 0.30%
   * - M5
     - 1.20%
     - 0.32%
   * - M6
     - 1.92%
     - 0.43%
   * - M7
     - 1.57%
     - 0.44%

Macro columns
~~~~~~~~~~~~~

The SRAMs' supply pins are M4 strips across the macro, VDD and VSS alternating
every 0.384 um, 55 of each net on a bank and 217 on the profile SRAM. A
column starts with a V4 on a pin of its net and climbs an M5 strip of the
cut's width to the nearest M8 strap of that net, at most 0.27 um away, where
V5, V6 and V7 stack on it. The columns share out over the pins from bottom to
top and over the M9 straps of the net that cross the macro, on the M5 track
nearest each strap's centre, so each column's current goes straight up into
the V8 row above it. Two or three M9 straps of each net lie wholly over a
bank, so 16 to 24 of a bank's columns stand under each.

Feed
~~~~

Each rail has its own bump array on a 50 um pitch in both directions. The VSS
rows sit 25 um above the VDD rows in the same columns, so each 50 um column of
bumps carries both rails, and the two arrays together are centred on the die
with every 16 um pad wholly on it. On this die that gives three columns, five
VDD rows and four VSS rows. Each bump is fed at the bottom, middle and top of
every M9 strap of its net under its pad, three or four straps. The feed
points in sign-off's configuration are generated from the grid database, and
the integration notes state the plan as the chip's obligation.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path or figure
     - budget
   * - record update loop
     - 1,176 ps less 35 ps uncertainty and the 5% derates: about 1,050 ps for
       the mux, the adders and setup
   * - bank read
     - SRAM clock to output, 218 ps on the typical-only model plus its 10%
       derate, then the wire across the channel and the 8:1 mux into MX
   * - event input
     - 1,176 - 590 - 35 = 551 ps from the pin to the ingress flop, less the
       tree's late derate
   * - egress output
     - 1,176 - 470 - 35 = 671 ps from the flop to the pin
   * - AXI4-Lite
     - 2,352 - 1,290 - 35 = 1,027 ps inside, on each side
   * - checksum
     - a stage of its own
   * - size
     - about 54,000 placed instances at placement (53,815 measured with two
       lanes), held there within 10% by the size check. The first plan said
       about 50,000, but one lane halves the event rate, so the size follows
       the full function. The tree, hold repair and later repair then add
       their cells, which the size check counts by class on the final
       database
   * - SLVT
     - at most 25% of instances; LVT and RVT free

The macros have only a typical timing view, so their timing gets a 10% derate
and every figure that rests on them is an estimate.

Repair margins
~~~~~~~~~~~~~~

Each stage repairs setup to the worst loss to sign-off that the last whole
run measured among the endpoints under 235 ps (a fifth of the period) at
that stage, so the margins are fixed before the run that they serve. Hold
margins come from the hold drift in the same way.

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - derived from
   * - placement
     - setup 175 ps
     - the worst loss from placement to sign-off on release 1.2's layout
       (signoff-08); clocks are still ideal here
   * - tree
     - setup 140 ps, hold 15 ps at SS, TT and FF
     - the worst setup loss from the tree to sign-off on the same run; hold
       drifted by up to 12 ps from global route to sign-off in the second
       whole run, on flop-to-flop paths with no cell to slow down
   * - global route
     - setup 50 ps, hold 15 ps, slew and capacitance 30%
     - the worst setup loss from global route to sign-off on the same run; a
       25 ps hold margin found 8,119 endpoints and did not finish, and 20% of
       slew left four pins 2% over
   * - ECO
     - clock-pin slew 58 ps at SS; setup 5 ps, hold 3 ps, 10 ps setup guard
       on a slower cell or a hold buffer
     - the tail that the routed wires leave is met by threshold-voltage swaps:
       a clock driver whose pins are over 58 ps at SS moves to a faster
       flavour (our clock report's limit is 60 ps), a cell on a failing setup
       path to a faster one and a cell on a failing hold path to a slower one;
       an endpoint that no swap mends, such as a port path through its port
       buffer, gets BUFx2_ASAP7_75t_R ahead of its pin, placed on a free site
       with every other cell locked and routed by the ECO's route, and the
       ECO's check fails if such an endpoint still misses hold on the
       extracted wires
   * - ECO leakage recovery
     - a cell moves to RVT only if the setup slack through it stays above
       45 ps at SS
     - the global-route stage margin of the release 1.1 run (40 ps) plus the
       ECO setup margin; no endpoint may fall under the ECO margins
   * - stage-margin check
     - the settings above, judged on the run
     - fails an endpoint that met its margin and misses at sign-off, and a
       near-critical endpoint that loses more than its stage's margin

Hold repair inserts buffers that the kit's don't-use list permits
(BUFx2_ASAP7_75t_R). The HB delay cells would need fewer than half as many cells
for the same delay, but the list bars them.

Verification
------------

The specification and a Python reference model came first. Two Murphi models
run under ``make model``: one of the messages between events, profile loads and
egress, and one of the pipeline from IN to the write buffers cycle by cycle.
The top-level testbench is written from the interface specification by an
engineer who did not write the RTL, and has twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - sustained rate and latency from sessions over every bank, messages of up
       to 56 bytes; the activity for power
   * - ``same_session``
     - forwarding at every distance, after loads and reads (DR-1, DR-14)
   * - ``one_bank``
     - one session back to back and every event in one bank (DR-2)
   * - ``splits``
     - segment ends and splits at the MSS boundaries, refused loads (DR-4,
       DR-10)
   * - ``long_messages``
     - the 12-cycle bound behind long and multi-beat messages (DR-9, DR-16)
   * - ``ready_toggle``
     - every beat and response exactly once (DR-5)
   * - ``egress_stall``
     - the backlog after a stall drains (DR-15), and an event that the
       estimate alone refused comes no earlier than the estimate's excess
       allows (DR-42)
   * - ``core_reset``, ``ctrl_reset``, ``both_resets``
     - each reset alone, in mid-traffic, at its minimum length, together, in
       each cycle of a transfer between the clocks (DR-6)
   * - ``control``
     - registers, commands against events, counter reads, read-back after the
       sweep (DR-3)
   * - ``random``
     - a seeded mix of all of the above

Our own scripts cover what the sign-off command doesn't measure: the scan shift
through every chain, a four-state Icarus run after reset, placed instances,
utilization, SLVT share, insertion delay and skew, port sides and layers, the
layer RC fit and the stage margins.

Mutation testing leaves one survivor, in the packer's funnel. Bit 6 of the
zero that fills the bytes shifted in past the end of the 136-byte window
(``ore_funnel``, the edge branch) can be inverted without any run failing. We
have proved with SBY that it cannot change a port, so no test can kill it. A
beat keeps lane ``k`` only when ``k`` is below the beat's end lane, and a kept
lane never reads past window byte 135. The first beat of a message has a shift
of ``8 - f mod 8`` and an end lane of at most 64. A later beat starting at
message byte ``a`` has a shift of ``a + 8`` and keeps at most ``length - a``
lanes, which holds while the cut is at most the length and the length at most
128.

The proof is a miter of two packers fed by the same inputs. One has the
original funnel. In the other, every fill byte of the edge branch (255 bytes
over the eight stages) takes a free value in every cycle, which covers this
mutant at any of the edge multiplexers and any other value of the constant.
Every packer output (``hold_core``, ``disp_ready``, ``take``, ``sp_valid``,
``sp_data``, ``sp_side`` and ``sp_ring_carry``) must match from the first clock
edge on. The logic after the packer is the same in both designs, so equal
packer outputs give equal ports. The clock gates use the behavioural model of
the unit tests under ``multiclock``, and the clock is left free. The lane
messages, the fill, split and segment-end fields, ``space``, ``lane_busy`` and
the egress hold bit (one input shared by both packers) are free as well.
Four assumptions remain.

.. list-table::
   :header-rows: 1

   * - assumption
     - where it comes from
   * - ``rst`` is high until the first clock edge
     - the block must be reset before use, with ``rst_core_n`` low for at least
       4 core cycles
   * - ``scan_en`` is low
     - functional use, because in shift mode every clock gate is open
   * - at a take, the length is at most 128
     - ``message_length`` gives 40 to 128 bytes, and the dispatch queue carries
       the length unchanged
   * - at a take, the cut is at most the length
     - UP's segment arithmetic, proved below

A second proof covers UP (``ore_record_update``). The MSS is 0 or at least 128
(loads of 1 to 127 are refused), and a record's fill is below its MSS when an
event reads it. Under these two assumptions every message of an open session
has a cut of at most its length and a length of at most 128, and the next fill
stays below the MSS. A load clears the fill, so the bound holds from the load
on. That each event sees the newest record and profile is a check of the Murphi
pipeline model.

ABC's PDR proves the packer miter without a bound, in 3 to 4 minutes on one
thread with auxiliary invariants on the beat register. Without them it took about
10 minutes. The UP proof is a one-step induction and takes under a second.
Each proof has a twin that must fail. The packer twin also sets bit 6 of window
byte 7, which kept lanes read, and PDR finds a counterexample a few cycles long
in about 3 minutes. In one such trace a message is taken after the reset with a
fill of 5, so its first beat has a shift of 3 and kept lane 4 reads byte 7,
and ``sp_data`` differs in that lane after the cut. The UP twin drops the load
refusal and fails on the next fill. All four run under ``make model`` (targets
``funnel-edge``, ``funnel-window``, ``cut-bound`` and ``cut-small-mss``), and
their output goes to ``build/formal``.
