Dronero-ORE models
==================

We keep three models of the block, each written from the interface
specification and the plan without looking at the RTL. The Python reference
model says which beats, records and counter values every event and command
must produce. The two Murphi models check the protocol between the parts of the
core and the record pipeline cycle by cycle, which is where forwarding and the
write buffers can go wrong in ways a directed test rarely hits.

Everything here runs with ``make model`` (the Murphi models, about four minutes
on four threads) and ``python3 -m pytest tests/test_model.py`` (the reference
model, under a second). Build output goes to ``build/model``. ``make model``
also runs the SBY proofs of the packer funnel and of UP's cut arithmetic, which
take about seven minutes on one thread and are described under Verification in
the Dronero-ORE implementation plan. Their output goes to ``build/formal``.

Reference model
---------------

The reference model is untimed. It takes accepted events in order and returns
the beats each one produces, exactly as they appear on ``eg_data`` and
``eg_side``. It keeps every session record and profile (all zero after reset),
carries out profile loads and reads with their refusal rules, and keeps the
counters.

.. code-block:: python

   from ore_model import Model, Event, ACK
   model = Model()
   model.load(5, mss=1460, dialect=0, firm=0x010203, first_seq=100)
   beats = model.event(Event(session=5, type=ACK, side=1, last=1))
   beats[0].side(), beats[0].data_word()     # eg_side and eg_data

``event()`` also takes the 256-bit ``ev_data`` word or a dictionary of fields.
``write_register()`` and ``read_register()`` model the AXI4-Lite register file,
with byte strobes on the RW registers and SLVERR for unmapped or wrong-direction
accesses. ``CONTROL`` keeps bit 0 only, takes it only with ``axi_wstrb[0]`` set,
and is cleared by ``reset_ctrl()`` and not by ``reset_core()``.

The egress hold does not change any message, so ``event()`` ignores it. Its
timing is kept apart in ``EgressHold``, which counts ``clk_core`` edges. Each
``set()`` and ``clear()`` is given the edge at which the ``CONTROL`` write's
``axi_bvalid`` rises.

.. list-table::
   :header-rows: 1

   * - call
     - answer
   * - ``take(edge)``
     - whether the packer may take a message: never from edge 2 after a set,
       either way at edge 1, again from edge 2 after a clear
   * - ``may_start(accepted, first_beat)``
     - whether some allowed take lies between acceptance + 4 and first beat - 4,
       so that a message accepted at edge -2 of a set or later cannot start
       before edge 6 of the clear
   * - ``resume_beat(clear_edge)``
     - edge 6, the first beat of a message that waited in the dispatch queue
   * - ``judged(accepted, first_beat)``
     - whether the 12-cycle bound applies: not to an event accepted while the
       bit is set or at the clearing edge, nor to an earlier one whose first
       beat comes after edge 5 of the set, since its take may have been held

Case files
~~~~~~~~~~

The cases in ``tests/cases`` are plain text, one command a line, ``#`` starting a
comment. ``python3 model/ore_model.py CASE`` prints the expected output of a
case, one ``beat`` line per beat with its sideband fields and the hexadecimal
``side`` and ``data`` words.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``load session=N mss=N dialect=N firm=N seq=N``
     - profile load; prints ``resp=okay`` or ``resp=slverr``
   * - ``event session=N type=ack|fill|reject|cancel hint= side= last= client= exchange= time= price= qty=``
     - one event, fields zero when left out; ``data=`` gives the whole word instead
   * - ``read session=N``
     - prints the record and profile
   * - ``counters``
     - prints the counters
   * - ``repeat N`` before a command
     - the command N times
   * - ``expect key=value ...``
     - hand-worked result of the command above; ``beats=N`` for the beat count,
       ``beat=I`` with sideband fields for one beat

An ``edge=N`` field on an event is ignored by the model. It gives the
acceptance edge for the testbench, counted from the first event of the case,
and is used by the directed cases taken from the Murphi counterexamples below.

Hand-worked cases
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - what it pins down
   * - ``ack_d0``
     - a 40-byte acknowledgment in dialect 0 at fill 0, every sideband field, and
       the checksum 0x8006 worked by hand from the header and body bytes
   * - ``long_fill1``
     - sixteen 128-byte messages at MSS 2,047; the sixteenth reaches MSS + 1 and
       splits 127 + 1, and the next one sits at fill mod 8 = 1 and takes three
       beats (63, 64 and 1 bytes)
   * - ``mss2047``
     - fill + length at MSS - 1 (2,046) and at the MSS (2,047) in dialect 2, and a
       split whose first part is one byte; the sequence number crosses 2^31
   * - ``mss128``
     - fill + length of 120, 128 and 136 at MSS 128
   * - ``split4``
     - MSS 130, where every message from the second on is split, and a
       128-byte message at fill 70 that takes four beats (58, 2, 64, 4); the
       sequence number wraps
   * - ``closed``
     - events for closed sessions, loads refused for MSS 1 and 127 and dialect 4,
       closing a session, ``DROPPED`` and ``HINT_MISSES``
   * - ``rejects``
     - rejects of one session while it is closed, opened, re-loaded in dialect 2
       and closed again, which ``REJECTS`` counts only while the session is
       open, and an 80-byte reject without the hint, which also counts in
       ``HINT_MISSES``
   * - ``buffer_hazard``, ``copy_distance4``, ``bank_wait``
     - the directed cases from the pipeline model

