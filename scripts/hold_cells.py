#!/usr/bin/env python3
"""Cost of the kit's delay-like cells for hold repair, at this block's slew, load and activity."""

import argparse
import csv
import gzip
import math
import re
import statistics
import sys
from pathlib import Path

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
BASES = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx3", "BUFx4", "BUFx4f",
         "INVxp33", "INVxp67", "INVx1"]
CORNERS = ["ff", "tt", "ss"]
TARGETS_PS = [10, 20, 30, 40]
MARGINS_PS = [15, 25, 35, 45]
MAX_CHAIN = 8
PERIOD_S = 1.176e-9
INFINITY = float("inf")
# Sign-off reads the R, L and SL libraries only, so an SRAM-flavour cell
# has no timing or power view there.
SIGNOFF_TAGS = ["R", "L", "SL"]


def fail(message):
    raise SystemExit(f"FAIL: {message}")


# Liberty reader
# Groups, simple and complex attributes, as nested dicts. Enough for the
# cells, pins, timing and power groups of the kit's NLDM files.
# A simple attribute ends at its semicolon or, as some of the kit's area
# lines do, at the end of its line.
TOKEN = re.compile(r'[ \t\r]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"unreadable Liberty text near '{text[position:position + 40]}'")
            return
        position = match.end()
        comment, string, newline, symbol, word = match.groups()
        if comment:
            continue
        if newline:
            yield ("newline", "")
        elif string is not None:
            yield ("word", string[1:-1])
        elif symbol:
            yield ("symbol", symbol)
        elif word:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or (g.args and g.args[0] == name))]


def parse(stream, kind="library", args=None):
    group = Group(kind, args or [])
    while True:
        token = next(stream, None)
        if token is None or token == ("symbol", "}"):
            return group
        if token[0] != "word":
            continue
        name = token[1]
        following = next(stream, None)
        if following == ("symbol", ":"):
            value = []
            for item in stream:
                if item == ("symbol", ";") or (item[0] == "newline" and value):
                    break
                if item[0] != "newline":
                    value.append(item[1])
            group.attributes[name] = " ".join(value)
        elif following == ("symbol", "("):
            values = []
            for item in stream:
                if item == ("symbol", ")"):
                    break
                if item[0] == "word":
                    values.append(item[1])
            after = next(stream, None)
            if after == ("symbol", "{"):
                group.groups.append(parse(stream, name, values))
            else:
                group.attributes.setdefault(name, values)


def read_library(path, wanted):
    """The cells named in wanted, from one Liberty file, parsed cell by cell."""
    if not path.is_file():
        fail(f"Liberty file {path} not found")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*([\w]+)\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth, position = 1, match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position, brace)
            if opening >= 0:
                depth, position = depth + 1, opening + 1
            else:
                depth, position = depth - 1, brace + 1
        cells[name] = parse(tokens(text[match.end():position - 1]), "cell", [name])
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage:
        fail(f"{path} gives no nominal voltage")
    return cells, float(voltage.group(1))


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


class Table:
    def __init__(self, group):
        self.slews = numbers(group.attributes["index_1"])
        self.loads = numbers(group.attributes["index_2"])
        flat = numbers(group.attributes["values"])
        width = len(self.loads)
        if len(flat) != len(self.slews) * width:
            fail(f"table {group.kind} has {len(flat)} values for {len(self.slews)} by {width}")
        self.values = [flat[i * width:(i + 1) * width] for i in range(len(self.slews))]

    def __call__(self, slew, load):
        # Bilinear, extrapolated from the outer cells as the timer does
        def bracket(axis, x):
            i = max(0, min(len(axis) - 2, next((k - 1 for k, v in enumerate(axis) if v >= x), len(axis) - 2)))
            return i, (x - axis[i]) / (axis[i + 1] - axis[i])
        i, u = bracket(self.slews, slew)
        j, v = bracket(self.loads, load)
        row = [self.values[i][j] * (1 - v) + self.values[i][j + 1] * v,
               self.values[i + 1][j] * (1 - v) + self.values[i + 1][j + 1] * v]
        return row[0] * (1 - u) + row[1] * u


