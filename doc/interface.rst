Dronero-ORE interface
=====================

Dronero-ORE takes order-processing events for 2,048 sessions, gives each
response the session's next outbound sequence number, formats it as a
length-prefixed binary message and packs the messages into TCP segment payload
beats for the offload block. This page specifies what is seen at every port
and register. It is written so that a testbench can be built from it alone.

Ports
-----

Every output comes straight from a flop. Every input goes straight to a flop,
with three exceptions: ``eg_ready``, ``axi_bready`` and ``axi_rready`` drive
the load enables of their channel's output register and skid entry. Two
selects reach the ``ev_ready`` flop through a small mux: ``ev_valid`` with
``ev_data[13]``, and ``eg_ready`` with ``eg_valid`` (see Backpressure).
``eg_ready`` also reaches the ``STALLS`` counter directly.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``clk_ctrl``
     - in
     - 1
     -
     - control clock, 2.352 ns, rising edges aligned with ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_ctrl_n``
     - in
     - 1
     - async
     - control domain reset, active low
   * - ``ev_valid``, ``ev_ready``
     - in, out
     - 1
     - ``clk_core``
     - event handshake
   * - ``ev_data``
     - in
     - 256
     - ``clk_core``
     - event, see Event layout
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 1
     - ``clk_core``
     - egress beat handshake
   * - ``eg_data``
     - out
     - 512
     - ``clk_core``
     - beat payload, byte k on bits 8k+7:8k
   * - ``eg_side``
     - out
     - 64
     - ``clk_core``
     - beat sideband, see Egress
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_ctrl``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_ctrl``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_ctrl``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``clk_ctrl``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_ctrl``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - scan chains; ``scan_out`` is low until scan insertion rewires it

Both handshakes follow the usual valid/ready rules. A transfer happens on a
rising edge where valid and ready are both high. Once ``eg_valid`` is high,
the beat and sideband hold until the beat is transferred. The upstream side
must hold ``ev_data`` while ``ev_valid`` is high and ``ev_ready`` is low.
The AXI4-Lite port follows the AXI4-Lite protocol and takes no protection
signals.

Event layout
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 10:0
     - session
     - 0 to 2,047; bank = session[2:0], row = session[10:3]
   * - 12:11
     - type
     - 0 acknowledgment, 1 fill, 2 reject, 3 cancel confirmation
   * - 13
     - long hint
     - set by the producer when the session's dialect gives messages of more
       than 56 bytes (dialects 2 and 3)
   * - 14
     - side
     - 0 buy, 1 sell
   * - 15
     - last
     - the order is complete (fill) or closed (other types)
   * - 79:16
     - client order ID
     -
   * - 143:80
     - exchange order ID
     -
   * - 191:144
     - transaction time
     - 48 bits, nanoseconds
   * - 223:192
     - price
     -
   * - 255:224
     - quantity
     - order, fill or cancelled quantity; the reject reason for a reject

Session state
-------------

Each session has a record and a profile. The record holds the next outbound
sequence number (32 bits), the retransmit-ring offset of the next message's
first byte (21 bits) and the segment fill, the number of bytes already in the
current segment (11 bits). The profile holds the MSS (11 bits), the dialect
(4 bits, 0 to 3 used) and the firm ID (24 bits).

An MSS of zero marks a closed session. An event for a closed session is
accepted, produces no message, leaves the record as it was and is counted in
``DROPPED``. After ``rst_core_n`` every profile and record is zero, so every
session is closed until a profile load opens it.

An event for an open session gets the record's sequence number and ring offset.
The record then moves on: the sequence number by one (modulo 2^32), the ring
offset by the message length (modulo 2^21) and the fill as described under
Segments.

Messages
--------

A message is 40 to 128 bytes long. Its length depends on the event type and
the session's dialect.

.. list-table::
   :header-rows: 1

   * - type
     - dialect 0
     - dialect 1
     - dialect 2
     - dialect 3
   * - acknowledgment
     - 40
     - 48
     - 80
     - 128
   * - fill
     - 48
     - 56
     - 88
     - 128
   * - reject
     - 40
     - 48
     - 80
     - 128
   * - cancel confirmation
     - 40
     - 48
     - 80
     - 128

Multi-byte fields are little-endian. Every byte that no field names is zero.
Every message starts with the same 14-byte header.

