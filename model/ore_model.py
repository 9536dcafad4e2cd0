#!/usr/bin/env python3
"""Dronero-ORE reference model: expected beats, session state and counters, untimed."""

import argparse
import sys
from dataclasses import dataclass, field

SESSIONS = 2048
LANES = 2
QUEUE_DEPTH = 8

ACK, FILL, REJECT, CANCEL = 0, 1, 2, 3
TYPE_NAMES = {"ack": ACK, "fill": FILL, "reject": REJECT, "cancel": CANCEL}
TYPE_CODES = {ACK: 0x41, FILL: 0x46, REJECT: 0x4A, CANCEL: 0x43}

SEQ_MASK = (1 << 32) - 1
RING_MASK = (1 << 21) - 1
SHORT_LIMIT = 56

# register map
ID_VALUE = 0x4F524503
REG_ID = 0x000
REG_CONFIG = 0x004
REG_CONTROL = 0x008
REG_LOAD_PROFILE = 0x010
REG_LOAD_FIRM = 0x014
REG_LOAD_SEQ = 0x018
REG_COMMAND = 0x01C
REG_READ_SEQ = 0x020
REG_READ_RING = 0x024
REG_READ_FILL = 0x028
REG_READ_PROFILE = 0x02C
REG_READ_FIRM = 0x030
COUNTER_ADDRESSES = {
    0x100: "EVENTS",
    0x104: "MESSAGES",
    0x108: "BEATS",
    0x10C: "DROPPED",
    0x110: "STALLS",
    0x114: "HINT_MISSES",
    0x118: "REJECTS",
}
OKAY, SLVERR = 0, 2

# egress hold, in clk_core edges
FIRST_BEAT = 8
TAKE_TO_FIRST_BEAT = 4
EARLIEST_TAKE = FIRST_BEAT - TAKE_TO_FIRST_BEAT
HOLD_LAST_TAKE = 1
RESUME_TAKE = 2
RESUME_FIRST_BEAT = RESUME_TAKE + TAKE_TO_FIRST_BEAT
WRITE_RESPONSE_EARLIEST = 2


@dataclass
class Event:
    session: int
    type: int = ACK
    long_hint: int = 0
    side: int = 0
    last: int = 0
    client_id: int = 0
    exchange_id: int = 0
    time: int = 0
    price: int = 0
    quantity: int = 0

    def data(self):
        """The 256-bit ev_data word."""
        value = self.session & 0x7FF
        value |= (self.type & 3) << 11
        value |= (self.long_hint & 1) << 13
        value |= (self.side & 1) << 14
        value |= (self.last & 1) << 15
        value |= (self.client_id & ((1 << 64) - 1)) << 16
        value |= (self.exchange_id & ((1 << 64) - 1)) << 80
        value |= (self.time & ((1 << 48) - 1)) << 144
        value |= (self.price & SEQ_MASK) << 192
        value |= (self.quantity & SEQ_MASK) << 224
        return value

    @classmethod
    def from_data(cls, value):
        def bits(low, width):
            return (value >> low) & ((1 << width) - 1)
        return cls(session=bits(0, 11), type=bits(11, 2), long_hint=bits(13, 1),
                   side=bits(14, 1), last=bits(15, 1), client_id=bits(16, 64),
                   exchange_id=bits(80, 64), time=bits(144, 48),
                   price=bits(192, 32), quantity=bits(224, 32))


@dataclass
class Record:
    seq: int = 0
    ring: int = 0
    fill: int = 0


@dataclass
class Profile:
    mss: int = 0
    dialect: int = 0
    firm: int = 0


@dataclass
class Beat:
    session: int
    count: int
    first_lane: int
    seg_start: int
    seg_end: int
    msg_start: int
    msg_end: int
    msg_type: int
    checksum: int
    ring: int
    data: bytes = field(repr=False)

    def side(self):
        """The 64-bit eg_side word."""
        value = self.session
        value |= self.count << 11
        value |= self.first_lane << 18
        value |= self.seg_start << 21
        value |= self.seg_end << 22
        value |= self.msg_start << 23
        value |= self.msg_end << 24
        value |= self.msg_type << 25
        value |= self.checksum << 27
        value |= self.ring << 43
        return value

    def data_word(self):
        """The 512-bit eg_data word, byte k on bits 8k+7:8k."""
        return int.from_bytes(self.data, "little")

    def line(self):
        return ("beat session=%d count=%d lane=%d seg_start=%d seg_end=%d msg_start=%d "
                "msg_end=%d type=%d checksum=0x%04x ring=%d side=%016x data=%0128x" % (
                    self.session, self.count, self.first_lane, self.seg_start,
                    self.seg_end, self.msg_start, self.msg_end, self.msg_type,
                    self.checksum, self.ring, self.side(), self.data_word()))