class Cell:
    """One input A, one output Y: delay, slew, energy, area and leakage."""

    def __init__(self, group, voltage):
        self.name = group.args[0]
        self.voltage = voltage
        self.area = float(group.attributes["area"])
        leakage = [g for g in group.find("leakage_power") if "when" not in g.attributes
                   and g.attributes.get("related_pg_pin") == "VDD"]
        if len(leakage) != 1:
            fail(f"{self.name}: no single state-independent VDD leakage")
        self.leakage_pw = float(leakage[0].attributes["value"])
        inputs = [p for p in group.find("pin") if p.attributes.get("direction") == "input"]
        outputs = [p for p in group.find("pin") if p.attributes.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            fail(f"{self.name} is not a one-input, one-output cell")
        self.input_cap = float(inputs[0].attributes["capacitance"])
        output = outputs[0]
        timing = output.find("timing")
        if len(timing) != 1:
            fail(f"{self.name}: expected one timing arc, found {len(timing)}")
        self.inverting = timing[0].attributes.get("timing_sense") == "negative_unate"
        self.tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = timing[0].find(kind)
            if not found:
                fail(f"{self.name}: no {kind} table")
            self.tables[kind] = Table(found[0])
        self.energy = {}
        for power in output.find("internal_power"):
            rail = power.attributes.get("related_pg_pin", "")
            for kind in ("rise_power", "fall_power"):
                found = power.find(kind)
                if not found:
                    fail(f"{self.name}: internal power for {rail} has no {kind}")
                self.energy[(rail, kind)] = Table(found[0])
        if not any(rail == "VDD" for rail, _ in self.energy):
            fail(f"{self.name}: no internal power on VDD")

    def output_edge(self, edge):
        return {"rise": "fall", "fall": "rise"}[edge] if self.inverting else edge

    def stage(self, edge, slew, load):
        """Delay and output slew for an input edge."""
        out = self.output_edge(edge)
        return self.tables[f"cell_{out}"](slew, load), self.tables[f"{out}_transition"](slew, load), out

    def transition_energy(self, slew, load, rails=("VDD",)):
        """Internal energy in fJ, mean of an output rise and fall."""
        total = 0.0
        for rail in rails:
            for kind in ("rise_power", "fall_power"):
                if (rail, kind) in self.energy:
                    total += self.energy[(rail, kind)](slew, load)
        return total / 2


def chain_delay(cells, slew, load):
    """Worst-edge and mean delay of cells in series, the last one driving load.
    Inner stages drive the next cell's input pin alone."""
    results = []
    for edge in ("rise", "fall"):
        delay, current, edge_now = 0.0, slew, edge
        for index, cell in enumerate(cells):
            stage_load = cells[index + 1].input_cap if index + 1 < len(cells) else load
            step, current, edge_now = cell.stage(edge_now, current, stage_load)
            delay += step
        results.append(delay)
    return min(results), sum(results) / 2


# Inputs from the release database
def read_loads(folder):
    conditions = {}
    for corner in CORNERS:
        path = Path(folder) / f"hold_cells_{corner}.csv"
        if not path.is_file():
            fail(f"hold-cell loads {path} not found")
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            fail(f"{path} lists no hold cells")
        try:
            conditions[corner] = {
                "rows": rows,
                "slew": statistics.median(float(r["slew_ps"]) for r in rows),
                "load": statistics.median(float(r["load_ff"]) for r in rows),
                "delay": statistics.median(float(r["delay_ps"]) for r in rows),
            }
        except (KeyError, ValueError):
            fail(f"{path}: unreadable row")
    return conditions


def read_activity(path, names):
    """Transition density (1/s) at the A pin of each named instance."""
    if not Path(path).is_file():
        fail(f"activity file {path} not found")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    density = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1).endswith(".A") and match.group(1)[:-2] in names:
                density[match.group(1)[:-2]] = float(match.group(2))
    if len(density) != len(names):
        fail(f"{path} gives activity for {len(density)} of {len(names)} hold cells, so the loads and the"
             f" sign-off folder are not of one database")
    return density


def read_power(path, names):
    if not Path(path).is_file():
        fail(f"power table {path} not found")
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["instance"] in names:
                found[row["instance"]] = row
    if len(found) != len(names):
        fail(f"{path} lists {len(found)} of {len(names)} hold cells, so the loads and the sign-off folder"
             f" are not of one database")
    return found