Note that at MSS 128 the fill is always a multiple of 8, because every message
length is, so fill + length can never be 127 or 129 there. The ``mss128`` case
uses the nearest reachable values, and ``test_segment_edges`` checks the segment
rule itself at MSS - 1, MSS and MSS + 1 for both MSS values. At MSS 2,047 all
three are reachable but take long runs of events, as the case files show.

The pytest file also checks the message layouts of dialects 1 to 3 byte by byte,
the zero bytes outside a beat, the ``ev_data`` and ``eg_side`` packing, the
checksum end-around carry and the register file. We broke the model twice to
see the tests fail: with ``s <= MSS`` in place of ``s < MSS`` in the segment rule
four tests failed (``mss128``, ``mss2047`` and both ``test_segment_edges``), and
with the checksum words taken little-endian four failed. The ``CONTROL`` and
hold tests were seen to fail in the same way on broken copies of the model: the
strobe ignored, ``CONTROL`` cleared by the core reset, bit 1 kept, the revision 2
``ID``, no take at edge 1 of a set (three tests) and a take at edge 1 of a clear
(two tests).

What it leaves out
~~~~~~~~~~~~~~~~~~

Apart from ``EgressHold``, the model has no time. It says nothing about ``ev_ready``, latency, throughput,
the reset sweep or when a counter read may see an update, and it does not count
``STALLS``, which the testbench must count itself. Beats are returned in event
order, so the testbench compares the sequence of beats, not their cycles.

Decisions we had to make:

- ``HINT_MISSES`` counts only events of open sessions, since a closed session
  produces no message and so has no length.
- ``COMMAND`` takes its whole data word whatever the write strobes, because the
  strobe rule in the specification covers only RW fields.
- A load with MSS 0 also writes the dialect, firm ID and record, so a later read
  returns them.

Message model
-------------

``model/messages.m`` looks at the core as parts that exchange messages, with no
clock. Sessions 0 and 1 share bank 0 and session 2 is alone in bank 1. A
session's state is its sequence number, a profile version and whether it is
open, all zero and closed after reset.

The parts are the producer, which offers four events, the control domain, which
issues two commands (loads that open or close, or reads) one at a time, the
core, which holds up to four items in acceptance order, the two banks, each
serving its own FIFO of reads and writes, and egress. An accepted item takes its
record from the newest older item of its session if one is still in the core,
and otherwise sends a read to its bank. Items are updated in order and each
hands its record to the next item of its session. The oldest item retires by
sending a write to its bank, a message to dispatch (an event of an open session)
or the command response. Egress sends one beat for sessions 0 and 2 and two for
session 1.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - every event gets the next sequence number once, in acceptance order
     - a ghost copy of each session's state is stepped at acceptance, and each
       item must see exactly that copy at its update
   * - a load is seen by exactly the events after it
     - the profile version is part of the state checked above, and a load bumps
       it
   * - ownership and order of records
     - read data must reach an item that waits on its bank, and forwarded data an
       item that waits on that sender; anything else is an error
   * - the banks end up with the newest state
     - invariant once nothing is in flight
   * - beats leave in acceptance order, one message at a time
     - egress checks the acceptance number of each message, skipping dropped
       events
   * - no deadlock
     - rumur's ``stuck`` check; the only rule left enabled at the end is
       ``quiescent``, which needs every queue empty

It ends with no error after 12,118,500 states (33 to 39 s on four threads). Two
deliberate faults were each found: forwarding from the oldest older item of the
session gives "item saw a record other than the newest before it", and leaving
out the forward to an item accepted after its source was updated gives a
deadlock.

What it leaves out: timing, the write buffers and their size, the record and
profile values beyond the sequence number and version, splits, and any event
beyond four. Bank queues have four places and the core waits for room, which
stands for the admission rule without modelling it.

Pipeline model
--------------

``model/pipeline.m`` fires one rule per ``clk_core`` edge. Each rule takes one
input at IN (an event of any session, a profile load or nothing) and moves every
stage. An event accepted at edge 0 moves as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - what the model does
   * - 0
     - IN
     - lookup of the session in RD, MX, UP, WB and the write buffer; admission
   * - 1
     - RD
     - bank read, unless the lookup hit; profile read (a load writes the profile
       instead); with the fix, the copy of the buffer entry
   * - 2
     - MX
     - newest copy of the record: UP register, WB register, write buffer, the
       copy, then the read data
   * - 3
     - UP
     - record + 1, from the UP register itself when the event one slot ahead
       has the same session
   * - 4
     - WB
     -
   * - 5
     -
     - into the write buffer: replaces the row's entry or takes a free one