def message_length(ev_type, dialect):
    base = 48 if ev_type == FILL else 40
    return {0: base, 1: base + 8, 2: base + 40}.get(dialect, 128)


def checksum(lanes):
    """Ones'-complement sum of the 32 big-endian words of a 64-byte beat, not complemented."""
    total = 0
    for i in range(32):
        total += (lanes[2 * i] << 8) | lanes[2 * i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def segment(fill, length, mss):
    """Return (first part length, segment end, new fill) for a message placed at fill."""
    total = fill + length
    if total < mss:
        return length, False, total
    if total == mss:
        return length, True, 0
    return mss - fill, True, total - mss


def put(message, offset, width, value):
    message[offset:offset + width] = (value & ((1 << (8 * width)) - 1)).to_bytes(width, "little")


def message_bytes(event, record, profile):
    dialect = profile.dialect
    length = message_length(event.type, dialect)
    message = bytearray(length)

    # header
    put(message, 0, 2, length)
    put(message, 2, 1, TYPE_CODES[event.type])
    put(message, 3, 1, dialect)
    put(message, 4, 4, record.seq)
    put(message, 8, 2, event.session)
    put(message, 10, 3, profile.firm)
    put(message, 13, 1, event.side | (event.last << 1))

    # body
    put(message, 14, 8, event.client_id)
    if event.type == ACK:
        put(message, 22, 8, event.exchange_id)
        put(message, 30, 4, event.price)
        put(message, 34, 4, event.quantity)
    elif event.type == FILL:
        put(message, 22, 8, event.exchange_id)
        put(message, 30, 6, event.time)
        put(message, 36, 4, event.price)
        put(message, 40, 4, event.quantity)
    elif event.type == REJECT:
        put(message, 22, 6, event.time)
        put(message, 28, 4, event.quantity)
    else:
        put(message, 22, 8, event.exchange_id)
        put(message, 30, 6, event.time)
        put(message, 36, 4, event.quantity)

    # session trailer and echoed event
    if dialect >= 1:
        base = 48 if event.type == FILL else 40
        put(message, base, 4, record.ring)
        put(message, base + 4, 2, profile.mss)
        put(message, base + 6, 2, record.fill)
        if dialect >= 2:
            put(message, base + 8, 32, event.data())
    return bytes(message)


def cut_beats(message, event, record, profile):
    """Cut one message into beats, splitting it at the MSS when it passes the segment end."""
    first_length, seg_end, _ = segment(record.fill, len(message), profile.mss)
    parts = [(0, first_length, record.fill % 8, record.fill == 0, seg_end)]
    if first_length < len(message):
        parts.append((first_length, len(message) - first_length, 0, True, False))

    beats = []
    for start, length, lane, starts_segment, ends_segment in parts:
        offset = start
        while offset < start + length:
            room = 64 - lane
            count = min(room, start + length - offset)
            lanes = bytearray(64)
            lanes[lane:lane + count] = message[offset:offset + count]
            beats.append(Beat(
                session=event.session,
                count=count,
                first_lane=lane,
                seg_start=int(starts_segment and offset == start),
                seg_end=int(ends_segment and offset + count == start + length),
                msg_start=int(offset == 0),
                msg_end=int(offset + count == len(message)),
                msg_type=event.type,
                checksum=checksum(lanes),
                ring=(record.ring + offset) & RING_MASK,
                data=bytes(lanes)))
            offset += count
            lane = 0
    return beats


class Model:
    def __init__(self):
        self.reset_core()
        self.reset_ctrl()

    def reset_core(self):
        self.records = [Record() for _ in range(SESSIONS)]
        self.profiles = [Profile() for _ in range(SESSIONS)]
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}

    def reset_ctrl(self):
        self.control = 0
        self.staging = {REG_LOAD_PROFILE: 0, REG_LOAD_FIRM: 0, REG_LOAD_SEQ: 0}
        self.read_back = {REG_READ_SEQ: 0, REG_READ_RING: 0, REG_READ_FILL: 0,
                          REG_READ_PROFILE: 0, REG_READ_FIRM: 0}

    # events

    def event(self, event):
        """Take one accepted event and return its beats (none for a closed session)."""
        if isinstance(event, int):
            event = Event.from_data(event)
        elif isinstance(event, dict):
            event = Event(**event)
        self.counters["EVENTS"] = (self.counters["EVENTS"] + 1) & SEQ_MASK
        record = self.records[event.session]
        profile = self.profiles[event.session]
        if profile.mss == 0:
            self.counters["DROPPED"] = (self.counters["DROPPED"] + 1) & SEQ_MASK
            return []

        message = message_bytes(event, record, profile)
        if len(message) > SHORT_LIMIT and not event.long_hint:
            self.counters["HINT_MISSES"] = (self.counters["HINT_MISSES"] + 1) & SEQ_MASK
        if event.type == REJECT:
            self.counters["REJECTS"] = (self.counters["REJECTS"] + 1) & SEQ_MASK
        beats = cut_beats(message, event, record, profile)

        _, _, new_fill = segment(record.fill, len(message), profile.mss)
        self.records[event.session] = Record(
            seq=(record.seq + 1) & SEQ_MASK,
            ring=(record.ring + len(message)) & RING_MASK,
            fill=new_fill)
        self.counters["BEATS"] = (self.counters["BEATS"] + len(beats)) & SEQ_MASK
        self.counters["MESSAGES"] = (self.counters["MESSAGES"] + 1) & SEQ_MASK
        return beats

    # commands

    def load(self, session, mss, dialect, firm, first_seq):
        """Profile load; returns False when it is refused with SLVERR."""
        if 1 <= mss <= 127 or dialect > 3:
            return False
        self.profiles[session] = Profile(mss=mss & 0x7FF, dialect=dialect & 0xF,
                                         firm=firm & 0xFFFFFF)
        self.records[session] = Record(seq=first_seq & SEQ_MASK)
        return True

    def read(self, session):
        record = self.records[session]
        profile = self.profiles[session]
        return {"seq": record.seq, "ring": record.ring, "fill": record.fill,
                "mss": profile.mss, "dialect": profile.dialect, "firm": profile.firm}

    # AXI4-Lite registers

    def write_register(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address == REG_CONTROL:
            if strobe & 1:
                self.control = data & 1
            return OKAY
        if address in self.staging:
            mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)
            value = (self.staging[address] & ~mask) | (data & mask)
            if address == REG_LOAD_PROFILE:
                value &= 0x000F07FF
            elif address == REG_LOAD_FIRM:
                value &= 0x00FFFFFF
            self.staging[address] = value & SEQ_MASK
            return OKAY
        if address != REG_COMMAND:
            return SLVERR

        session = data & 0x7FF
        if data >> 31 & 1:
            state = self.read(session)
            self.read_back = {
                REG_READ_SEQ: state["seq"],
                REG_READ_RING: state["ring"],
                REG_READ_FILL: state["fill"],
                REG_READ_PROFILE: state["mss"] | state["dialect"] << 16,
                REG_READ_FIRM: state["firm"],
            }
            return OKAY
        profile = self.staging[REG_LOAD_PROFILE]
        accepted = self.load(session, profile & 0x7FF, profile >> 16 & 0xF,
                             self.staging[REG_LOAD_FIRM], self.staging[REG_LOAD_SEQ])
        return OKAY if accepted else SLVERR

    def read_register(self, address):
        """Returns (data, response)."""
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_CONFIG:
            return LANES | QUEUE_DEPTH << 8, OKAY
        if address == REG_CONTROL:
            return self.control, OKAY
        if address in self.staging:
            return self.staging[address], OKAY
        if address in self.read_back:
            return self.read_back[address], OKAY
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]], OKAY
        return 0, SLVERR