def candidates(lib_dir):
    """Every buffer-like cell of the INVBUF files, and the three weakest
    inverters, which serve as pairs. FF, TT and SS views of each."""
    cells = {}
    for tag, vt in VT_TAGS.items():
        for corner in CORNERS:
            path = Path(lib_dir) / f"asap7sc7p5t_INVBUF_{vt}_{corner.upper()}_nldm_220122.lib.gz"
            wanted = {f"{base}_ASAP7_75t_{tag}" for base in BASES}
            found, voltage = read_library(path, wanted)
            missing = wanted - set(found)
            if missing:
                fail(f"{path} lacks {', '.join(sorted(missing))}")
            for name, group in found.items():
                cells[(name, corner)] = Cell(group, voltage)
    return cells


class Option:
    """A repair unit: one buffer, or a pair of inverters, at every corner."""

    def __init__(self, name, views, tag):
        self.name = name
        self.views = views
        self.width = 2 if views["tt"].inverting else 1
        self.label = name + (" pair" if self.width == 2 else "")
        self.vt = VT_TAGS[tag]
        self.signed = tag in SIGNOFF_TAGS

    def chain(self, corner, count):
        return [self.views[corner]] * (count * self.width)

    def delay(self, corner, count, conditions):
        """Worst-edge and mean delay of count units in series."""
        c = conditions[corner]
        return chain_delay(self.chain(corner, count), c["slew"], c["load"])

    def costs(self, conditions, activity, rails):
        tt = self.views["tt"]
        area = tt.area * self.width
        leakage_pw = tt.leakage_pw * self.width
        loads = [tt.input_cap] * (self.width - 1) + [conditions["tt"]["load"]]
        energy = sum(tt.transition_energy(conditions["tt"]["slew"], load, rails) for load in loads)
        # An inserted unit puts its input pin on the driver's net, whose
        # charge counts with the unit. The load it drives was there before.
        charge = 0.5 * tt.input_cap * self.width * tt.voltage ** 2
        power_uw = leakage_pw * 1e-6 + activity * (energy + charge) * 1e-9
        return area, leakage_pw, energy, power_uw