.. list-table::
   :header-rows: 1

   * - offset
     - bytes
     - field
   * - 0
     - 2
     - message length
   * - 2
     - 1
     - message type: 0x41 acknowledgment, 0x46 fill, 0x4A reject, 0x43 cancel
       confirmation
   * - 3
     - 1
     - dialect
   * - 4
     - 4
     - sequence number
   * - 8
     - 2
     - session
   * - 10
     - 3
     - firm ID
   * - 13
     - 1
     - flags: bit 0 side, bit 1 last

The body follows at offset 14.

.. list-table::
   :header-rows: 1

   * - type
     - body fields (offset, bytes)
     - base length
   * - acknowledgment
     - client order ID (14, 8), exchange order ID (22, 8), price (30, 4),
       quantity (34, 4)
     - 40
   * - fill
     - client order ID (14, 8), exchange order ID (22, 8), transaction time
       (30, 6), price (36, 4), quantity (40, 4)
     - 48
   * - reject
     - client order ID (14, 8), transaction time (22, 6), reject reason
       (28, 4, from the quantity field)
     - 40
   * - cancel confirmation
     - client order ID (14, 8), exchange order ID (22, 8), transaction time
       (30, 6), quantity (36, 4)
     - 40

Dialect 0 is the base layout. Dialect 1 appends an 8-byte session trailer at
the base length: the ring offset of the message's first byte (4 bytes), the
MSS (2 bytes) and the segment fill before the message (2 bytes). Dialect 2
appends, after the trailer, the 32 bytes of ``ev_data`` as received (byte k
is ``ev_data[8k+7:8k]``). Dialect 3 is dialect 2 padded with zeros to 128
bytes.

Segments
--------

Messages are packed back to back into TCP segments of the session's MSS. Let
``f`` be the fill before a message of ``L`` bytes and ``s = f + L``.

- If ``s`` is below the MSS, the message lies inside the segment and the fill
  becomes ``s``.
- If ``s`` equals the MSS, the message ends the segment and the fill becomes 0.
- If ``s`` is above the MSS, the first ``MSS - f`` bytes end the segment and
  the other ``s - MSS`` bytes start the next one. The fill becomes ``s - MSS``.

A profile load with an MSS of 1 to 127 is refused, so a message is split at
most once. Every message length is a multiple of 8 and a load clears the fill,
so with an MSS that is a multiple of 8 (128, say) the fill stays a multiple of 8
and ``s`` never lands one byte either side of the MSS. The cases ``s`` = MSS - 1
and MSS + 1 need an MSS that is not (129 or 2,047). Segments end only at the MSS. The offload block decides when a
partly filled segment is sent.

Egress
------

Each beat carries bytes of one message and one segment. The bytes of a beat are
contiguous, from byte ``first_lane`` for ``count`` bytes. All other bytes of
``eg_data`` are zero. A message part (the whole message, or each side of a
split) is cut into beats like this:

- The first beat of the first part starts at byte ``f mod 8`` and takes up to
  ``64 - f mod 8`` bytes.
- Every later beat starts at byte 0 and takes up to 64 bytes.
- The second part of a split starts at byte 0 of a new beat.

So a message of up to 56 bytes that is not split always takes one beat, and
a message takes one to four beats. Because a beat's first byte keeps the
parity of its offset in the segment, the beat checksums of a segment can be
added directly.

.. list-table:: ``eg_side``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 10:0
     - session
     -
   * - 17:11
     - count
     - bytes in the beat, 1 to 64
   * - 20:18
     - first lane
     - byte of ``eg_data`` holding the beat's first byte, 0 to 7
   * - 21
     - segment start
     - the beat's first byte is byte 0 of a segment
   * - 22
     - segment end
     - the beat's last byte is the last byte of a segment
   * - 23
     - message start
     - the beat holds the message's byte 0
   * - 24
     - message end
     - the beat holds the message's last byte
   * - 26:25
     - message type
     - the event type
   * - 42:27
     - checksum
     - ones'-complement sum of the beat's 32 words
   * - 63:43
     - ring offset
     - retransmit-ring offset of the beat's first byte

The checksum adds the 16-bit words ``{byte 2i, byte 2i+1}`` for i = 0 to 31,
with byte 2i in the upper half, with end-around carry. It is not
complemented, and a beat of all-zero words gives 0x0000.

Beats leave in event order. The beats of one message leave in consecutive
cycles while ``eg_ready`` is high, and the egress may be idle between messages.

Latency and throughput
----------------------

An event accepted at edge 0 that meets no queue has its first beat transferred
at edge 8, with ``eg_ready`` high. With two lanes the block accepts one event
per cycle from sessions spread over the banks, for messages of up to 56 bytes
that are not split, and sends one beat per cycle. With one lane it accepts an
event every other cycle.

