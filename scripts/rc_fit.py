#!/usr/bin/env python3
"""Fit per-layer R and C to extracted nets, and check the estimate made before extraction."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

import numpy as np

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# The kit's values (kohm/um, fF/um, kohm a cut), kept where the data can't
# fix a layer.
PLATFORM_R = {"M1": 7.04175e-2, "M2": 4.62311e-2, "M3": 3.63251e-2, "M4": 2.03083e-2,
              "M5": 1.93005e-2, "M6": 1.18619e-2, "M7": 1.25311e-2}
PLATFORM_C = {"M1": 1e-10, "M2": 1.84542e-1, "M3": 1.53955e-1, "M4": 1.89434e-1,
              "M5": 1.71593e-1, "M6": 1.76146e-1, "M7": 1.47030e-1}
PLATFORM_VIA = {"V1": 1.72e-2, "V2": 1.72e-2, "V3": 1.72e-2, "V4": 1.18e-2,
                "V5": 1.18e-2, "V6": 8.2e-3}

# A layer needs this much routing over the block before its own value is fitted.
MIN_LAYER_UM = 500.0
MIN_CUTS = 500

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total resistance (kohm) and capacitance (fF) of every net."""
    if not Path(path).is_file():
        raise Failure(f"SPEF {path} not found")
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif key == "*D_NET":
                section = None
                name = names.get(fields[1], fields[1])
                current = [0.0, 0.0]
                nets[plain(name)] = current
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = None
                current = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "*CAP" and current is not None:
                current[1] += float(fields[-1].split(":")[0])
            elif section == "*RES" and current is not None:
                current[0] += float(fields[-1].split(":")[0])
    if cap_scale is None or res_scale is None:
        raise Failure(f"{path} has no *C_UNIT or *R_UNIT line")
    if not nets:
        raise Failure(f"{path} holds no *D_NET")
    return {name: (r * res_scale, c * cap_scale) for name, (r, c) in nets.items()}


def read_lengths(path):
    if not Path(path).is_file():
        raise Failure(f"routed lengths {path} not found")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                rows[plain(row["net"])] = {
                    "kind": row["kind"],
                    "pins": int(row["pins"]),
                    "length": np.array([float(row[m]) for m in METALS]),
                    "cuts": np.array([float(row[v]) for v in CUTS]),
                }
            except (KeyError, ValueError) as error:
                raise Failure(f"{path}: unreadable row {row} ({error})")
    if not rows:
        raise Failure(f"{path} lists no nets")
    return rows


def read_guides(path):
    """Guide lengths by layer, and the pin count where the file gives one."""
    if not Path(path).is_file():
        raise Failure(f"guide lengths {path} not found")
    rows = {}
    pins = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                name = plain(row["net"])
                rows[name] = np.array([float(row[m]) for m in METALS])
                if row.get("pins"):
                    pins[name] = int(row["pins"])
            except (KeyError, ValueError) as error:
                raise Failure(f"{path}: unreadable row {row} ({error})")
    if not rows:
        raise Failure(f"{path} lists no nets")
    return rows, pins