In an edge with no read of the bank, one buffer entry is written to the SRAM.
Which entry drains is left free, so the checks hold for any drain order. The
admission rule is our reading of "IN counts the records bound for its bank". IN
counts the distinct rows among the event's own, those in RD to WB and those in
the buffer, and holds the event while that count is above four. A load counts
the same way, needs no bank read, and sets the record at UP.

We model one bank with five sessions, which is the fewest that can overfill a
four-entry buffer. Events of other banks look to this bank like empty slots,
because they neither read it nor use its buffer. A load may enter only when no
other load is between IN and WB, because a ``COMMAND`` write gets its response
only once the core has carried it out. Sequence numbers are kept modulo 4 and
every copy is stored relative to the session's newest value, so idle states
with different histories are the same state. Sessions and buffer slots are
scalarsets.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - each event sees the newest record and profile
     - compared at UP with the ghost value fixed at acceptance; MX finding no copy
       at all is an error of its own
   * - no lost write
     - invariant: a session with nothing in flight has its newest record in the
       buffer, or in the SRAM when it has no entry
   * - no overflow
     - a write that finds the buffer full is an error
   * - no deadlock
     - an event held at IN for more than ``MAX_WAIT`` = 4 cycles is an error;
       rumur's stuttering check covers the rest

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - variant
     - result
   * - ``pipeline-plan``
     - the plan as written: MX looks at UP, WB, the buffer and the SRAM
     - counterexample, "MX found no copy of the record" (14,966 states, 3 s)
   * - ``pipeline-hazard``
     - the same with one session and no loads
     - the same counterexample, shortest form (74 states)
   * - ``pipeline``
     - with the fix: the IN lookup copies the buffer entry into an RD-stage
       register, and MX keeps the buffer and adds the copy ahead of the SRAM
     - no error, 406,545 states, 60 s
   * - ``pipeline-copy-only``
     - MX looks at UP, WB, the copy and the SRAM, but no longer at the buffer
     - counterexample, "MX found no copy of the record"
   * - ``pipeline-copy-wb``
     - as copy-only, but the IN lookup copies the WB register when it holds the
       session, and the buffer entry otherwise
     - no error, 313,281 states, 41 s
   * - ``pipeline-wait``
     - the fix with ``MAX_WAIT`` = 1
     - counterexample, "event held at IN too long"

``make model`` passes only when each run ends as listed. With ``MAX_WAIT`` = 3
the fixed model fails (130,578 states, 9 s). The drain keeps writing back the
entry of a row that is still in flight, so the count of rows does not fall. With
4 it passes, so four cycles is the longest wait at IN for any drain order under
our admission rule. A run without loads still reaches three cycles. We did not
check a fixed drain order such as oldest first.

Counterexamples
~~~~~~~~~~~~~~~

Edges are counted from the first acceptance, with ``eg_ready`` high and nothing
else accepted. S is any session and the other sessions are rows of the same bank.

Buffer drain between the lookup and MX (``buffer_hazard``). This is the known
hazard, and the plan as written has it.

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - 0
     - event A of S accepted
   * - 5
     - A enters the write buffer; event B of S accepted
   * - 6
     - B's lookup hit the buffer, so B reads nothing, and the free port drains
       S into the SRAM
   * - 7
     - MX loads B's record, but S is not in UP, WB or the buffer, and no read
       data exists; the fixed model takes the copy
   * - 8
     - B's update uses no valid record

The copy alone does not cover the distance of four (``copy_distance4``). The
plan's list of MX sources (UP, WB, copy, SRAM) fails here, and the fix must keep
the live buffer at MX or copy the WB register at the lookup.

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - 0
     - event A of S accepted
   * - 4
     - A enters WB; event B of S accepted, and its lookup hits A in WB, so no
       read and no buffer copy
   * - 5
     - A enters the write buffer
   * - 6
     - MX finds S only in the buffer, which it no longer looks at
   * - 7
     - B's update uses no valid record

Two cycles of waiting at IN (``bank_wait``). Five rows of one bank arrive on
edges 0 to 4, so the event at edge 4 counts five rows and is held. At edge 5 the
first row enters the buffer, which was empty, so nothing drains, and the count
is still five. The first row drains at edge 6, which is the second cycle held. The specification allows one cycle
of ``ev_ready`` low per wait, so the testbench should check the latency bound
on this case. The shortest trace found had a load in the second slot. The same
trace with five events was found by a run without loads.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model does not cover the dispatch queue, the formatters, egress or the
long-hint backpressure. It has no read commands and no closed sessions, and it
covers one bank only. Record values are sequence numbers modulo 4, so a copy
that is exactly four versions stale would pass. The profile SRAM is modelled
only as the version each event must see.