The latency bound is: an event whose first beat is transferred at most 12
cycles after its acceptance, provided that

- ``eg_ready`` is high from its acceptance to that transfer, and
- every event accepted before it whose message is longer than 56 bytes carried
  the long hint.

This holds for any mix of lengths, splits, banks and sessions, and in the first
cycle after a stall of ``eg_ready`` ends. An event with the long hint may cost
up to three cycles of ``ev_ready`` low after it. An event whose message is
longer than 56 bytes without the hint is counted in ``HINT_MISSES``, and the
bound may then fail for the events accepted in the four cycles after it. That
window grows by one cycle if the event waits at IN, and by one cycle if it was
accepted while the event ahead of it waited there.

Backpressure
------------

``ev_ready`` is low

- while the core domain is in reset and during the sweep after it,
- for one cycle when a control command takes the pipeline slot,
- for one cycle when an event must wait at IN for its bank's write buffer,
- while the buffers ahead of egress are full because ``EGRESS_HOLD`` keeps
  new messages back, as when ``eg_ready`` is held low,
- while the estimated egress backlog would break the latency bound for the
  next event. The estimate is a count of the cycles until the last beat already
  owed would be transferred with ``eg_ready`` high. An event counts two beats
  without the long hint and four with it until its record is updated, and its
  real beats after that, and no event's beats are counted before its own
  earliest first beat. A cycle in which a beat waits on ``eg_ready`` low,
  including the current one, does not reduce it, even when the next message
  could not have started in that cycle, so after such a stall the estimate can
  stay above the real backlog while the egress stays busy.

``ev_ready`` may also be low while the dispatch queue could not take the events
in flight. The testbench holds the block to the latency bound and the
throughput, not to the exact cycles of ``ev_ready``.

With two lanes, the estimate can only rise above the real backlog in a cycle in
which the last beat of a message waits on ``eg_ready`` low, and then by one
cycle at most, because a wait on any other beat holds back the rest of its
message as well. We call the bound on the difference the excess. It starts at
0, rises by one in each cycle in which a message's last beat waits on
``eg_ready`` low, and falls by one, to no less than 0, in each cycle in which
every accepted event's last beat has been transferred. When no event was
accepted in the last 8 cycles, fewer than 7 events are owed and no reset,
command or hold is in the way, only the estimate can refuse an event, and it
counts real beats. An event refused there in the cycle before its acceptance,
with ``eg_ready`` high from the refusal to its first beat, then has that beat
at least 12 cycles less the excess after acceptance, which is exactly 12 cycles
when the excess is 0. For example, a one-beat message that waits three cycles
while the next message could not yet start leaves an excess of 3, and an event
refused later in the same busy spell may have its first beat as early as 9
cycles after acceptance. With one lane a one-beat message counts two cycles,
because the lane takes a message every other cycle, so the estimate can end a
cycle after the last beat and no such figure is given.

Control registers
-----------------

The AXI4-Lite port is in the ``clk_ctrl`` domain. Addresses are byte addresses
of 32-bit registers, and the two low address bits are ignored. One write and
one read may be in progress at a time, independently. A write to a read-only
or unmapped address, and a read of a write-only or unmapped address, returns
SLVERR and changes nothing; such a read returns zero.

The low byte of ``ID`` is the revision. Revision 2 (release 1.1) adds
``REJECTS`` at 0x118, which revision 1 left unmapped, so software can tell
from ``ID`` whether that counter is there. Revision 3 (release 1.3) adds
``CONTROL`` at 0x008 with the egress hold (see Egress hold below), which
revision 2 left unmapped: there, reads and writes of 0x008 answered SLVERR,
and in revision 3 they answer OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F524503 (revision 3)
   * - 0x004
     - ``CONFIG``
     - RO
     - [3:0] ``LANES``, [11:8] dispatch queue depth (8)
   * - 0x008
     - ``CONTROL``
     - RW
     - [0] ``EGRESS_HOLD``; cleared by ``rst_ctrl_n`` only
   * - 0x010
     - ``LOAD_PROFILE``
     - RW
     - [10:0] MSS, [19:16] dialect
   * - 0x014
     - ``LOAD_FIRM``
     - RW
     - [23:0] firm ID
   * - 0x018
     - ``LOAD_SEQ``
     - RW
     - first sequence number
   * - 0x01C
     - ``COMMAND``
     - WO
     - [10:0] session, [31] 0 load, 1 read; bits 30:11 are ignored
   * - 0x020
     - ``READ_SEQ``
     - RO
     - next sequence number, from the last read command
   * - 0x024
     - ``READ_RING``
     - RO
     - [20:0] ring offset, from the last read command
   * - 0x028
     - ``READ_FILL``
     - RO
     - [10:0] segment fill, from the last read command
   * - 0x02C
     - ``READ_PROFILE``
     - RO
     - [10:0] MSS, [19:16] dialect, from the last read command
   * - 0x030
     - ``READ_FIRM``
     - RO
     - [23:0] firm ID, from the last read command
   * - 0x100
     - ``EVENTS``
     - RO
     - events accepted
   * - 0x104
     - ``MESSAGES``
     - RO
     - messages whose last beat has been transferred
   * - 0x108
     - ``BEATS``
     - RO
     - beats transferred
   * - 0x10C
     - ``DROPPED``
     - RO
     - events for closed sessions
   * - 0x110
     - ``STALLS``
     - RO
     - cycles with ``eg_valid`` high and ``eg_ready`` low
   * - 0x114
     - ``HINT_MISSES``
     - RO
     - events of open sessions whose message is longer than 56 bytes and that
       came without the long hint
   * - 0x118
     - ``REJECTS``
     - RO
     - reject events (type 2) of open sessions