def read_layer_file(path):
    """Capacitance by layer (fF/um) from a set_layer_rc file, on top of the kit's."""
    values = dict(PLATFORM_C)
    if path:
        if not Path(path).is_file():
            raise Failure(f"layer file {path} not found")
        for line in Path(path).read_text().splitlines():
            match = re.match(r"set_layer_rc -layer (M\d)\b.*-capacitance (\S+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return np.array([values[m] for m in METALS])


def solve(matrix, target, weight, columns, fallback):
    """Weighted least squares with every value kept positive.

    A column whose value comes out negative or that the data hardly covers is
    fixed at its fallback, and the rest is solved again.
    """
    fixed = {}
    while True:
        free = [i for i in range(len(columns)) if i not in fixed]
        rest = target - sum(matrix[:, i] * fixed[i] for i in fixed)
        scaled = matrix[:, free] * weight[:, None]
        values, *_ = np.linalg.lstsq(scaled, rest * weight, rcond=None)
        negative = [free[k] for k, value in enumerate(values) if value <= 0]
        if not negative:
            result = dict(fixed)
            result.update({free[k]: value for k, value in enumerate(values)})
            return [result[i] for i in range(len(columns))], sorted(fixed)
        for i in negative:
            fixed[i] = fallback[columns[i]]


def fit(args):
    lengths = read_lengths(args.lengths)
    extracted = read_spef(args.extracted)

    names = [n for n, row in lengths.items()
             if row["kind"] == "signal" and row["length"].sum() > 0 and n in extracted]
    missing = sum(1 for n, row in lengths.items() if row["kind"] == "signal" and n not in extracted)
    if len(names) < 1000:
        raise Failure(f"only {len(names)} routed signal nets match the SPEF")
    length = np.array([lengths[n]["length"] for n in names])
    cuts = np.array([lengths[n]["cuts"] for n in names])
    resistance = np.array([extracted[n][0] for n in names])
    capacitance = np.array([extracted[n][1] for n in names])
    if capacitance.sum() <= 0 or resistance.sum() <= 0:
        raise Failure("the SPEF gives no resistance or capacitance on the routed nets")

    # Layers and cut layers that the routing hardly uses keep the kit's value.
    metal_total = length.sum(axis=0)
    cut_total = cuts.sum(axis=0)
    thin = [m for m, total in zip(METALS, metal_total) if total < MIN_LAYER_UM]
    thin += [v for v, total in zip(CUTS, cut_total) if total < MIN_CUTS]

    # Each net counts by its relative error, as the target does. Capacitance
    # is fitted on the nets that the target counts, because on shorter nets
    # pin and via shapes, which no per-micron value carries, outweigh the wire.
    long_nets = length.sum(axis=1) > args.min_length
    if long_nets.sum() < 100:
        raise Failure(f"only {int(long_nets.sum())} signal nets are longer than {args.min_length:g} um")
    c_weight = np.where(long_nets, 1.0 / np.maximum(capacitance, 1e-3), 0.0)
    r_weight = 1.0 / np.maximum(resistance, 1e-6)
    fallback = dict(PLATFORM_C)
    fallback.update(PLATFORM_R)
    fallback.update(PLATFORM_VIA)

    c_columns = [m for m in METALS if m not in thin]
    c_matrix = length[:, [METALS.index(m) for m in c_columns]]
    c_rest = capacitance - sum(length[:, METALS.index(m)] * PLATFORM_C[m] for m in METALS if m in thin)
    c_values, c_fixed = solve(c_matrix, c_rest, c_weight, c_columns, PLATFORM_C)
    c_fit = dict(zip(c_columns, c_values))
    c_fit.update({m: PLATFORM_C[m] for m in METALS if m in thin})

    r_names = [m for m in METALS if m not in thin] + [v for v in CUTS if v not in thin]
    r_matrix = np.hstack([length, cuts])[:, [(METALS + CUTS).index(k) for k in r_names]]
    r_rest = resistance - sum(length[:, METALS.index(m)] * PLATFORM_R[m] for m in METALS if m in thin) \
        - sum(cuts[:, CUTS.index(v)] * PLATFORM_VIA[v] for v in CUTS if v in thin)
    r_values, r_fixed = solve(r_matrix, r_rest, r_weight, r_names, fallback)
    r_fit = dict(zip(r_names, r_values))
    r_fit.update({k: fallback[k] for k in METALS + CUTS if k in thin})

    c_model = length @ np.array([c_fit[m] for m in METALS])
    r_model = length @ np.array([r_fit[m] for m in METALS]) + cuts @ np.array([r_fit[v] for v in CUTS])
    via_share = float((cuts @ np.array([r_fit[v] for v in CUTS])).sum() / r_model.sum())

    # Placement estimates use one value for every signal wire: the layers
    # weighted by how much of this block's routing each one carries.
    share = metal_total / metal_total.sum()
    wire_r = float(share @ np.array([r_fit[m] for m in METALS]))
    wire_c = float(share @ np.array([c_fit[m] for m in METALS]))

    c_error = c_model / capacitance - 1.0
    r_error = r_model / resistance - 1.0
    summary = {
        "nets": len(names),
        "nets_missing_in_spef": missing,
        "capacitance_within_10pct_routed": float(np.mean(np.abs(c_error[long_nets]) <= 0.10)),
        "resistance_within_10pct_routed": float(np.mean(np.abs(r_error[long_nets]) <= 0.10)),
        "via_share_of_resistance": via_share,
        "kept_at_kit_value": sorted(set(thin) | {c_columns[i] for i in c_fixed} | {r_names[i] for i in r_fixed}),
        "layers": {m: {"length_um": float(metal_total[METALS.index(m)]),
                       "r_ohm_per_um": 1e3 * r_fit[m], "c_ff_per_um": c_fit[m]} for m in METALS},
        "vias": {v: {"count": int(cut_total[CUTS.index(v)]), "r_ohm": 1e3 * r_fit[v]} for v in CUTS},
        "signal_wire": {"r_ohm_per_um": 1e3 * wire_r, "c_ff_per_um": wire_c},
    }

    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    lines = [f"# Generated by scripts/rc_fit.py in run {args.run} from {len(names)} signal nets of {args.routed_db},"
             f" extracted by {args.source}",
             "# R in kohm/um or kohm a cut, C in fF/um, as set_layer_rc takes them", ""]
    for m in METALS:
        lines.append(f"set_layer_rc -layer {m} -resistance {r_fit[m]:.5e} -capacitance {c_fit[m]:.5e}")
    if via_share >= 0.02:
        for v in CUTS:
            lines.append(f"set_layer_rc -via {v} -resistance {r_fit[v]:.5e}")
    lines.append(f"set_wire_rc -signal -resistance {wire_r:.5e} -capacitance {wire_c:.5e}")
    Path(args.layer_file).write_text("\n".join(lines) + "\n")

    print(f"rc_fit: {len(names)} signal nets, {missing} not in the SPEF")
    print(f"{'layer':6} {'length_um':>11} {'R_ohm/um':>9} {'C_fF/um':>8} {'kit_R':>7} {'kit_C':>7}")
    for m in METALS:
        print(f"{m:6} {metal_total[METALS.index(m)]:11.0f} {1e3 * r_fit[m]:9.2f} {c_fit[m]:8.4f}"
              f" {1e3 * PLATFORM_R[m]:7.2f} {PLATFORM_C[m]:7.4f}")
    for v in CUTS:
        print(f"{v:6} {cut_total[CUTS.index(v)]:11.0f} {1e3 * r_fit[v]:9.2f}")
    print(f"via share of net resistance {100 * via_share:.1f}%")
    print(f"nets over {args.min_length:g} um within 10% on routed lengths: "
          f"C {100 * summary['capacitance_within_10pct_routed']:.1f}%, R {100 * summary['resistance_within_10pct_routed']:.1f}%")
    print(f"wrote {args.layer_file}")


def signoff_wns(args):
    """Sign-off WNS in ps, from a whole run's report.json, else from our own session."""
    if args.signoff_report:
        path = Path(args.signoff_report)
        if not path.is_file():
            raise Failure(f"sign-off report {path} not found")
        figures = json.loads(path.read_text()).get("figures", {})
        keys = [k for k in figures if re.fullmatch(r"setup_slack_func_.*(ss|SS|slow|WC).*_ns", k)]
        if not keys:
            raise Failure(f"{path} has no setup slack of the func mode at the slow corner")
        return 1e3 * float(figures[keys[0]]), f"{path} ({keys[0]})"
    path = Path(args.signoff_wns)
    if not path.is_file():
        raise Failure(f"sign-off slack file {path} not found")
    match = re.search(r"wns_ps\s+(-?[0-9.]+)", path.read_text())
    if not match:
        raise Failure(f"no WNS in {path}")
    return float(match.group(1)), f"{path} (sta on the extracted SPEF)"


def check(args):
    lengths = read_lengths(args.lengths)
    extracted = read_spef(args.extracted)
    estimated = read_spef(args.estimated)

    long_nets = [n for n, row in lengths.items()
                 if row["kind"] == "signal" and row["length"].sum() > args.min_length]
    compared = [n for n in long_nets if n in extracted and n in estimated and extracted[n][1] > 0]
    if len(compared) < 0.95 * len(long_nets) or not compared:
        raise Failure(f"only {len(compared)} of {len(long_nets)} signal nets over {args.min_length:g} um"
                      " are in both SPEFs")
    error = np.array([estimated[n][1] / extracted[n][1] - 1.0 for n in compared])
    within = float(np.mean(np.abs(error) <= 0.10))

    text = Path(args.groute_wns).read_text() if Path(args.groute_wns).is_file() else ""
    match = re.search(r"groute_wns_ps\s+(-?[0-9.]+)", text)
    if not match:
        raise Failure(f"no global-route WNS in {args.groute_wns}")
    groute_wns = float(match.group(1))
    final_wns, final_source = signoff_wns(args)
    for label, value in (("global-route", groute_wns), ("sign-off", final_wns)):
        if abs(value) > 1e5:
            raise Failure(f"{label} WNS reads {value:g} ps, so no setup path was timed")

    rows = [
        ("nets over 20 um compared", f"{len(compared)}", ""),
        ("capacitance within 10% of extracted", f"{100 * within:.1f}%", f"at least {100 * args.min_share:.0f}%"),
        ("estimate over extracted, median", f"{100 * np.median(error):+.1f}%", ""),
        ("estimate over extracted, 5th to 95th percentile",
         f"{100 * np.percentile(error, 5):+.1f}% to {100 * np.percentile(error, 95):+.1f}%", ""),
        ("global-route WNS (ps)", f"{groute_wns:.1f}", ""),
        ("sign-off WNS (ps)", f"{final_wns:.1f}", final_source),
        ("difference (ps)", f"{groute_wns - final_wns:+.1f}", f"within {args.max_wns_gap:g}"),
    ]
    report = "\n".join(f"{label:50} {value:>18}  {note}" for label, value, note in rows)
    failures = []
    if within < args.min_share:
        failures.append(f"capacitance within 10% on {100 * within:.1f}% of nets, short of {100 * args.min_share:.0f}%")
    if abs(groute_wns - final_wns) > args.max_wns_gap:
        failures.append(f"global-route WNS {groute_wns:.1f} ps is {abs(groute_wns - final_wns):.1f} ps"
                        f" from sign-off {final_wns:.1f} ps")

    worst = sorted(zip(error, compared), key=lambda item: -abs(item[0]))[:20]
    with open(args.nets_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "routed_um", "extracted_ff", "estimated_ff", "error_pct"])
        for n in compared:
            writer.writerow([n, f"{lengths[n]['length'].sum():.2f}", f"{extracted[n][1]:.4f}",
                             f"{estimated[n][1]:.4f}", f"{100 * (estimated[n][1] / extracted[n][1] - 1):.2f}"])
    detail = "\n".join(f"  {100 * e:+7.1f}%  {n}" for e, n in worst)
    Path(args.report).write_text(report + "\n\nlargest errors:\n" + detail + "\n"
                                 + "".join(f"FAIL: {f}\n" for f in failures))
    print(report)
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


