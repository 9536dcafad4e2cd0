"""Reference model checks against hand-worked cases."""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import ore_model as om  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.case"))
BEAT_KEYS = {"lane": "first_lane", "type": "msg_type"}


def check_expect(text, outputs, expect):
    if "beats" in expect:
        assert len(outputs) == int(expect["beats"], 0), text
        return
    if "beat" in expect:
        beat = outputs[int(expect["beat"])]
        for key, value in expect.items():
            if key != "beat":
                assert getattr(beat, BEAT_KEYS.get(key, key)) == int(value, 0), (text, key)
        return
    for key, value in expect.items():
        actual = outputs[0][key]
        wanted = value if key == "resp" else int(value, 0)
        assert actual == wanted, (text, key, actual, wanted)


@pytest.mark.parametrize("case", CASES, ids=[case.stem for case in CASES])
def test_case_file(case):
    _, steps = om.run_case(case.read_text().splitlines())
    checked = 0
    for text, outputs, expects in steps:
        for expect in expects:
            check_expect(text, outputs, expect)
            checked += 1
    assert checked > 0


def test_case_files_present():
    assert len(CASES) >= 6


# segment rule at MSS - 1, MSS and MSS + 1

@pytest.mark.parametrize("mss", [128, 2047])
def test_segment_edges(mss):
    length = 40
    assert om.segment(mss - 1 - length, length, mss) == (40, False, mss - 1)
    assert om.segment(mss - length, length, mss) == (40, True, 0)
    assert om.segment(mss + 1 - length, length, mss) == (39, True, 1)


def test_message_lengths():
    table = {om.ACK: (40, 48, 80, 128), om.FILL: (48, 56, 88, 128),
             om.REJECT: (40, 48, 80, 128), om.CANCEL: (40, 48, 80, 128)}
    for ev_type, lengths in table.items():
        assert tuple(om.message_length(ev_type, d) for d in range(4)) == lengths


# checksum

def test_checksum_known_beat():
    lanes = bytearray(64)
    lanes[0:2] = b"\x28\x00"
    lanes[2] = 0x41
    lanes[4] = 0x64
    lanes[8] = 0x05
    lanes[10:14] = b"\x03\x02\x01\x03"
    lanes[14] = 0x11
    lanes[22] = 0x22
    lanes[30] = 0x33
    lanes[34] = 0x44
    assert om.checksum(lanes) == 0x8006


def test_checksum_carry_and_zero():
    assert om.checksum(bytes(64)) == 0x0000
    assert om.checksum(b"\xff" * 64) == 0xFFFF
    two = bytearray(64)
    two[0] = 0x80
    two[2] = 0x80
    assert om.checksum(two) == 0x0001


def test_checksum_follows_lane():
    model = om.Model()
    model.load(4, 1460, 0, 0, 0)
    model.event(om.Event(session=4, type=om.ACK))
    beat = model.event(om.Event(session=4, type=om.FILL))[0]
    # fill 40 puts the message at lane 0 again, so byte 0 (the length) is in the upper half
    assert beat.first_lane == 0 and beat.data[0] == 48
    model.load(4, 1461, 0, 0, 0)
    for _ in range(36):
        model.event(om.Event(session=4, type=om.ACK))
    beat = model.event(om.Event(session=4, type=om.ACK))[-1]
    assert beat.seg_start == 1 and beat.first_lane == 0


# message layouts

def test_dialect_trailers():
    model = om.Model()
    model.load(17, 1024, 1, 0x123456, 7)
    model.event(om.Event(session=17, type=om.ACK))
    event = om.Event(session=17, type=om.FILL, side=1, last=1, client_id=0x0102030405060708,
                     exchange_id=0x1112131415161718, time=0x212223242526, price=0x31323334,
                     quantity=0x41424344)
    beat = model.event(event)[0]
    message = beat.data[beat.first_lane:beat.first_lane + beat.count]
    assert beat.first_lane == 48 % 8 and beat.count == 56
    assert message[0:4] == bytes([56, 0, 0x46, 1])
    assert message[4:8] == (8).to_bytes(4, "little")
    assert message[8:10] == bytes([17, 0])
    assert message[10:14] == bytes([0x56, 0x34, 0x12, 3])
    assert message[14:22] == (0x0102030405060708).to_bytes(8, "little")
    assert message[30:36] == (0x212223242526).to_bytes(6, "little")
    assert message[40:44] == (0x41424344).to_bytes(4, "little")
    assert message[44:48] == bytes(4)
    assert message[48:52] == (48).to_bytes(4, "little")
    assert message[52:54] == (1024).to_bytes(2, "little")
    assert message[54:56] == (48).to_bytes(2, "little")

    model.load(17, 1024, 2, 0, 0)
    beats = model.event(event)
    message = b"".join(b.data[b.first_lane:b.first_lane + b.count] for b in beats)
    assert len(message) == 88
    assert message[56:88] == event.data().to_bytes(32, "little")

    model.load(17, 1024, 3, 0, 0)
    beats = model.event(om.Event(session=17, type=om.REJECT, quantity=0xDEADBEEF, time=5))
    message = b"".join(b.data[b.first_lane:b.first_lane + b.count] for b in beats)
    assert len(message) == 128 and message[28:32] == bytes([0xEF, 0xBE, 0xAD, 0xDE])
    assert message[80:128] == bytes(48)


