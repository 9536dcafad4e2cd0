"""The GDS comparison that leaves out date stamps, on small streams made here."""

import struct
import subprocess
import sys
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[1]


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def stream(year=2026, x=100, end=True):
    dates = struct.pack(">12H", year, 12, 27, 3, 3, 0, year, 12, 27, 3, 3, 0)
    data = (record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates) + record(0x0206, b"LIB\0")
            + record(0x0305, bytes(16)) + record(0x0502, dates) + record(0x0606, b"TOP\0")
            + record(0x0800) + record(0x0D02, struct.pack(">H", 1)) + record(0x0E02, struct.pack(">H", 0))
            + record(0x1003, struct.pack(">10i", 0, 0, x, 0, x, x, 0, x, 0, 0)) + record(0x1100)
            + record(0x0700))
    return data + record(0x0400) if end else data


def compare(tmp_path, first, second):
    paths = [tmp_path / "a.gds", tmp_path / "b.gds"]
    for path, data in zip(paths, (first, second)):
        path.write_bytes(data)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gds_same_but_dates.py"), *map(str, paths)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout, f"{paths[0]} and {paths[1]}"


def test_dates_only(tmp_path):
    status, output, names = compare(tmp_path, stream(), stream(year=2027))
    assert status == 0, output
    assert output.startswith(f"dates only  {names} (13 records equal, 2 date stamps left out)")


def test_other_record_differs(tmp_path):
    status, output, names = compare(tmp_path, stream(), stream(year=2027, x=101))
    assert status == 1, output
    assert output.startswith(f"DIFFERENT   {names} (1 of 13 records differ beside the dates)")


def test_cut_off_stream(tmp_path):
    status, output, names = compare(tmp_path, stream(), stream(end=False))
    assert status == 2, output
    assert output.startswith(f"FAILED      {names}: ")
    assert "no ENDLIB record" in output