class EgressHold:
    """When the packer may take a message and when a message may start, given the CONTROL writes.

    Edges are clk_core edges. A hold is set or cleared at the edge at which the
    write's axi_bvalid rises. The model of the messages themselves is untimed and
    does not change, since a held message leaves later with the same bytes.
    """

    def __init__(self):
        self.spans = []

    def set(self, edge):
        if not self.spans or self.spans[-1][1] is not None:
            self.spans.append([edge, None])

    def clear(self, edge):
        if self.spans and self.spans[-1][1] is None:
            self.spans[-1][1] = edge

    def take(self, edge):
        """True when a take is allowed, False when forbidden, None when either is allowed."""
        for set_edge, clear_edge in self.spans:
            if clear_edge is not None and edge >= clear_edge + RESUME_TAKE:
                continue
            if edge >= set_edge + HOLD_LAST_TAKE + 1:
                return False
            if edge == set_edge + HOLD_LAST_TAKE:
                return None
        return True

    def may_start(self, accepted, first_beat):
        """Whether a message accepted at one edge may have its first beat at another."""
        last = first_beat - TAKE_TO_FIRST_BEAT
        return any(self.take(edge) is not False for edge in range(accepted + EARLIEST_TAKE, last + 1))

    @staticmethod
    def resume_beat(clear_edge):
        """First beat of a message waiting in the dispatch queue, with the lanes free and eg_ready high."""
        return clear_edge + RESUME_FIRST_BEAT

    def judged(self, accepted, first_beat):
        """Whether the latency bound applies, apart from its eg_ready and long-hint conditions."""
        for set_edge, clear_edge in self.spans:
            if (clear_edge is None or accepted <= clear_edge) and \
                    first_beat > set_edge + HOLD_LAST_TAKE + TAKE_TO_FIRST_BEAT:
                return False
        return True