def test_zeros_outside_beat():
    model = om.Model()
    model.load(1, 2047, 0, 0, 0)
    model.event(om.Event(session=1, type=om.FILL))
    model.event(om.Event(session=1, type=om.ACK, client_id=(1 << 64) - 1))
    beat = model.event(om.Event(session=1, type=om.ACK, client_id=(1 << 64) - 1))[0]
    assert beat.first_lane == (48 + 40) % 8
    assert beat.data[:beat.first_lane] == bytes(beat.first_lane)
    assert beat.data[beat.first_lane + beat.count:] == bytes(64 - beat.first_lane - beat.count)


def test_event_word_round_trip():
    event = om.Event(session=0x5A5, type=om.CANCEL, long_hint=1, side=1, last=1,
                     client_id=3, exchange_id=4, time=5, price=6, quantity=7)
    assert om.Event.from_data(event.data()) == event
    assert event.data() & 0xFFFF == 0x5A5 | 3 << 11 | 1 << 13 | 1 << 14 | 1 << 15


def test_side_word_layout():
    beat = om.Beat(session=0x7FF, count=64, first_lane=7, seg_start=1, seg_end=1, msg_start=1,
                   msg_end=1, msg_type=3, checksum=0xFFFF, ring=0x1FFFFF, data=bytes(64))
    assert beat.side() == (1 << 64) - 1 - (0x3F << 11)


# registers

def test_registers():
    model = om.Model()
    assert model.read_register(0x000) == (0x4F524503, om.OKAY)
    assert model.read_register(0x004) == (0x802, om.OKAY)
    assert model.write_register(0x000, 1) == om.SLVERR
    assert model.read_register(0x01C) == (0, om.SLVERR)
    assert model.read_register(0x11C) == (0, om.SLVERR)
    assert model.read_register(0x200) == (0, om.SLVERR)

    assert model.write_register(0x010, 0xFFFFFFFF) == om.OKAY
    assert model.read_register(0x010)[0] == 0x000F07FF
    assert model.write_register(0x013, 0x00000000, strobe=0b0100) == om.OKAY
    assert model.read_register(0x010)[0] == 0x000007FF

    model.write_register(0x010, 2000 | 1 << 16)
    model.write_register(0x014, 0xABCDEF)
    model.write_register(0x018, 0x10)
    assert model.write_register(0x01C, 6) == om.OKAY
    model.event(om.Event(session=6))
    assert model.write_register(0x01C, 1 << 31 | 6) == om.OKAY
    assert model.read_register(0x020)[0] == 0x11
    assert model.read_register(0x024)[0] == 48
    assert model.read_register(0x028)[0] == 48
    assert model.read_register(0x02C)[0] == 2000 | 1 << 16
    assert model.read_register(0x030)[0] == 0xABCDEF
    assert model.read_register(0x100)[0] == 1

    model.write_register(0x010, 100)
    assert model.write_register(0x01C, 6) == om.SLVERR
    assert model.read(6)["mss"] == 2000


def test_command_line(capsys):
    assert om.main([str(ROOT / "tests" / "cases" / "ack_d0.case")]) == 0
    lines = capsys.readouterr().out.splitlines()
    beats = [line for line in lines if line.startswith("beat ")]
    assert len(beats) == 1 and "checksum=0x8006" in beats[0]


# REJECTS

def counts(model):
    return {name: model.counters[name] for name in ("EVENTS", "DROPPED", "HINT_MISSES", "REJECTS")}


def test_rejects_open_and_closed():
    model = om.Model()
    model.event(om.Event(session=40, type=om.REJECT))
    model.event(om.Event(session=40, type=om.REJECT, long_hint=1))
    assert counts(model) == {"EVENTS": 2, "DROPPED": 2, "HINT_MISSES": 0, "REJECTS": 0}

    model.load(40, 600, 1, 0, 0)
    for ev_type in (om.ACK, om.FILL, om.CANCEL):
        model.event(om.Event(session=40, type=ev_type))
    assert model.counters["REJECTS"] == 0
    assert len(model.event(om.Event(session=40, type=om.REJECT))) == 1
    assert counts(model) == {"EVENTS": 6, "DROPPED": 2, "HINT_MISSES": 0, "REJECTS": 1}


def test_reject_without_long_hint():
    model = om.Model()
    model.load(41, 2047, 2, 0, 0)
    model.event(om.Event(session=41, type=om.REJECT, long_hint=1))
    assert counts(model) == {"EVENTS": 1, "DROPPED": 0, "HINT_MISSES": 0, "REJECTS": 1}
    beats = model.event(om.Event(session=41, type=om.REJECT))
    assert sum(beat.count for beat in beats) == 80
    assert counts(model) == {"EVENTS": 2, "DROPPED": 0, "HINT_MISSES": 1, "REJECTS": 2}

    # a closed session's reject has no message, so it is no hint miss either
    model.load(41, 0, 2, 0, 0)
    model.event(om.Event(session=41, type=om.REJECT))
    assert counts(model) == {"EVENTS": 3, "DROPPED": 1, "HINT_MISSES": 1, "REJECTS": 2}


