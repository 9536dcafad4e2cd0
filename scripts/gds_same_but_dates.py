"""Two GDS streams compared record by record with the dates left out.

BGNLIB and BGNSTR records carry the time the stream was written; every other
record must be equal byte for byte. Prints one line and exits 0 when the
streams agree apart from those dates, 1 when they differ, 2 when a stream
cannot be read to its end.

usage: python3 scripts/gds_same_but_dates.py A.gds B.gds
"""
import struct
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR
ENDLIB = 0x04


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    found = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record at byte {offset}")
        record = kind >> 8
        payload = data[offset + 4:offset + length]
        found.append((record, b"" if record in DATED else payload))
        offset += length
        if record == ENDLIB:
            return found
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    names = f"{sys.argv[1]} and {sys.argv[2]}"
    try:
        first, second = records(sys.argv[1]), records(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAILED      {names}: {error}")
        return 2
    if len(first) != len(second):
        print(f"DIFFERENT   {names} ({len(first)} and {len(second)} records)")
        return 1
    differing = sum(1 for a, b in zip(first, second) if a != b)
    if differing:
        print(f"DIFFERENT   {names} ({differing} of {len(first)} records differ beside the dates)")
        return 1
    dated = sum(1 for record, _ in first if record in DATED)
    print(f"dates only  {names} ({len(first)} records equal, {dated} date stamps left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