# case files

def parse_number(text):
    return int(text, 0)


def parse_fields(words):
    fields = {}
    for word in words:
        key, _, value = word.partition("=")
        fields[key] = value
    return fields


EVENT_KEYS = {"session": "session", "hint": "long_hint", "side": "side", "last": "last",
              "client": "client_id", "exchange": "exchange_id", "time": "time",
              "price": "price", "qty": "quantity"}


def make_event(fields):
    arguments = {}
    for key, value in fields.items():
        if key == "type":
            arguments["type"] = TYPE_NAMES[value] if value in TYPE_NAMES else parse_number(value)
        elif key in EVENT_KEYS:
            arguments[EVENT_KEYS[key]] = parse_number(value)
        elif key not in ("edge", "data"):
            raise ValueError("unknown event field %r" % key)
    if "data" in fields:
        return Event.from_data(parse_number(fields["data"]))
    return Event(**arguments)


def run_case(lines, model=None):
    """Run a case file; returns the model and a list of (command line, outputs, expects)."""
    model = model or Model()
    steps = []
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        repeat = 1
        if words[0] == "repeat":
            repeat = parse_number(words[1])
            words = words[2:]
        command, fields = words[0], parse_fields(words[1:])

        if command == "expect":
            if not steps:
                raise ValueError("line %d: expect before any command" % number)
            steps[-1][2].append(fields)
            continue

        for _ in range(repeat):
            if command == "event":
                outputs = model.event(make_event(fields))
            elif command == "load":
                accepted = model.load(parse_number(fields["session"]),
                                      parse_number(fields.get("mss", "0")),
                                      parse_number(fields.get("dialect", "0")),
                                      parse_number(fields.get("firm", "0")),
                                      parse_number(fields.get("seq", "0")))
                outputs = [{"resp": "okay" if accepted else "slverr"}]
            elif command == "read":
                outputs = [model.read(parse_number(fields["session"]))]
            elif command == "counters":
                outputs = [dict(model.counters)]
            else:
                raise ValueError("line %d: unknown command %r" % (number, command))
            steps.append((text, outputs, []))
    return model, steps


def describe(output):
    if isinstance(output, Beat):
        return output.line()
    return " ".join("%s=%s" % item for item in output.items())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the expected beats of a Dronero-ORE case file.")
    parser.add_argument("case", help="case file, for example tests/cases/ack_d0.case")
    arguments = parser.parse_args(argv)
    with open(arguments.case) as handle:
        _, steps = run_case(handle.readlines())
    for text, outputs, _ in steps:
        if not text.startswith("event") or outputs:
            print("# " + text)
        for output in outputs:
            print(describe(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
