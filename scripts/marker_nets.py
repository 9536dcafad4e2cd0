# Signal nets near sign-off's markers (openroad -python)
#
# Reads a database and a sign-off output folder, takes every marker of the
# routing check (routing/violations.txt) and of each failed drc rule
# (report.json's failed rule items, placed by drc/violations.txt), and lists
# every signal net with a wire shape or via within MARKER_MARGIN um of
# the marker. Supply and clock nets are never listed; a marker near none is
# reported as such. Fails on a missing or unparsed input.
#
#   MARKER_DB=... MARKER_SIGNOFF=build/signoff/dronero_ore MARKER_OUT=file \
#     openroad -python -exit -no_splash scripts/marker_nets.py

import json
import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


signoff = os.environ["MARKER_SIGNOFF"]
margin_um = float(os.environ.get("MARKER_MARGIN", "1.0"))

markers = []
routing = os.path.join(signoff, "routing", "violations.txt")
if not os.path.exists(routing):
    fail(f"{routing} is missing")
with open(routing) as lines:
    for line in lines:
        if not line.strip():
            continue
        match = re.match(r"(\S.*?): .* at (-?[0-9.]+) (-?[0-9.]+) um\s*$", line)
        if not match:
            fail(f"unparsed routing marker: {line.strip()}")
        x, y = float(match.group(2)), float(match.group(3))
        markers.append({"check": "routing", "rule": match.group(1), "box": (x, y, x, y), "text": line.strip()})

report_path = os.path.join(signoff, "report.json")
if not os.path.exists(report_path):
    fail(f"{report_path} is missing")
with open(report_path) as source:
    report = json.load(source)
drc = report.get("checks", {}).get("drc")
if drc is None:
    fail("report.json has no drc check")
failed_rules = [item["name"][len("rule/"):] for item in drc.get("items", [])
                if item.get("name", "").startswith("rule/") and item.get("status") == "fail"]
drc_path = os.path.join(signoff, "drc", "violations.txt")
if failed_rules:
    if not os.path.exists(drc_path):
        fail(f"{drc_path} is missing")
    with open(drc_path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0] not in failed_rules:
                continue
            if len(fields) != 5:
                fail(f"unparsed drc marker: {line.strip()}")
            box = tuple(float(value) for value in fields[1:])
            markers.append({"check": "drc", "rule": fields[0], "box": box, "text": line.strip()})

tech = Tech()
design = Design(tech)
design.readDb(os.environ["MARKER_DB"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
margin = int(round(margin_um * units))
grid = 5000
tiles = {}
for index, marker in enumerate(markers):
    x0, y0, x1, y1 = (int(round(value * units)) for value in marker["box"])
    marker["area"] = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
    marker["nets"] = set()
    area = marker["area"]
    for tile_x in range(area[0] // grid, area[2] // grid + 1):
        for tile_y in range(area[1] // grid, area[3] // grid + 1):
            tiles.setdefault((tile_x, tile_y), []).append(index)


def near(x0, y0, x1, y1):
    found = set()
    for tile_x in range(x0 // grid, x1 // grid + 1):
        for tile_y in range(y0 // grid, y1 // grid + 1):
            for index in tiles.get((tile_x, tile_y), ()):
                area = markers[index]["area"]
                if x1 >= area[0] and x0 <= area[2] and y1 >= area[1] and y0 <= area[3]:
                    found.add(index)
    return found


for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial():
        continue
    hits = set()
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                hits |= near(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for index in hits:
        markers[index]["nets"].add(net.getName())

nets = set()
lonely = 0
with open(os.environ["MARKER_OUT"], "w") as listing:
    for marker in markers:
        nets |= marker["nets"]
        if not marker["nets"]:
            lonely += 1
        listing.write(f"{marker['check']} {marker['text']}: {len(marker['nets'])} signal nets within {margin_um} um"
                      f"{': ' + ' '.join(sorted(marker['nets'])) if marker['nets'] else ''}\n")
with open(os.environ["MARKER_OUT"] + ".nets", "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(nets)))
print(f"marker nets: {len(markers)} markers ({sum(m['check'] == 'routing' for m in markers)} routing, "
      f"{sum(m['check'] == 'drc' for m in markers)} drc), {len(nets)} signal nets within {margin_um} um, "
      f"{lonely} markers near no signal net", flush=True)
