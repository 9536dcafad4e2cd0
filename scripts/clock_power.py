#!/usr/bin/env python3
"""Sign-off's clock power split by the part of the clock tree that spends it."""

import argparse
import csv
import gzip
import json
import re
import subprocess
import sys
from pathlib import Path

CLASSES = ["trunk and upper levels", "leaf drivers", "leaf pads", "gate clones", "sink pins", "wire"]
CELL_CLASSES = CLASSES[:4]
TOLERANCE_PCT = 0.1

# Capacitance units to fF
UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0}

GATE_CLONE = re.compile(r"\.u_cell(_leaf\d+)?$")
# insert_buffer appends its own counter to a given name, so round 0 pad 1
# of a leaf driver is <driver>_skew_0_1 followed by digits.
LEAF_PAD = re.compile(r"_skew_\d+(_\d+)?$")
TREE_MASTER = re.compile(r"^(BUF|INV|CKINV)")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def need_file(path, what):
    if not Path(path).is_file():
        raise Failure(f"{what} {path} not found")
    return Path(path)


def read_clock_figure(path):
    figures = json.loads(need_file(path, "sign-off report").read_text()).get("figures", {})
    if "clock_power_mw" not in figures:
        raise Failure(f"{path} gives no clock_power_mw")
    return float(figures["clock_power_mw"])


def read_instances(path):
    rows = {}
    with open(need_file(path, "instance power table")) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise Failure(f"{path}: header {header}, expected {expected}")
        for number, fields in enumerate(reader, start=2):
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed row {fields}")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    return rows


def read_clock_group(path):
    group = []
    clocks = []
    finished = False
    for number, line in enumerate(need_file(path, "clock group log").read_text().splitlines(), start=1):
        fields = line.split(None, 2)
        if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
            group.append(fields[2].strip())
        elif fields[:2] == ["GROUP", "sequential"]:
            continue
        elif fields[:1] == ["CLOCK"]:
            clocks.append(fields[1])
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            raise Failure(f"{path} line {number}: unparsed line '{line}'")
    if not finished or not group or not clocks:
        raise Failure(f"{path} is incomplete ({len(group)} clock instances, {len(clocks)} clocks, "
                      f"{'finished' if finished else 'not finished'})")
    return group, clocks


def liberty_files(tech_tcl):
    need_file(tech_tcl, "technology set-up")
    script = f"source {tech_tcl}\nputs [join [concat $libs_tt $macro_libs]]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    paths = result.stdout.split()
    if result.returncode != 0 or not paths:
        raise Failure(f"cannot read libs_tt and macro_libs from {tech_tcl}: {result.stderr.strip()}")
    return [need_file(path, "Liberty file") for path in paths]


