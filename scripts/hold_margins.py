#!/usr/bin/env python3
"""Hold slack drift from the tree and global route to sign-off, by corner and endpoint class, and the hold margin each stage needs."""

import argparse
import csv
import math
import sys
from pathlib import Path

import numpy as np

STAGES = ["cts", "groute", "signoff"]
CORNERS = ["ss", "tt", "ff"]
CLASSES = ["si", "data", "port", "crossing", "scan_enable"]
STEP_PS = 5.0
NEAR_ZERO_PS = 5.0
# The setup margins' window, kept to show what their rule gives for hold
SETUP_WINDOW_PS = 0.2 * 1176.0


def fail(message):
    raise SystemExit(f"FAIL: {message}")


def read_hold(path):
    if not Path(path).is_file():
        fail(f"hold slack file {path} not found")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                name = row["endpoint"].replace("\\", "")
                rows[name] = (float(row["slack_ps"]), row["startpoint"].replace("\\", ""), row["launch"],
                              row["capture"])
            except (KeyError, ValueError, AttributeError):
                fail(f"{path}: unreadable row {row}")
    if not rows:
        fail(f"{path} lists no endpoints")
    return rows


def endpoint_class(endpoint, start, launch, capture):
    """Sign-off holds scan_en at 0, so the scan-enable pins are the flow's
    own concern and sign-off never times them."""
    if start == "scan_en":
        return "scan_enable"
    if "/" not in endpoint or "/" not in start:
        return "port"
    if launch != capture and "-" not in (launch, capture):
        return "crossing"
    if endpoint.endswith("/SI"):
        return "si"
    return "data"


def round_up(loss):
    return max(0.0, STEP_PS * math.ceil(-loss / STEP_PS - 1e-9))