def long_nets(args, layer_path):
    """The inputs of split and refit, and the long signal nets found in all of them."""
    lengths = read_lengths(args.lengths)
    guides, guide_pins = read_guides(args.guides)
    extracted = read_spef(args.extracted)
    estimated = read_spef(args.estimated)
    values = read_layer_file(layer_path)
    names = [n for n, row in lengths.items()
             if row["kind"] == "signal" and row["length"].sum() > args.min_length
             and n in guides and n in extracted and n in estimated and extracted[n][1] > 0]
    return lengths, guides, guide_pins, extracted, estimated, values, names


def split(args):
    """Split each long net's capacitance error into guide length and per-micron value."""
    lengths, guides, guide_pins, extracted, estimated, values, names = long_nets(args, args.layer_file)

    # A global route of another netlist is compared on the nets that kept
    # their name and pin count.
    changed = [n for n in names if n in guide_pins and guide_pins[n] != lengths[n]["pins"]]
    names = [n for n in names if n not in set(changed)]
    if len(names) < 100:
        raise Failure(f"only {len(names)} long signal nets have guides, wires and both SPEFs")
    routed = np.array([lengths[n]["length"] for n in names])
    guide = np.array([guides[n] for n in names])
    pins = np.array([lengths[n]["cuts"][0] for n in names])
    c_ext = np.array([extracted[n][1] for n in names])
    c_est = np.array([estimated[n][1] for n in names])

    # The estimate's own values on the routed wires, and on its guides. The
    # estimate less its guides would be the wire from each pin to its gcell
    # centre, but guide segments that overlap also show there.
    c_routed = routed @ values
    c_guide = guide @ values
    c_access = c_est - c_guide
    length_part = np.log(c_est / np.maximum(c_routed, 1e-6))
    value_part = np.log(c_routed / c_ext)
    error = c_est / c_ext - 1.0
    outside = np.abs(error) > 0.10
    length_rules = np.abs(length_part) >= np.abs(value_part)

    def share(mask):
        return f"{100 * mask.mean():.1f}%"

    lines = [f"{len(names)} signal nets over {args.min_length:g} um; estimate within 10% on {share(~outside)}"
             + (f" ({len(changed)} left out with another pin count)" if changed else ""),
             "",
             f"{'':34} {'all':>8} {'outside 10%':>12}",
             f"{'length dominates':34} {int(length_rules.sum()):8d} {int((length_rules & outside).sum()):12d}",
             f"{'per-micron value dominates':34} {int((~length_rules).sum()):8d} {int((~length_rules & outside).sum()):12d}",
             "",
             "median of estimate over extracted, as factors:",
             f"  whole error      {100 * np.median(error):+6.1f}%",
             f"  length part      {100 * (np.exp(np.median(length_part)) - 1):+6.1f}%"
             f"   (5th to 95th {100 * (np.exp(np.percentile(length_part, 5)) - 1):+.1f}% to"
             f" {100 * (np.exp(np.percentile(length_part, 95)) - 1):+.1f}%)",
             f"  value part       {100 * (np.exp(np.median(value_part)) - 1):+6.1f}%"
             f"   (5th to 95th {100 * (np.exp(np.percentile(value_part, 5)) - 1):+.1f}% to"
             f" {100 * (np.exp(np.percentile(value_part, 95)) - 1):+.1f}%)",
             f"  nets within 10% on length alone {share(np.abs(np.exp(length_part) - 1) <= 0.10)},"
             f" on value alone {share(np.abs(np.exp(value_part) - 1) <= 0.10)}",
             f"  estimate less its guides at the same values {100 * c_access.sum() / c_est.sum():+.1f}% of the estimate",
             "",
             f"{'layer':6} {'guide_um':>10} {'routed_um':>10} {'guide/routed':>13} {'value':>7} {'extracted/um':>13}"]
    per_um = c_ext.sum() / routed.sum()
    for i, m in enumerate(METALS):
        g, r = guide[:, i].sum(), routed[:, i].sum()
        if g == 0 and r == 0:
            continue
        ratio = f"{g / r:.2f}" if r > 0 else "-"
        lines.append(f"{m:6} {g:10.0f} {r:10.0f} {ratio:>13} {values[i]:7.4f}")
    detour = guide.sum(axis=1) / routed.sum(axis=1)
    lines += [f"{'all':6} {guide.sum():10.0f} {routed.sum():10.0f} {guide.sum() / routed.sum():13.2f}"
              f" {'':7} {per_um:13.4f}",
              "",
              f"guide over routed length per net: median {np.median(detour):.2f},"
              f" 5th {np.percentile(detour, 5):.2f}, 95th {np.percentile(detour, 95):.2f}",
              f"extracted fF per routed um per net: median {np.median(c_ext / routed.sum(axis=1)):.4f},"
              f" 5th {np.percentile(c_ext / routed.sum(axis=1), 5):.4f},"
              f" 95th {np.percentile(c_ext / routed.sum(axis=1), 95):.4f}"]

    with open(args.nets_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "pins", "routed_um", "guide_um", "extracted_ff", "estimated_ff", "access_ff",
                         "routed_at_estimate_ff", "error_pct", "length_pct", "value_pct"])
        for k, n in enumerate(names):
            writer.writerow([n, int(pins[k]), f"{routed[k].sum():.2f}", f"{guide[k].sum():.2f}", f"{c_ext[k]:.4f}",
                             f"{c_est[k]:.4f}", f"{c_access[k]:.4f}", f"{c_routed[k]:.4f}",
                             f"{100 * error[k]:.2f}", f"{100 * (np.exp(length_part[k]) - 1):.2f}",
                             f"{100 * (np.exp(value_part[k]) - 1):.2f}"])
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def refit(args):
    """Capacitance by layer fitted to what the global-route estimate sees.

    The lengths are the estimate's own: each net's guide lengths, scaled so
    that at the values of that estimate they give its capacitance. Nets count
    by their absolute relative error, which centres the fit on the median
    net. The layers named in --upper-layers then take the given percentile
    of extracted over fitted capacitance on nets routed mostly on them.
    """
    lengths, guides, _, extracted, estimated, values, names = long_nets(args, args.estimate_layers)
    if len(names) < 1000:
        raise Failure(f"only {len(names)} long signal nets have guides, wires and both SPEFs")
    guide = np.array([guides[n] for n in names])
    routed = np.array([lengths[n]["length"] for n in names])
    c_ext = np.array([extracted[n][1] for n in names])
    c_est = np.array([estimated[n][1] for n in names])
    seen = guide * (c_est / np.maximum(guide @ values, 1e-9))[:, None]

    # M1 carries no routing and keeps the kit's value.
    columns = [m for m in METALS if m != "M1"]
    matrix = seen[:, [METALS.index(m) for m in columns]]
    weight = 1.0 / c_ext
    fitted, *_ = np.linalg.lstsq(matrix * weight[:, None], c_ext * weight, rcond=None)
    for _ in range(80):
        error = np.abs(matrix @ fitted / c_ext - 1.0)
        scaled = weight / np.sqrt(np.maximum(error, 0.02))
        fitted, *_ = np.linalg.lstsq(matrix * scaled[:, None], c_ext * scaled, rcond=None)
    if np.any(fitted <= 0):
        raise Failure(f"a layer came out non-positive: {dict(zip(columns, fitted))}")
    c_fit = dict(zip(columns, fitted))
    c_fit["M1"] = PLATFORM_C["M1"]

    # Upper layers
    model = matrix @ fitted
    notes = {}
    for m in args.upper_layers.split(",") if args.upper_layers else []:
        share = routed[:, METALS.index(m)] / routed.sum(axis=1)
        mostly = share >= 0.7
        if mostly.sum() < 50:
            raise Failure(f"only {int(mostly.sum())} nets run mostly on {m}")
        factor = float(np.percentile(c_ext[mostly] / model[mostly], args.upper_percentile))
        notes[m] = (int(mostly.sum()), factor)
        c_fit[m] *= factor

    final = seen @ np.array([c_fit[m] for m in METALS])
    within = float(np.mean(np.abs(final / c_ext - 1.0) <= 0.10))
    lines = [f"# Capacitance fitted by scripts/rc_fit.py refit in run {args.run} to the global-route estimate of"
             f" {len(names)} signal nets over {args.min_length:g} um, against {args.source}",
             "# R stays at the kit's value. R in kohm/um, C in fF/um, as set_layer_rc takes them", ""]
    for m in METALS[1:]:
        note = ""
        if m in notes:
            note = f"  ;# {args.upper_percentile:g}th percentile of {notes[m][0]} nets mostly on {m}"
        lines.append(f"set_layer_rc -layer {m} -resistance {PLATFORM_R[m]:.5e} -capacitance {c_fit[m]:.4e}{note}")
    Path(args.layer_file).write_text("\n".join(lines) + "\n")
    print(f"rc_fit refit: {len(names)} nets, {100 * within:.1f}% within 10% on the estimate's lengths")
    for m in METALS[1:]:
        extra = f" x{notes[m][1]:.3f} from {notes[m][0]} nets" if m in notes else ""
        print(f"  {m} {c_fit[m]:.4f} fF/um (kit {PLATFORM_C[m]:.4f}){extra}")
    print(f"wrote {args.layer_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)

    fit_parser = sub.add_parser("fit")
    fit_parser.add_argument("--lengths", required=True)
    fit_parser.add_argument("--extracted", required=True)
    fit_parser.add_argument("--layer-file", required=True)
    fit_parser.add_argument("--summary", required=True)
    fit_parser.add_argument("--run", required=True)
    fit_parser.add_argument("--routed-db", required=True)
    fit_parser.add_argument("--source", required=True)
    fit_parser.add_argument("--min-length", type=float, default=20.0)

    check_parser = sub.add_parser("check")
    check_parser.add_argument("--lengths", required=True)
    check_parser.add_argument("--extracted", required=True)
    check_parser.add_argument("--estimated", required=True)
    check_parser.add_argument("--groute-wns", required=True)
    check_parser.add_argument("--signoff-report", default="")
    check_parser.add_argument("--signoff-wns", default="")
    check_parser.add_argument("--report", required=True)
    check_parser.add_argument("--nets-csv", required=True)
    check_parser.add_argument("--min-length", type=float, default=20.0)
    check_parser.add_argument("--min-share", type=float, default=0.90)
    check_parser.add_argument("--max-wns-gap", type=float, default=25.0)

    split_parser = sub.add_parser("split")
    split_parser.add_argument("--lengths", required=True)
    split_parser.add_argument("--guides", required=True)
    split_parser.add_argument("--extracted", required=True)
    split_parser.add_argument("--estimated", required=True)
    split_parser.add_argument("--layer-file", default="")
    split_parser.add_argument("--report", required=True)
    split_parser.add_argument("--nets-csv", required=True)
    split_parser.add_argument("--min-length", type=float, default=20.0)

    refit_parser = sub.add_parser("refit")
    refit_parser.add_argument("--lengths", required=True)
    refit_parser.add_argument("--guides", required=True)
    refit_parser.add_argument("--extracted", required=True)
    refit_parser.add_argument("--estimated", required=True)
    refit_parser.add_argument("--estimate-layers", default="")
    refit_parser.add_argument("--upper-layers", default="M5,M6,M7")
    refit_parser.add_argument("--upper-percentile", type=float, default=75.0)
    refit_parser.add_argument("--layer-file", required=True)
    refit_parser.add_argument("--run", required=True)
    refit_parser.add_argument("--source", required=True)
    refit_parser.add_argument("--min-length", type=float, default=20.0)

    args = parser.parse_args()
    try:
        if args.command == "fit":
            fit(args)
            return 0
        if args.command == "split":
            split(args)
            return 0
        if args.command == "refit":
            refit(args)
            return 0
        return check(args)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