def read_liberty(paths, masters):
    """Area (um2) and input pins (capacitance in fF, clock flag) of the masters asked for."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit:
            raise Failure(f"{path} has no capacitive_load_unit")
        scale = float(unit.group(1)) * UNITS[unit.group(2).upper()]
        headers = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
        for index, header in enumerate(headers):
            name = header.group(1)
            if name not in masters or name in cells:
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[header.end():end]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            pins = {}
            pin_headers = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for pin_index, pin_header in enumerate(pin_headers):
                pin_end = pin_headers[pin_index + 1].start() if pin_index + 1 < len(pin_headers) else len(body)
                pin_body = body[pin_header.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                capacitance = re.search(r"(?<!\w)capacitance\s*:\s*([\d.eE+-]+)", pin_body)
                if direction and direction.group(1) == "input" and capacitance:
                    pins[pin_header.group(1)] = (float(capacitance.group(1)) * scale,
                                                 re.search(r"\bclock\s*:\s*true", pin_body) is not None)
            if not area:
                raise Failure(f"{path}: cell {name} has no area")
            cells[name] = {"area": float(area.group(1)), "pins": pins}
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise Failure(f"no TT Liberty cell for {', '.join(missing)}")
    return cells


def read_clock_nets(path, drivers):
    """Wire capacitance (fF) and loads of every net whose driver is one of drivers."""
    names = {}
    nets = {}
    scale = None
    section = None
    current = None
    with open(need_file(path, "TT SPEF")) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                section = "net"
                current = {"name": plain(names.get(fields[1], fields[1])), "wire": float(fields[2]),
                           "driver": None, "loads": [], "ports": []}
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES", "*END"):
                if current is not None and current["driver"] in drivers:
                    nets[current["driver"]] = current
                current = None
                section = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "map":
                section = None
            elif section == "conn" and key == "*P":
                current["ports"].append(plain(fields[1]))
            elif section == "conn" and key == "*I":
                reference, pin = fields[1].rsplit(":", 1)
                instance = plain(names.get(reference, reference))
                master = fields[fields.index("*D") + 1] if "*D" in fields else None
                if fields[2] == "O":
                    current["driver"] = instance
                else:
                    current["loads"].append((instance, pin, master))
    if scale is None:
        raise Failure(f"{path} has no *C_UNIT line")
    for net in nets.values():
        net["wire"] *= scale
    return nets


def classify(group, clocks, rows, nets):
    """Class of every cell of the clock group, or a list of the cells that fit none."""
    roots = re.compile(r"^(%s)_(trunk|pad)_\d+$" % "|".join(re.escape(clock) for clock in clocks))
    members = set(group)

    def drives_sink(name):
        return any(load[0] not in members for load in nets[name]["loads"]) if name in nets else False

    classes = {}
    unplaced = []
    for name in group:
        master = rows[name]["cell"]
        if master.startswith("ICG"):
            if GATE_CLONE.search(name):
                classes[name] = "gate clones"
            else:
                unplaced.append(f"{name} ({master})")
        elif not TREE_MASTER.match(master):
            unplaced.append(f"{name} ({master})")
        elif LEAF_PAD.search(name):
            classes[name] = "leaf pads"
        elif roots.match(name):
            classes[name] = "trunk and upper levels"
        elif name in nets and nets[name]["loads"]:
            classes[name] = "leaf drivers" if drives_sink(name) else "trunk and upper levels"
        else:
            classes[name] = None

    # The builder's dummy loads (clkload*) drive nothing. Each goes with the
    # level of the net that it loads.
    for net in nets.values():
        for instance, pin, master in net["loads"]:
            if instance in classes and classes[instance] is None:
                classes[instance] = "leaf drivers" if drives_sink(net["driver"]) else "trunk and upper levels"
    unplaced += [f"{name} ({rows[name]['cell']}, drives and loads no clock net)"
                 for name, value in classes.items() if value is None]
    return classes, unplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the design")
    parser.add_argument("--tech-tcl", required=True, help="the flow's technology set-up (build/tech/tech.tcl)")
    parser.add_argument("--csv", required=True, help="table written here")
    parser.add_argument("--cells", help="class of every cell of the clock group written here")
    args = parser.parse_args()
    folder = Path(args.signoff)

    signed_off = read_clock_figure(folder / "report.json")
    rows = read_instances(folder / "power" / "instances.tsv")
    group, clocks = read_clock_group(folder / "power" / "clocks.log")
    absent = [name for name in group if name not in rows]
    if absent:
        raise Failure(f"clock group instances missing from instances.tsv ({len(absent)}): {', '.join(absent[:10])}")

    nets = read_clock_nets(folder / "parasitics" / "TT.spef", set(group))
    masters = {rows[name]["cell"] for name in group}
    for net in nets.values():
        masters.update(master for _, _, master in net["loads"])
    if None in masters:
        raise Failure("a clock net load in the SPEF names no master")
    cells = read_liberty(liberty_files(args.tech_tcl), masters)

    classes, unplaced = classify(group, clocks, rows, nets)
    if unplaced:
        raise Failure(f"clock group instances that fall in no class ({len(unplaced)}): {'; '.join(unplaced[:10])}")

    # Cells: their own internal and leakage power
    members = set(group)
    totals = {name: {"count": 0, "area": 0.0, "internal": 0.0, "leakage": 0.0, "switching": 0.0} for name in CLASSES}
    for name in group:
        entry = totals[classes[name]]
        entry["count"] += 1
        entry["area"] += cells[rows[name]["cell"]]["area"]
        entry["internal"] += rows[name]["internal"] * 1e3
        entry["leakage"] += rows[name]["leakage"] * 1e3

    # Nets: the driver's switching power by capacitance
    for name in group:
        switching = rows[name]["switching"] * 1e3
        if name not in nets:
            if switching != 0.0:
                raise Failure(f"{name} has {switching:.6f} mW of switching power but drives no net in the SPEF")
            continue
        net = nets[name]
        if net["ports"]:
            raise Failure(f"clock net {net['name']} reaches ports {', '.join(net['ports'])}")
        shares = [("wire", net["wire"])]
        for instance, pin, master in net["loads"]:
            if pin not in cells[master]["pins"]:
                raise Failure(f"{master} has no input pin {pin} in the TT Liberty ({instance}/{pin} on {net['name']})")
            capacitance, is_clock = cells[master]["pins"][pin]
            if instance in members:
                shares.append((classes[instance], capacitance))
            elif is_clock:
                shares.append(("sink pins", capacitance))
                totals["sink pins"]["count"] += 1
            else:
                raise Failure(f"clock net {net['name']} drives {instance}/{pin} ({master}), "
                              "which is neither a tree cell nor a clock pin")
        load = sum(value for _, value in shares)
        for label, value in shares:
            totals[label]["switching"] += switching * value / load
        totals["wire"]["count"] += 1

    if args.cells:
        with open(args.cells, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["instance", "master", "class"])
            for name in sorted(group):
                writer.writerow([name, rows[name]["cell"], classes[name]])

    total = sum(entry["internal"] + entry["leakage"] + entry["switching"] for entry in totals.values())
    difference = 100.0 * (total - signed_off) / signed_off

    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["class", "count", "area_um2", "internal_mw", "leakage_mw", "switching_mw", "power_mw", "share_pct"])
        print(f"{'class':<24} {'count':>7} {'area_um2':>9} {'mW':>8} {'share':>7}")
        for name in CLASSES:
            entry = totals[name]
            power = entry["internal"] + entry["leakage"] + entry["switching"]
            area = f"{entry['area']:.2f}" if name in CELL_CLASSES else ""
            writer.writerow([name, entry["count"], area, f"{entry['internal']:.4f}", f"{entry['leakage']:.4f}",
                             f"{entry['switching']:.4f}", f"{power:.4f}", f"{100.0 * power / total:.2f}"])
            print(f"{name:<24} {entry['count']:>7} {area:>9} {power:>8.3f} {100.0 * power / total:>6.1f}%")
        writer.writerow(["total", len(group), "", "", "", "", f"{total:.4f}", "100.00"])
    print(f"{'total':<24} {len(group):>7} {'':>9} {total:>8.3f} {100.0:>6.1f}%")
    print(f"clock power: classes {total:.3f} mW, sign-off clock_power_mw {signed_off:.3f} mW, {difference:+.3f}%")
    print("count: cells of the class, sink pins, or clock nets for the wire")
    if abs(difference) > TOLERANCE_PCT:
        raise Failure(f"the classes differ from sign-off's clock power by {difference:+.3f}%, more than {TOLERANCE_PCT}%")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