RW fields take the write strobes by byte. Bits that no field names read as
zero. The counters are 32 bits, wrap, and are cleared only by ``rst_core_n``. An
event is counted in ``EVENTS`` when it is accepted, and in ``DROPPED``,
``HINT_MISSES`` or ``REJECTS`` when its record is updated, within eight core
cycles of its acceptance. A reject for a closed session is counted in
``DROPPED`` alone, and a reject of an open session whose message is longer than
56 bytes without the long hint is counted in both ``REJECTS`` and
``HINT_MISSES``. ``STALLS`` counts a stalled cycle one core cycle after it.

Egress hold
~~~~~~~~~~~

``CONTROL[0]``, ``EGRESS_HOLD``, stops new messages from starting on egress
without cutting one, for example while the offload block moves a connection
to another link. Bits 31:1 of ``CONTROL`` read as zero and ignore writes. A
write takes bit 0 only if ``axi_wstrb[0]`` is set; a write with
``axi_wstrb[0]`` clear answers OKAY and leaves the bit as it is. Reads and
writes of ``CONTROL`` answer OKAY.

Times below count ``clk_core`` edges from the ``clk_ctrl`` edge at which a
write to ``CONTROL`` takes effect, which is the edge at which its
``axi_bvalid`` rises (edge 0; every ``clk_ctrl`` rising edge is also a
``clk_core`` rising edge).

- Setting the bit. The packer, which takes each message from the dispatch
  queue and cuts it into beats, takes no message at edge 2 or later while the
  bit stays set; it may still take one at edge 1. The write response is
  transferred at edge 2 at the earliest, so once it has been transferred, the
  messages that may still start on egress are exactly those that the packer
  has already taken, at most five. Each of them is sent whole, whatever
  ``eg_ready`` does, and the bit never changes a beat that is on the port:
  once ``eg_valid`` is high it stays high until the beat is transferred, as
  always.
- With the bit set, events are still accepted while the backlog estimate and
  the buffers ahead of egress allow. Nothing is lost, reordered or changed:
  the messages that wait leave later, in event order, with the same bytes,
  sequence numbers and ring offsets that they would have had without the hold.
  The counters count as usual; ``STALLS`` counts only cycles with
  ``eg_valid`` high and ``eg_ready`` low, so a held cycle with ``eg_valid``
  low is not a stall.
- Clearing the bit. The packer may take a message again from edge 2. With a
  message waiting in the dispatch queue, the packer's lanes free and
  ``eg_ready`` high, that message's first beat is transferred at edge 6, the
  same four edges after its take as any message.
- The backlog estimate under Backpressure treats a cycle in which the packer
  may take no message (one that ends at an edge from edge 2 of the setting
  write to edge 1 of the clearing write) as a cycle in which a beat waits on
  ``eg_ready``. Such a cycle does not reduce the estimate, and the decision on
  ``ev_ready`` in each cycle counts that cycle and the next one when they are
  held, so that in the cycle that ends at edge 0 of the clearing write it
  allows for two held cycles. When a beat waits on ``eg_ready`` low at edge 1
  of the clearing write, the estimate adds one more cycle, because the skid
  entry ahead of the port can then hold a beat and keep back the first take
  after the clear. The latency bound under Latency and throughput therefore
  holds for every event accepted after edge 0 of the clearing write, with the
  same conditions. An event accepted while the bit is set, or at edge 0 of the
  clearing write, has no latency bound, nor has an event whose message the
  packer has not taken by edge 1 of the setting write.