def read_signoff_timing(folder, corner):
    path = Path(folder) / corner.upper() / "sta.tsv"
    if not path.is_file():
        fail(f"sign-off timing {path} not found")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "min"]:
                try:
                    name = fields[5].replace("\\", "")
                    slacks[name] = min(1e3 * float(fields[4]), slacks.get(name, math.inf))
                except (IndexError, ValueError):
                    fail(f"{path}: unreadable line {line.strip()}")
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with STAGE_CORNER_hold.csv for every stage and corner")
    parser.add_argument("--margins", default="",
                        help="margins to check, as cts=PS,groute=PS; default: the ones derived here")
    parser.add_argument("--run-margin", type=float, default=15.0,
                        help="hold margin that the measured run repaired to at both stages, ps")
    parser.add_argument("--repair-step", type=float, default=45.0,
                        help="FF delay of one repair cell on the measured run, ps")
    parser.add_argument("--signoff-timing", default="",
                        help="sign-off's timing/func folder, to compare our sign-off slacks with its own")
    args = parser.parse_args()

    folder = Path(args.dir)
    window = args.run_margin + args.repair_step
    data = {}
    for corner in CORNERS:
        slacks = {stage: read_hold(folder / f"{stage}_{corner}_hold.csv") for stage in STAGES}
        endpoints = sorted(set.intersection(*(set(s) for s in slacks.values())))
        if len(endpoints) < 0.99 * len(slacks["signoff"]):
            fail(f"{corner}: only {len(endpoints)} of {len(slacks['signoff'])} sign-off endpoints are timed at every"
                 f" stage")
        classes = np.array([endpoint_class(e, *slacks["signoff"][e][1:]) for e in endpoints])
        table = np.array([[slacks[stage][e][0] for stage in STAGES] for e in endpoints])
        data[corner] = {"endpoints": endpoints, "classes": classes, "table": table,
                        "judged": classes != "scan_enable", "missing": len(slacks["signoff"]) - len(endpoints)}

    # Our sign-off sessions against sign-off's own slacks
    if args.signoff_timing:
        for corner in CORNERS:
            theirs = read_signoff_timing(args.signoff_timing, corner)
            ours = dict(zip(data[corner]["endpoints"], data[corner]["table"][:, 2]))
            absent = [name for name in theirs if name not in ours]
            if absent:
                fail(f"{corner}: {len(absent)} of sign-off's hold endpoints are not in ours, first {absent[0]}")
            gap = max(abs(ours[name] - value) for name, value in theirs.items())
            extra = sum(data[corner]["judged"]) - len(theirs)
            print(f"{corner}: sign-off times {len(theirs)} hold endpoints, ours agree within {gap:.3f} ps"
                  f" ({extra} judged endpoints of ours are not in sign-off's list)")
            if gap > 0.05:
                fail(f"{corner}: our sign-off session differs from sign-off's by {gap:.3f} ps")
        print()

    # Drift tables
    pairs = [("cts", "groute"), ("groute", "signoff"), ("cts", "signoff")]
    rows = []
    for corner in CORNERS:
        d = data[corner]
        for a, b in pairs:
            drift = d["table"][:, STAGES.index(b)] - d["table"][:, STAGES.index(a)]
            for name in ["judged"] + CLASSES:
                mask = d["judged"] if name == "judged" else d["classes"] == name
                if not mask.any():
                    continue
                values = drift[mask]
                rows.append({"corner": corner, "from": a, "to": b, "class": name, "endpoints": int(mask.sum()),
                             "mean": float(values.mean()), "p1": float(np.percentile(values, 1)),
                             "p5": float(np.percentile(values, 5)), "p95": float(np.percentile(values, 95)),
                             "worst": float(values.min())})
    with open(folder / "hold_drift.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "from", "to", "class", "endpoints", "mean_ps", "p1_ps", "p5_ps", "p95_ps",
                         "worst_ps"])
        for row in rows:
            writer.writerow([row[k] for k in ("corner", "from", "to", "class", "endpoints")]
                            + [f"{row[k]:.1f}" for k in ("mean", "p1", "p5", "p95", "worst")])

    print(f"{'corner':6} {'drift':20} {'class':12} {'endpoints':>9} {'mean':>7} {'p1':>7} {'p5':>7} {'p95':>7}"
          f" {'worst':>7}")
    for row in rows:
        print(f"{row['corner']:6} {row['from'] + ' to ' + row['to']:20} {row['class']:12} {row['endpoints']:9d}"
              f" {row['mean']:7.1f} {row['p1']:7.1f} {row['p5']:7.1f} {row['p95']:7.1f} {row['worst']:7.1f}")
    print("scan_enable pins are timed by the flow only and left out of every margin below")

    # Margins
    # The setup rule takes the worst loss to sign-off among the endpoints
    # under a fifth of the period at the stage. For hold that window holds
    # nearly every endpoint, and long paths that lose to the setup repairs
    # after the stage set the figure. The hold rule keeps the endpoints the
    # repair can leave at the margin: under the run's margin plus one repair
    # cell's delay at the stage.
    derived = {}
    print(f"\nMargins, the worst loss to sign-off rounded up to {STEP_PS:.0f} ps:")
    print(f"{'stage':7} {'corner':6} {'setup rule':>10} {'(of':>6} {'endpoints)':>10} {'hold rule':>10} {'(of':>6}"
          f" {'endpoints)':>10}  endpoint setting the hold rule")
    for stage in ["cts", "groute"]:
        column = STAGES.index(stage)
        for corner in CORNERS:
            d = data[corner]
            drift = d["table"][:, 2] - d["table"][:, column]
            figures = []
            for limit in (SETUP_WINDOW_PS, window):
                near = d["judged"] & (d["table"][:, column] < limit)
                worst = float(drift[near].min()) if near.any() else 0.0
                figures.append((round_up(worst), int(near.sum()), worst))
            near = d["judged"] & (d["table"][:, column] < window)
            setter = ""
            if near.any():
                index = np.flatnonzero(near)[np.argmin(drift[near])]
                setter = (f"{d['endpoints'][index]} ({d['classes'][index]}, {d['table'][index, column]:.1f} to"
                          f" {d['table'][index, 2]:.1f} ps)")
            print(f"{stage:7} {corner:6} {figures[0][0]:10.0f} {figures[0][1]:16d} {figures[1][0]:10.0f}"
                  f" {figures[1][1]:16d}  {setter}")
            derived[stage] = max(derived.get(stage, 0.0), figures[1][0])
    print("hold rule window: " + f"{window:.0f} ps ({args.run_margin:.0f} ps margin and {args.repair_step:.0f} ps"
          f" of one repair cell)")
    print("derived: " + ", ".join(f"{stage} {value:.0f} ps" for stage, value in derived.items()))

    # Global route repairs again, and takes back what its endpoints lose
    # from the tree.
    onward = 0.0
    for corner in CORNERS:
        d = data[corner]
        near = d["judged"] & (d["table"][:, 0] < window)
        if near.any():
            onward = max(onward, round_up(float((d["table"][near, 1] - d["table"][near, 0]).min())))
    print(f"tree to global route by the hold rule: {onward:.0f} ps")

    # By class, so that a margin can be read without the class that sets it
    print("\nHold rule by class (ps), largest over the corners:")
    print(f"{'stage':7} " + " ".join(f"{name:>9}" for name in CLASSES[:-1]))
    for stage in ["cts", "groute"]:
        column = STAGES.index(stage)
        figures = []
        for name in CLASSES[:-1]:
            value = 0.0
            for corner in CORNERS:
                d = data[corner]
                near = (d["classes"] == name) & (d["table"][:, column] < window)
                if near.any():
                    value = max(value, round_up(float((d["table"][near, 2] - d["table"][near, column]).min())))
            figures.append(value)
        print(f"{stage:7} " + " ".join(f"{value:9.0f}" for value in figures))

    # Endpoints that end near zero, and the tail each margin leaves
    print(f"\nJudged endpoints under +{NEAR_ZERO_PS:.0f} ps at sign-off:")
    for corner in CORNERS:
        d = data[corner]
        close = np.flatnonzero(d["judged"] & (d["table"][:, 2] < NEAR_ZERO_PS))
        print(f"  {corner}: {len(close)}")
        for index in close[np.argsort(d["table"][close, 2])][:10]:
            print(f"    {d['endpoints'][index]} ({d['classes'][index]}): tree {d['table'][index, 0]:.1f},"
                  f" global route {d['table'][index, 1]:.1f}, sign-off {d['table'][index, 2]:.1f} ps")
    print("\nWorkload and tail at FF for a margin M: endpoints under M at the stage, and endpoints in the"
          " window that lose more than M to sign-off")
    ff = data["ff"]
    for stage in ["cts", "groute"]:
        column = STAGES.index(stage)
        drift = ff["table"][:, 2] - ff["table"][:, column]
        near = ff["judged"] & (ff["table"][:, column] < window)
        for margin in (5, 10, 15, 20, 25, 30, 35):
            under = int((ff["judged"] & (ff["table"][:, column] < margin)).sum())
            tail = int((near & (drift < -margin)).sum())
            print(f"  {stage:7} M {margin:3d}: {under:6d} under M, {tail:5d} lose more than M")

    # The check: no endpoint that met a stage's margin fails at sign-off
    margins = dict(derived)
    if args.margins:
        try:
            for item in args.margins.split(","):
                stage, value = item.split("=")
                if stage not in derived:
                    raise ValueError(stage)
                margins[stage] = float(value)
        except ValueError:
            fail(f"margins '{args.margins}' are not cts=PS,groute=PS")

    # What global route would find after a tree repair to the tree's margin,
    # if every endpoint then drifted as it did on this run
    print()
    for corner in CORNERS:
        d = data[corner]
        expected = np.maximum(d["table"][:, 0], margins["cts"]) + d["table"][:, 1] - d["table"][:, 0]
        print(f"after a tree repair to {margins['cts']:.0f} ps, about"
              f" {int((d['judged'] & (expected < margins['groute'])).sum())} endpoints would be under"
              f" {margins['groute']:.0f} ps at global route at {corner}")

    failures = 0
    print()
    for stage in ["cts", "groute"]:
        column = STAGES.index(stage)
        for corner in CORNERS:
            d = data[corner]
            held = d["judged"] & (d["table"][:, column] >= margins[stage])
            broken = np.flatnonzero(held & (d["table"][:, 2] < 0))
            print(f"{stage} margin {margins[stage]:.0f} ps at {corner}: {int(held.sum())} endpoints meet it,"
                  f" {len(broken)} of them fail at sign-off")
            for index in broken[:10]:
                print(f"FAIL: {d['endpoints'][index]} has {d['table'][index, column]:.1f} ps at {stage} and"
                      f" {d['table'][index, 2]:.1f} ps at sign-off ({corner})")
            failures += len(broken)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
