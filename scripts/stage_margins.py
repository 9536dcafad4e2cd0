#!/usr/bin/env python3
"""Slack drift between flow stages, the setup margin each stage needs, and the check of that margin."""

import argparse
import csv
import math
import sys
from pathlib import Path

import numpy as np

STAGES = ["place", "cts", "groute", "signoff"]
STEP_PS = 5.0
PERIOD_PS = 1176.0
WINDOW_PS = 0.2 * PERIOD_PS


def read_slacks(path):
    if not Path(path).is_file():
        raise SystemExit(f"FAIL: slack file {path} not found")
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                slacks[row["endpoint"]] = float(row["slack_ps"])
            except (KeyError, ValueError):
                raise SystemExit(f"FAIL: {path}: unreadable row {row}")
    if not slacks:
        raise SystemExit(f"FAIL: {path} lists no endpoints")
    return slacks


def statistics(drift):
    return {
        "mean": float(np.mean(drift)),
        "p5": float(np.percentile(drift, 5)),
        "p95": float(np.percentile(drift, 95)),
        "worst": float(np.min(drift)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with STAGE_slack.csv for every stage")
    parser.add_argument("--settings", nargs="*", default=[],
                        help="the block's flow settings (setup.tcl, clock.tcl), whose stage margins are checked")
    parser.add_argument("--margins", default="",
                        help="margins to check in place of the settings', as place=PS,cts=PS,groute=PS")
    args = parser.parse_args()

    folder = Path(args.dir)
    slacks = {stage: read_slacks(folder / f"{stage}_slack.csv") for stage in STAGES}
    endpoints = sorted(set.intersection(*(set(s) for s in slacks.values())))
    every = set.union(*(set(s) for s in slacks.values()))
    if len(endpoints) < 0.9 * len(slacks["signoff"]):
        print(f"FAIL: only {len(endpoints)} of {len(slacks['signoff'])} sign-off endpoints are timed at every stage")
        return 1
    table = np.array([[slacks[stage][e] for stage in STAGES] for e in endpoints])

    # Drift of each stage pair, and from each stage to sign-off
    pairs = [(a, b) for a, b in zip(STAGES, STAGES[1:])]
    pairs += [(stage, "signoff") for stage in STAGES[:-2]]
    rows = []
    for a, b in pairs:
        drift = table[:, STAGES.index(b)] - table[:, STAGES.index(a)]
        row = {"from": a, "to": b, "endpoints": len(endpoints)}
        row.update(statistics(drift))
        rows.append(row)

    # A stage's margin covers the worst loss from that stage to sign-off among
    # the endpoints that are near-critical there (slack under a fifth of the
    # period), rounded up to the next 5 ps. An endpoint with more slack than
    # that can lose more and still pass; the check below catches it if not.
    derived = {}
    for row in rows:
        if row["to"] == "signoff":
            column = STAGES.index(row["from"])
            near = table[:, column] < WINDOW_PS
            drift = table[near, STAGES.index("signoff")] - table[near, column]
            worst = float(np.min(drift)) if drift.size else 0.0
            row["near"] = int(near.sum())
            row["near_worst"] = worst
            derived[row["from"]] = max(0.0, STEP_PS * math.ceil(-worst / STEP_PS))
    for row in rows:
        row["margin"] = derived.get(row["from"], "") if row["to"] == "signoff" else ""

    margins = flow_margins(args.settings) if args.settings else {}
    if args.margins:
        try:
            for item in args.margins.split(","):
                stage, value = item.split("=")
                if stage not in derived:
                    raise ValueError(stage)
                margins[stage] = float(value)
        except ValueError:
            print(f"FAIL: margins '{args.margins}' are not place=PS,cts=PS,groute=PS")
            return 1
    missing = [stage for stage in derived if stage not in margins]
    if missing:
        print(f"FAIL: no margin given for {', '.join(missing)}")
        return 1

    with open(folder / "stage_margins.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["from", "to", "endpoints", "mean_ps", "p5_ps", "p95_ps", "worst_ps", "margin_ps"])
        for row in rows:
            writer.writerow([row["from"], row["to"], row["endpoints"], f"{row['mean']:.1f}", f"{row['p5']:.1f}",
                             f"{row['p95']:.1f}", f"{row['worst']:.1f}",
                             f"{row['margin']:.0f}" if row["margin"] != "" else ""])

    print(f"{len(endpoints)} endpoints timed at every stage, {len(every) - len(endpoints)} at some only")
    print(f"{'drift':20} {'mean':>7} {'p5':>7} {'p95':>7} {'worst':>7} {'margin':>7}")
    for row in rows:
        margin = f"{row['margin']:.0f}" if row["margin"] != "" else ""
        print(f"{row['from'] + ' to ' + row['to']:20} {row['mean']:7.1f} {row['p5']:7.1f} {row['p95']:7.1f}"
              f" {row['worst']:7.1f} {margin:>7}")
    for row in rows:
        if row["to"] == "signoff":
            print(f"{row['from']} margin {row['margin']:.0f} ps from {row['near']} endpoints under {WINDOW_PS:.0f} ps there"
                  f" (worst loss {row['near_worst']:.1f} ps)"
                  + (", over 10% of the period" if row["margin"] > 0.1 * PERIOD_PS else ""))
    for row in rows:
        if row["to"] != "signoff" or row["from"] == "groute":
            continue
        drift = table[:, STAGES.index("signoff")] - table[:, STAGES.index(row["from"])]
        print(f"largest losses from {row['from']} to sign-off:")
        for i in np.argsort(drift)[:5]:
            print(f"  {drift[i]:8.1f}  {endpoints[i]}")
    print("worst slack by stage: " + ", ".join(f"{s} {table[:, i].min():.1f}" for i, s in enumerate(STAGES)))

    # An endpoint that meets a stage's margin must not fail at sign-off, and
    # the margin must cover this run's own worst loss among the endpoints
    # near-critical at the stage, so that an endpoint exactly at the margin
    # would have passed too.
    final = table[:, STAGES.index("signoff")]
    failures = 0
    for stage in STAGES[:-1]:
        margin = margins[stage]
        column = table[:, STAGES.index(stage)]
        held = column >= margin
        broken = [(endpoints[i], column[i], final[i]) for i in np.flatnonzero(held & (final < 0))]
        near = column < WINDOW_PS
        uncovered = [(endpoints[i], column[i], final[i]) for i in np.flatnonzero(near & (final - column < -margin))]
        print(f"{stage} margin {margin:.0f} ps (this run's drift gives {derived[stage]:.0f}): {int(held.sum())} endpoints"
              f" meet it, {len(broken)} of them fail at sign-off; {int((~held).sum())} are under it at the stage;"
              f" {len(uncovered)} near-critical endpoints lose more than it")
        for name, before, after in sorted(broken, key=lambda item: item[2])[:10]:
            print(f"FAIL: {name} has {before:.1f} ps at {stage} and {after:.1f} ps at sign-off")
        for name, before, after in sorted(uncovered, key=lambda item: item[2] - item[1])[:10]:
            print(f"FAIL: {name} loses {before - after:.1f} ps from {stage} ({before:.1f} ps) to sign-off ({after:.1f} ps),"
                  f" more than the {margin:.0f} ps margin")
        failures += len(broken) + len(uncovered)
    return 1 if failures else 0


def flow_margins(paths):
    """Stage margins as the flow's settings set them."""
    names = {"place": "place_setup_margin", "cts": "setup_margin", "groute": "groute_setup_margin"}
    values = {}
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"FAIL: settings file {path} not found")
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "set" and words[1] in names.values():
                try:
                    values[words[1]] = float(words[2])
                except ValueError:
                    raise SystemExit(f"FAIL: {path}: unparsed margin line '{line}'")
    margins = {}
    for stage, name in names.items():
        if name not in values:
            raise SystemExit(f"FAIL: {name} is not set in {' '.join(paths)}")
        margins[stage] = values[name]
    return margins


if __name__ == "__main__":
    sys.exit(main())