- ``rst_ctrl_n`` clears the bit, so a control reset lets egress go on, as
  clearing it by a write does. ``rst_core_n`` leaves the bit as it is: the
  core samples it again from the first cycle after its own reset.

With the bit clear, every other statement of this page holds as in
revision 2, the latency and the throughput included.

Commands
~~~~~~~~

A write to ``COMMAND`` issues a command for one session, and its write response
comes when the core has carried it out. It takes all of ``axi_wdata``, whatever
the strobes.

- A load (bit 31 clear) sets the session's profile from ``LOAD_PROFILE`` and
  ``LOAD_FIRM``, and its record to the sequence number in ``LOAD_SEQ``, ring
  offset 0 and fill 0. A load with an MSS of 1 to 127 or a dialect above 3 is
  refused with SLVERR and changes nothing. A load with an MSS of 0 closes the
  session, and still writes its dialect, firm ID and record.
- A read (bit 31 set) copies the session's record and profile into the
  ``READ_*`` registers, which hold them until the next read. A read cut by a
  control reset leaves them at zero, and a read answered with SLVERR leaves
  them as they were.

A command enters the core pipeline as a slot of its own between two events.
Events accepted at or before the later of the ``COMMAND`` write's address and
data handshakes see the state before the command, and events accepted at or
after the ``clk_ctrl`` edge at which its ``axi_bvalid`` rises see the state
after it. Events accepted in between see one or the other, the order being
free, but each event sees one whole record and profile. A read returns the
record as left by every event ahead of it.

Counter reads
~~~~~~~~~~~~~

A counter read returns a value that lies between the count at the read's
address handshake and the count at the first cycle of ``axi_rvalid``. The
control domain samples the core counters directly, since the clocks are
related.

Reset
-----

Both resets are asynchronous at the pins and are synchronized inside the block
by two flops of their own clock. Every flop resets synchronously. Each reset pin
reaches its synchronizer within one ``clk_core`` period (1,176 ps), which the
cycle counts below assume.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - the event pipeline, the egress, the counters and any command in the core;
       after it ends, a sweep writes every record and profile to zero in 2,048
       core cycles, with ``ev_ready`` low
   * - ``rst_ctrl_n``
     - 4 ``clk_ctrl`` cycles
     - the AXI4-Lite slave, its staging registers (``LOAD_PROFILE``,
       ``LOAD_FIRM``, ``LOAD_SEQ``), the ``READ_*`` registers and ``CONTROL``

A reset of the core domain alone

- clears every beat and event in flight: events accepted in the two cycles
  before the synchronized reset acts are discarded with them;
- makes ``eg_valid`` low within three core cycles of the pin going low, even if
  ``eg_ready`` is held low;
- makes a command that the control domain has issued but not yet seen
  completed return SLVERR; the sweep erases whatever part of it was done.

A reset of the control domain alone leaves event traffic running. A command
that the core has already taken completes in the core, and one it has not yet
taken is dropped whole. No response is sent for either. After ``rst_ctrl_n``
goes low, the three AXI4-Lite readies, ``axi_bvalid`` and ``axi_rvalid`` are
low from the fourth ``clk_ctrl`` edge.

The AXI4-Lite port accepts nothing (``axi_awready``, ``axi_wready`` and
``axi_arready`` low) while either domain is in reset or the sweep runs. After
``rst_core_n`` goes low the readies fall within six core cycles, the time to
synchronize the reset and sample the core's state on a control edge. A request
accepted before then is answered, and a command gets SLVERR. ``ev_ready`` is
low while the core domain is in reset or the sweep runs.

The minimum length of ``rst_ctrl_n`` (eight core cycles) also covers the core's
time from taking a command to acknowledging it (five core cycles), so the
acknowledgment of a command taken at a control reset is never mistaken for that
of the next command.
After either reset ends, no control output is unknown.

The first access after a reset is accepted normally: an event in the first
cycle that ``ev_ready`` is high after the sweep, and an AXI4-Lite request in
the first cycle that its ready is high.

Scan
----

``scan_en`` low is functional use. The scan chains are inserted after
synthesis: 16 chains, 15 on ``clk_core`` and one on ``clk_ctrl``
(``scan_in[15]`` to ``scan_out[15]``). In shift mode both clock pins carry the
100 MHz tester clock. Every scan flop inverts, so a chain of odd length returns
its input inverted.