def need_estimate(conditions, timing_dir, margin):
    """The FF delay every endpoint of the release database would need to keep
    margin at sign-off without its own hold chain. An endpoint behind a chain
    of several sinks keeps that chain, so its need is low."""
    tsv = Path(timing_dir) / "FF" / "sta.tsv"
    if not tsv.is_file():
        fail(f"sign-off timing {tsv} not found")
    slacks = {}
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "min"]:
                name = fields[5].replace("\\", "")
                slacks[name] = min(float(fields[4]) * 1e3, slacks.get(name, INFINITY))
    if not slacks:
        fail(f"{tsv} holds no hold slack")
    chains = {}
    for row in conditions["ff"]["rows"]:
        sink = row["sink"].replace("\\", "")
        if not sink.startswith("fanout"):
            chains.setdefault(sink, []).append(float(row["delay_ps"]))
    if not any(sink in slacks for sink in chains):
        fail(f"no hold chain of the loads table ends at an endpoint of {tsv}")
    needs = []
    for name, slack in slacks.items():
        delays = chains.get(name, [])
        needs.append({"cells": len(delays), "added": sum(delays), "need": max(0.0, margin - (slack - sum(delays))),
                      "si": name.endswith("/SI")})
    return needs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="the kit's lib/NLDM folder")
    parser.add_argument("--loads", required=True, help="folder with hold_cells_CORNER.csv from hold_cell_loads.tcl")
    parser.add_argument("--signoff", required=True,
                        help="sign-off folder of the same database (activity/, power/ and timing/func/ are read)")
    parser.add_argument("--out", required=True, help="folder for hold_cells.csv, hold_cells_chains.csv")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    conditions = read_loads(args.loads)
    names = {row["instance"] for row in conditions["tt"]["rows"]}
    density = read_activity(signoff / "activity" / "activity.tcl", names)
    power_rows = read_power(signoff / "power" / "instances.tsv", names)
    cells = candidates(args.lib_dir)

    # Typical conditions
    print("Typical conditions, medians over the release database's hold cells:")
    print(f"{'corner':8} {'cells':>6} {'slew ps':>8} {'load fF':>8} {'delay ps':>9}")
    for corner in CORNERS:
        c = conditions[corner]
        print(f"{corner:8} {len(c['rows']):6d} {c['slew']:8.1f} {c['load']:8.2f} {c['delay']:9.1f}")
    masters = {}
    for row in conditions["tt"]["rows"]:
        masters[row["master"]] = masters.get(row["master"], 0) + 1
    print("hold cells by master: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
    activity = statistics.mean(density.values())
    idle = sum(1 for value in density.values() if value == 0)
    print(f"activity at hold-cell inputs: mean {activity:.3e} transitions/s ({activity * PERIOD_S:.3f} per core"
          f" cycle) over {len(density)} cells, {idle} of them never toggle")

    # The Liberty lookup against the timer, cell by cell
    print("\nLiberty lookup against the timer's delay of each hold cell (mean of rise and fall):")
    for corner in CORNERS:
        errors = []
        for row in conditions[corner]["rows"]:
            key = (row["master"], corner)
            if key in cells:
                _, mean = chain_delay([cells[key]], float(row["slew_ps"]), float(row["load_ff"]))
                errors.append(mean - float(row["delay_ps"]))
        if not errors:
            fail(f"no hold cell at {corner} is a candidate cell")
        errors.sort()
        print(f"  {corner}: {len(errors)} cells, lookup minus timer median {statistics.median(errors):+.2f} ps,"
              f" 5th to 95th percentile {errors[len(errors) // 20]:+.2f} to {errors[-1 - len(errors) // 20]:+.2f} ps")

    # Which rails sign-off's power counts
    print("\nInternal energy, sign-off's power table against Liberty (TT):")
    ratios = {"VDD": [], "VDD+VSS": []}
    for row in conditions["tt"]["rows"]:
        name, key = row["instance"], (row["master"], "tt")
        if name not in power_rows or density.get(name, 0) <= 0 or key not in cells:
            continue
        measured = float(power_rows[name]["internal_w"]) / density[name] * 1e15
        for label in ratios:
            liberty = cells[key].transition_energy(float(row["slew_ps"]), float(row["load_ff"]), label.split("+"))
            ratios[label].append(measured / liberty)
    if not ratios["VDD"]:
        fail("no hold cell with activity and a power figure")
    for label, values in ratios.items():
        print(f"  {label}: sign-off over Liberty, median {statistics.median(values):.3f} over {len(values)} cells")
    rails = min(ratios, key=lambda label: abs(math.log(statistics.median(ratios[label]))))
    print(f"  the energies below count {rails}, as sign-off's power does")
    rails = rails.split("+")

    # One unit of each cell
    options = []
    for name in sorted({name for name, _ in cells}):
        options.append(Option(name, {corner: cells[(name, corner)] for corner in CORNERS}, name.rsplit("_", 1)[1]))
    rows = []
    for option in options:
        ff_delay, _ = option.delay("ff", 1, conditions)
        tt_delay, _ = option.delay("tt", 1, conditions)
        _, ss_delay = option.delay("ss", 1, conditions)
        area, leakage, energy, power = option.costs(conditions, activity, rails)
        rows.append({"option": option, "ff": ff_delay, "tt": tt_delay, "ss": ss_delay, "area": area,
                     "leakage": leakage, "energy": energy, "power": power,
                     "per_area": ff_delay / area, "per_power": ff_delay / power})
    rows.sort(key=lambda row: -row["per_area"])
    with open(Path(args.out) / "hold_cells.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "vt", "signoff_views", "ff_delay_ps", "tt_delay_ps", "ss_delay_ps", "area_um2",
                         "leakage_pw", "internal_fj", "power_uw", "ff_ps_per_um2", "ff_ps_per_uw"])
        for row in rows:
            option = row["option"]
            writer.writerow([option.label, option.vt, "yes" if option.signed else "no", f"{row['ff']:.1f}",
                             f"{row['tt']:.1f}", f"{row['ss']:.1f}", f"{row['area']:.4f}", f"{row['leakage']:.1f}",
                             f"{row['energy']:.3f}", f"{row['power']:.4f}", f"{row['per_area']:.0f}",
                             f"{row['per_power']:.0f}"])
    print(f"\nOne unit at the typical slew and load. FF and TT delay are the slower edge's minimum, SS the mean"
          f" of both edges. Power at TT and {activity:.3e} transitions/s: leakage, internal energy and the"
          f" charge of the input pin.")
    print(f"{'cell':28} {'FF ps':>6} {'TT ps':>6} {'SS ps':>6} {'um2':>7} {'leak pW':>8} {'fJ':>6} {'uW':>7}"
          f" {'ps/um2':>7} {'ps/uW':>7}")
    for row in rows:
        option = row["option"]
        mark = "" if option.signed else "  no sign-off view"
        print(f"{option.label:28} {row['ff']:6.1f} {row['tt']:6.1f} {row['ss']:6.1f} {row['area']:7.4f}"
              f" {row['leakage']:8.1f} {row['energy']:6.3f} {row['power']:7.4f} {row['per_area']:7.0f}"
              f" {row['per_power']:7.0f}{mark}")

    # Chains of one cell to a target
    chains = []
    for row in rows:
        option = row["option"]
        if not option.signed:
            continue
        for target in TARGETS_PS:
            for count in range(1, MAX_CHAIN + 1):
                ff_delay, _ = option.delay("ff", count, conditions)
                if ff_delay >= target:
                    tt_delay, _ = option.delay("tt", count, conditions)
                    _, ss_delay = option.delay("ss", count, conditions)
                    chains.append({"target": target, "option": option, "count": count, "ff": ff_delay,
                                   "tt": tt_delay, "ss": ss_delay, "area": count * row["area"],
                                   "power": count * row["power"]})
                    break
    with open(Path(args.out) / "hold_cells_chains.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["target_ps", "cell", "count", "ff_delay_ps", "tt_delay_ps", "ss_delay_ps", "area_um2",
                         "power_uw"])
        for item in chains:
            writer.writerow([item["target"], item["option"].label, item["count"], f"{item['ff']:.1f}",
                             f"{item['tt']:.1f}", f"{item['ss']:.1f}", f"{item['area']:.4f}",
                             f"{item['power']:.4f}"])
    for target in TARGETS_PS:
        found = sorted((c for c in chains if c["target"] == target), key=lambda c: (c["area"], c["power"]))
        print(f"\n{target} ps at FF with one cell or a chain of it, cheapest area first:")
        print(f"{'chain':36} {'FF ps':>6} {'TT ps':>6} {'SS ps':>6} {'um2':>7} {'uW':>7}")
        for item in found[:6]:
            print(f"{str(item['count']) + ' x ' + item['option'].label:36} {item['ff']:6.1f} {item['tt']:6.1f}"
                  f" {item['ss']:6.1f} {item['area']:7.4f} {item['power']:7.4f}")

    # What the release's endpoints needed
    # Every endpoint that sign-off times at FF, without its own single-sink
    # hold chain, against the FF slack it should keep at sign-off. Chain
    # effects on the driver and on the next cell's slew are left out.
    singles = sorted((r for r in rows if r["option"].signed and r["option"].width == 1
                      and r["option"].name.startswith(("HB", "BUFx2"))), key=lambda r: r["option"].label)
    for margin in MARGINS_PS:
        needs = need_estimate(conditions, signoff / "timing" / "func", margin)
        wanting = sorted(n["need"] for n in needs if n["need"] > 0)
        if margin == MARGINS_PS[0]:
            chained = [n for n in needs if n["cells"]]
            print(f"\nRelease database: {len(needs)} endpoints timed at FF; {len(chained)} end a single-sink hold"
                  f" chain of {sum(n['cells'] for n in chained)} cells"
                  f" ({sum(n['cells'] for n in chained if n['si'])} of them at SI pins), which adds"
                  f" {statistics.median(n['added'] for n in chained):.1f} ps at FF (median)")
        print(f"\nTo keep {margin:.0f} ps at FF on the extracted wires, {len(wanting)} endpoints need delay: "
              + ", ".join(f"{q}th percentile {wanting[min(len(wanting) - 1, len(wanting) * q // 100)]:.1f}"
                          for q in (25, 50, 75, 90)) + f", largest {wanting[-1]:.1f} ps")
        print(f"{'one repair cell throughout':28} {'cells':>6} {'um2':>8} {'uW':>7} {'SS ps added, median':>20}")
        for row in singles:
            counts = [math.ceil(need / row["ff"]) for need in wanting]
            total = sum(counts)
            added = statistics.median(count * row["ss"] for count in counts)
            print(f"{row['option'].label:28} {total:6d} {total * row['area']:8.1f} {total * row['power']:7.1f}"
                  f" {added:20.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
