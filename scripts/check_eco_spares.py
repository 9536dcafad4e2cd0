"""Spare cells used by a metal-only ECO against the spare list and the kit's masters.

usage: python3 scripts/check_eco_spares.py [--spares SPARES.csv] [--lef FILE ...] USED.csv
"""
import argparse
import collections
import csv
import glob
import os
import re
import sys

COLUMNS = ["cluster", "spare", "master", "gate", "function", "pin", "net"]
SPARE_COLUMNS = ["cluster", "name", "master", "x_um", "y_um", "orient"]
FUNCTIONS = {"NAND2", "NOR2", "INV", "BUF", "AO22", "XOR2", "OAI21", "AOI21", "SDFH"}


class ListError(Exception):
    pass


def function_of(master):
    match = re.match(r"([A-Z0-9]+?)x(p?\d)", master)
    return match.group(1) if match else None


def data_rows(path, columns):
    """Rows of a comma-separated file with # comments, as (line number, dict)."""
    try:
        with open(path, newline="") as stream:
            lines = [(number, line) for number, line in enumerate(stream, 1)
                     if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        raise ListError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise ListError(f"{path} has no header")
    header = next(csv.reader([lines[0][1]]))
    if header != columns:
        raise ListError(f"{path} line {lines[0][0]}: header is {','.join(header)}, expected {','.join(columns)}")
    rows = []
    for number, line in lines[1:]:
        fields = [field.strip() for field in next(csv.reader([line]))]
        if len(fields) != len(columns) or not all(fields):
            raise ListError(f"{path} line {number}: cannot read '{line.strip()}'")
        rows.append((number, dict(zip(columns, fields))))
    return rows


def master_pins(lef_paths, masters):
    """Signal pins of each named master, read from the LEF files."""
    pins = {}
    for path in lef_paths:
        current = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    current = words[1] if words[1] in masters else None
                    if current:
                        pins[current] = set()
                elif current and words[0] == "PIN":
                    pin = words[1]
                    pins[current].add(pin)
                elif current and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[current].discard(pin)
                elif current and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == current:
                        current = None
    return pins


def check(used_path, spares_path, lef_paths):
    problems = []
    listed = {row["name"]: row for _, row in data_rows(spares_path, SPARE_COLUMNS)}
    rows = data_rows(used_path, COLUMNS)
    if not rows:
        raise ListError(f"{used_path} lists no used spare")

    # Rows against the spare list
    spares = collections.OrderedDict()
    gates = collections.defaultdict(set)
    functions = collections.defaultdict(set)
    mismatched = set()
    for number, row in rows:
        where = f"line {number}"
        name = row["spare"]
        spare = listed.get(name)
        if spare is None:
            problems.append(f"{where}: {name} is not in {spares_path}")
            continue
        if row["cluster"] != spare["cluster"]:
            problems.append(f"{where}: {name} is in cluster {spare['cluster']}, not {row['cluster']}")
        if row["master"] != spare["master"]:
            problems.append(f"{where}: {name} is {spare['master']}, not {row['master']}")
        pair = (row["gate"], name, row["function"])
        if pair not in mismatched:
            if row["function"] not in FUNCTIONS:
                problems.append(f"{where}: gate {row['gate']} has function {row['function']}, which no spare has")
                mismatched.add(pair)
            elif row["function"] != function_of(spare["master"]):
                problems.append(f"{where}: gate {row['gate']} is {row['function']} but {name} is "
                                f"{function_of(spare['master'])} ({spare['master']})")
                mismatched.add(pair)
        entry = spares.setdefault(name, {"cluster": spare["cluster"], "master": spare["master"],
                                         "gates": [], "pins": collections.Counter()})
        if row["gate"] not in entry["gates"]:
            entry["gates"].append(row["gate"])
        entry["pins"][row["pin"]] += 1
        gates[row["gate"]].add(name)
        functions[row["gate"]].add(row["function"])

    # One gate on one spare
    for name, entry in spares.items():
        if len(entry["gates"]) > 1:
            problems.append(f"{name} serves {len(entry['gates'])} gates: {', '.join(entry['gates'])}")
    for gate, names in gates.items():
        if len(names) > 1:
            problems.append(f"gate {gate} sits on {len(names)} spares: {', '.join(sorted(names))}")
        if len(functions[gate]) > 1:
            problems.append(f"gate {gate} is listed as {' and '.join(sorted(functions[gate]))}")

    # Pins of each master
    masters = {entry["master"] for entry in spares.values()}
    pins = master_pins(lef_paths, masters)
    for name, entry in spares.items():
        expected = pins.get(entry["master"])
        if expected is None:
            problems.append(f"{name}: no master {entry['master']} in the LEF files")
            continue
        for pin, count in sorted(entry["pins"].items()):
            if pin not in expected:
                problems.append(f"{name}: {entry['master']} has no pin {pin}")
            elif count > 1:
                problems.append(f"{name}: pin {pin} listed {count} times")
        for pin in sorted(expected - set(entry["pins"])):
            problems.append(f"{name}: pin {pin} not listed")
    return spares, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("used", help="the ECO's list of used spares")
    parser.add_argument("--spares", default="flow/dronero_ore/spares.csv", help="the committed spare list")
    parser.add_argument("--lef", nargs="+", help="cell LEF files (default: the ASAP7 standard-cell LEFs)")
    args = parser.parse_args()

    lef_paths = args.lef
    if not lef_paths:
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef_paths = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef")))
    missing = [path for path in lef_paths if not os.path.isfile(path)]
    if not lef_paths or missing:
        print(f"FAIL: no cell LEF {' '.join(missing) or 'in the ASAP7 kit'}")
        print("check_eco_spares: FAIL")
        return 1

    try:
        spares, problems = check(args.used, args.spares, lef_paths)
    except ListError as error:
        print(f"FAIL: {error}")
        print("check_eco_spares: FAIL")
        return 1

    by_cluster = collections.defaultdict(collections.Counter)
    for entry in spares.values():
        by_cluster[entry["cluster"]][function_of(entry["master"])] += 1
    for cluster in sorted(by_cluster):
        counts = by_cluster[cluster]
        detail = ", ".join(f"{function} {count}" for function, count in sorted(counts.items()))
        print(f"cluster {cluster}: {sum(counts.values())} used ({detail})")
    clusters = f"{len(by_cluster)} cluster" + ("" if len(by_cluster) == 1 else "s")
    print(f"eco spares: {len(spares)} used in {clusters}, {args.used}")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"check_eco_spares: FAIL, {len(problems)} problem" + ("" if len(problems) == 1 else "s"))
        return 1
    print("check_eco_spares: every used spare matches its listed spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