def test_rejects_across_loads():
    model = om.Model()
    expected = []
    for mss, dialect in ((0, 0), (128, 0), (300, 3), (0, 1), (2047, 1)):
        model.load(42, mss, dialect, 0, 0)
        for _ in range(3):
            model.event(om.Event(session=42, type=om.REJECT, long_hint=dialect >= 2))
        expected.append(model.counters["REJECTS"])
    assert expected == [0, 3, 6, 6, 9]
    assert model.counters["DROPPED"] == 6
    assert model.counters["HINT_MISSES"] == 0


def test_rejects_register():
    model = om.Model()
    model.load(43, 1460, 0, 0, 0)
    for _ in range(5):
        model.event(om.Event(session=43, type=om.REJECT))
    assert model.read_register(0x118) == (5, om.OKAY)
    assert model.read_register(0x11B) == (5, om.OKAY)
    assert model.write_register(0x118, 0) == om.SLVERR
    assert model.write_register(0x118, 0xFFFFFFFF) == om.SLVERR
    assert model.read_register(0x118) == (5, om.OKAY)


def test_rejects_wrap():
    model = om.Model()
    model.load(44, 1460, 0, 0, 0)
    model.counters["REJECTS"] = 0xFFFFFFFF
    model.event(om.Event(session=44, type=om.REJECT))
    assert model.read_register(0x118) == (0, om.OKAY)


# CONTROL and the egress hold

def test_control_register():
    model = om.Model()
    assert model.read_register(0x008) == (0, om.OKAY)
    assert model.write_register(0x008, 0xFFFFFFFF) == om.OKAY
    assert model.read_register(0x008) == (1, om.OKAY)
    assert model.read_register(0x00B) == (1, om.OKAY)
    assert model.write_register(0x008, 0xFFFFFFFE) == om.OKAY
    assert model.read_register(0x008) == (0, om.OKAY)
    assert model.write_register(0x00A, 0x80000001) == om.OKAY
    assert model.read_register(0x008) == (1, om.OKAY)


def test_control_strobes():
    model = om.Model()
    for strobe in (0b0000, 0b0010, 0b0100, 0b1000, 0b1110):
        assert model.write_register(0x008, 0xFFFFFFFF, strobe=strobe) == om.OKAY
        assert model.read_register(0x008) == (0, om.OKAY)
    assert model.write_register(0x008, 1, strobe=0b0001) == om.OKAY
    for strobe in (0b0000, 0b0010, 0b1110):
        model.write_register(0x008, 0, strobe=strobe)
        assert model.read_register(0x008) == (1, om.OKAY)
    model.write_register(0x008, 0, strobe=0b0001)
    assert model.read_register(0x008) == (0, om.OKAY)


def test_control_resets():
    model = om.Model()
    model.write_register(0x008, 1)
    model.reset_core()
    assert model.read_register(0x008) == (1, om.OKAY)
    model.reset_ctrl()
    assert model.read_register(0x008) == (0, om.OKAY)


def test_control_keeps_messages():
    plain = om.Model()
    held = om.Model()
    held.write_register(0x008, 1)
    for model in (plain, held):
        model.load(9, 600, 1, 0x99, 5)
    events = [om.Event(session=9, type=t, client_id=t + 1) for t in (om.FILL, om.ACK, om.REJECT, om.FILL)]
    for event in events:
        assert [b.side() for b in plain.event(event)] == [b.side() for b in held.event(event)]
    assert plain.read(9) == held.read(9)


def test_hold_takes():
    hold = om.EgressHold()
    hold.set(100)
    assert hold.take(100) is True
    assert hold.take(101) is None
    assert hold.take(102) is False
    assert hold.take(5000) is False
    hold.clear(300)
    assert hold.take(301) is False
    assert hold.take(302) is True
    assert om.WRITE_RESPONSE_EARLIEST == 2


def test_hold_starts():
    hold = om.EgressHold()
    hold.set(100)
    # a message taken at edge 1 may still start, one accepted later may not
    assert hold.may_start(97, 105)
    assert not hold.may_start(98, 106)
    assert not hold.may_start(98, 250)
    hold.clear(200)
    assert not hold.may_start(98, 205)
    assert hold.may_start(98, 206)
    assert hold.may_start(50, 150)
    assert om.EgressHold.resume_beat(200) == 206


def test_hold_latency_scope():
    hold = om.EgressHold()
    hold.set(100)
    hold.clear(200)
    assert hold.judged(90, 98)
    assert hold.judged(96, 105)
    assert not hold.judged(97, 106)
    assert not hold.judged(150, 210)
    assert not hold.judged(200, 212)
    assert hold.judged(201, 213)
    hold.set(400)
    assert not hold.judged(350, 420)
    assert hold.judged(350, 358)
