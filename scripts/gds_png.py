#!/usr/bin/env python3
"""Floorplan picture of a routed block, drawn from its GDS and DEF."""

import argparse
import math
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy as np

# Colours, RGB from 0 to 1
PAGE = (1.0, 1.0, 1.0)
DIE = (0.93, 0.93, 0.92)
ROWS = (0.98, 0.94, 0.84)
BLOCKAGE = (0.60, 0.52, 0.40)
POWER = (0.50, 0.50, 0.55)
MACRO = (0.87, 0.91, 0.96)
MACRO_EDGE = (0.10, 0.22, 0.42)
PIN = (0.75, 0.10, 0.10)
INK = (0.15, 0.15, 0.15)
TRUNK = (0.0, 0.45, 0.20)
TAP = (1.0, 0.85, 0.10)
SPARE = (0.62, 0.62, 0.62)
SPARE_USED = (0.95, 0.42, 0.0)
SPARE_EDGE = (0.25, 0.25, 0.25)
REROUTED = (0.85, 0.0, 0.65)
SIGNAL = {
    "M2": (0.45, 0.58, 0.75),
    "M3": (0.78, 0.50, 0.45),
    "M4": (0.42, 0.65, 0.45),
    "M5": (0.80, 0.62, 0.30),
    "M6": (0.58, 0.45, 0.72),
    "M7": (0.30, 0.62, 0.65),
}
POWER_LAYERS = ("M3", "M4", "M5", "M6", "M7", "M8", "M9")
METAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")

# Sizes in pixels, and font sizes of the layout view
PIN_TICK = 6
LEGEND_FONT = 1
LEGEND_LINE = 24
LEGEND_SWATCH = 16
LEGEND_GAP = 8

# Highlighted wires, spare clusters and taps, in pixels
TRUNK_WIDTH = 2
REROUTED_WIDTH = 1
HALO_WIDTH = 3
CLUSTER_MARGIN = 2
CLUSTER_SCALE = 3
CLUSTER_FONT = 0
TAP_RADIUS = 5

# Routing tones
# Wire density is taken on pixels twice the picture's and then averaged: the
# local layers over a few um into a tint, the upper layers along their own
# direction only, so that their wires stay lines. The texture of single
# wires would make the PNG several times larger.
ROUTING_BLOCK = 2
LOCAL_LAYERS = ("M2", "M3", "M4")
LOCAL_ALPHA = 0.15
LOCAL_SPAN = 5.0
UPPER_ALPHA = 0.4
UPPER_SPAN = 1.8
POWER_ALPHA = 0.06
POWER_SPAN = 1.0

# The flow's stream settings put net names, and the instance names of
# macros, in GDS property 1.
NAME_PROPERTY = 1

# DEF orientations as KLayout rotation and mirror codes
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}

# Cells of the clk_core trunk: its buffers, and the pads that tap balancing
# put ahead of some of them
TRUNK_CELL = re.compile(r"clk_core_trunk_\d+(_pad_\d+)?$")

SPARE_COLUMNS = ["cluster", "name", "master", "x_um", "y_um", "orient"]
USED_COLUMNS = ["cluster", "spare", "master", "gate", "function", "pin", "net"]


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def tech_settings(tech_tcl):
    script = f"source {tech_tcl}\n" + "".join(f"puts [join ${name}]\n" for name in ("layer_map", "lefs"))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) < 2:
        fail(f"cannot read layer_map and lefs from {tech_tcl}: {result.stderr.strip()}")
    for path in [lines[0], *lines[1].split()]:
        if not Path(path).is_file():
            fail(f"{path}, named in {tech_tcl}, not found")
    return lines[0], lines[1].split()


def read_layer_map(lyt):
    text = Path(lyt).read_text()
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    missing = sorted({*SIGNAL, *POWER_LAYERS, *METAL_LAYERS} - set(layers))
    if missing:
        fail(f"{lyt} maps no GDS layer for {', '.join(missing)}")
    return layers


def read_lefs(paths):
    sites = {}
    blocks = {}
    cells = {}
    directions = {}
    for path in paths:
        kind = name = size = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("SITE", "MACRO", "LAYER") and ";" not in line:
                kind, name, size = words[0], words[1], None
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
                if kind == "SITE":
                    sites[name] = size
            elif words[:2] == ["CLASS", "BLOCK"] and kind == "MACRO":
                blocks[name] = None
            elif words[0] == "DIRECTION" and kind == "LAYER":
                directions[name] = words[1]
            elif words[0] == "END" and words[1:2] == [name]:
                if kind == "MACRO":
                    cells[name] = size
                if name in blocks and kind == "MACRO":
                    blocks[name] = size
                kind = name = None
    missing = [name for name in SIGNAL if name not in directions]
    if missing:
        fail(f"the LEFs give no routing direction for {', '.join(missing)}")
    return sites, blocks, cells, directions


def def_statements(path, nets=False):
    # Statements of the header and of the sections read here, up to NETS
    # unless nets is set
    section = None
    statement = ""
    wiring = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS") or (nets and words[0] == "NETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    return
                else:
                    yield None, line
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "SPECIALNETS":
                # Only the net names are needed, not the wires.
                if words[0] == "-":
                    yield section, line
            elif section == "NETS":
                # A net's name and connections, which end at its first
                # attribute. Its wires are taken from the GDS.
                if wiring:
                    wiring = not line.rstrip().endswith(";")
                elif "+" in words:
                    yield section, statement + " " + " ".join(words[:words.index("+")])
                    statement = ""
                    wiring = not line.rstrip().endswith(";")
                elif line.rstrip().endswith(";"):
                    yield section, statement + " " + line.rstrip()[:-1]
                    statement = ""
                else:
                    statement += " " + line.strip()
            else:
                statement += line
                if line.rstrip().endswith(";"):
                    yield section, statement
                    statement = ""


def read_def(path, sites, blocks, nets=False):
    design = units = die = None
    rows = db.Region()
    macros = []
    blockages = []
    power_nets = set()
    components = {}
    connections = {}
    for section, text in def_statements(path, nets):
        words = text.split()
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = db.Box()
                for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text):
                    die += db.Point(int(x), int(y))
            elif words[0] == "ROW":
                row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text.strip())
                if not row:
                    fail(f"cannot read this row of {path}: {text.strip()}")
                if row[1] not in sites:
                    fail(f"row site {row[1]} of {path} is in none of the LEFs")
                x, y, columns, count, step_x, step_y = (int(value) for value in row.groups()[1:])
                width, height = (round(value * units) for value in sites[row[1]])
                rows.insert(db.Box(x, y, x + (columns - 1) * step_x + width, y + (count - 1) * step_y + height))
        elif section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            components[words[1].replace("\\", "")] = (words[2], place and (int(place[1]), int(place[2]), place[3]))
            if words[2] not in blocks:
                continue
            if not place:
                fail(f"macro {words[1]} is not placed in {path}")
            width, height = (round(value * units) for value in blocks[words[2]])
            code = ORIENTATIONS[place[3]]
            turn = db.Trans(code % 4, code >= 4, 0, 0)
            outline = turn * db.Box(0, 0, width, height)
            move = db.Trans(int(place[1]) - outline.left, int(place[2]) - outline.bottom)
            origin = move * turn * db.Point(0, 0)
            macros.append((words[1].replace("\\", ""), words[2], move * outline, origin))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            corners = [int(value) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in point]
            for index in range(0, len(corners) - 3, 4):
                blockages.append(db.Box(*corners[index:index + 4]))
        elif section == "SPECIALNETS":
            power_nets.add(words[1])
        elif section == "NETS":
            connections[words[1].replace("\\", "")] = [(instance.replace("\\", ""), pin)
                                                        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
    if design is None or units is None or die is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA")
    if rows.is_empty():
        fail(f"{path} has no rows")
    if not power_nets:
        fail(f"{path} has no special nets")
    if nets and not connections:
        fail(f"{path} has no nets")
    return design, units, die, rows, macros, blockages, power_nets, components, connections


def read_gds(path, layers, power_nets, macros, die, highlight):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    to_nm = db.ICplxTrans(layout.dbu * 1000)
    if not (to_nm * top.bbox()).inside(die.enlarged(1, 1)):
        fail(f"{path} spans {top.dbbox()} um, outside the DEF die")

    # A macro that moved since the DEF was written shows as a different origin.
    placed = {instance.property(NAME_PROPERTY): instance for instance in top.each_inst()}
    for name, master, box, origin in macros:
        instance = placed.get(name)
        if instance is None:
            fail(f"{path} names no instance {name} in property {NAME_PROPERTY}")
        if instance.cell.name != master or to_nm * db.Point(instance.trans.disp) != origin:
            fail(f"{path} places {name} as {instance.cell.name} at {to_nm * db.Point(instance.trans.disp)}, "
                 f"the DEF as {master} at {origin}")

    # Routing and pins, and the wires of highlighted nets on every metal
    signal = {}
    power = {}
    pins = db.Region()
    wires = {group: db.Region() for group in highlight}
    wired = {group: set() for group in highlight}
    named = 0
    pin_layers = [name for name in layers if name.endswith(".PIN")]
    metals = METAL_LAYERS if highlight else ()
    for name in sorted({*SIGNAL, *POWER_LAYERS, *pin_layers, *metals}):
        signal[name] = db.Region()
        power[name] = db.Region()
        index = layout.find_layer(*layers[name])
        if index is None:
            continue
        for shape in top.shapes(index).each():
            net = shape.property(NAME_PROPERTY)
            if net is None:
                continue
            named += 1
            polygon = shape.polygon.transformed(to_nm)
            if name in metals:
                for group, nets in highlight.items():
                    if net in nets:
                        wires[group].insert(polygon)
                        wired[group].add(net)
            if net in power_nets:
                power[name].insert(polygon)
            elif name in pin_layers:
                pins.insert(polygon)
            else:
                signal[name].insert(polygon)
    if named == 0:
        fail(f"{path} has no net names on its routing, so power and signal cannot be told apart")
    empty = [name for name in SIGNAL if signal[name].is_empty()]
    if empty:
        fail(f"{path} has no signal routing on {', '.join(empty)}")
    if all(power[name].is_empty() for name in POWER_LAYERS):
        fail(f"{path} has no power straps on {', '.join(POWER_LAYERS)}")
    if pins.is_empty():
        fail(f"{path} has no signal pins on {', '.join(pin_layers)}")
    return signal, power, pins, wires, wired


def read_table(path, columns):
    # Rows of a CSV list with # comment lines and a header
    lines = [(number, line.strip()) for number, line in enumerate(Path(path).read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1].split(",") != columns:
        fail(f"{path} does not begin with the header {','.join(columns)}")
    rows = []
    for number, line in lines[1:]:
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != len(columns) or not all(fields):
            fail(f"cannot read line {number} of {path}: {line}")
        rows.append(dict(zip(columns, fields), line=number))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_net_list(path, connections):
    names = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        name = line.strip().replace("\\", "")
        if not name or name.startswith("#"):
            continue
        if len(name.split()) > 1:
            fail(f"cannot read line {number} of {path}: {line}")
        if name not in connections:
            fail(f"{path} line {number}: net {name} is not in the DEF")
        names.add(name)
    if not names:
        fail(f"{path} names no nets")
    return names


def cell_box(name, components, cells, units):
    master, place = components[name]
    if place is None:
        fail(f"{name} is not placed in the DEF")
    if master not in cells:
        fail(f"{name} is a {master}, which none of the LEFs has")
    x, y, orientation = place
    width, height = (round(value * units) for value in cells[master])
    if ORIENTATIONS[orientation] % 2:
        width, height = height, width
    return x, y, width, height


def read_spares(spare_list, used_list, components, connections, cells, units):
    # Spare cells as (name, cluster, box in DEF units, used), and the names
    # of the used ones by cluster
    spares = {}
    for row in read_table(spare_list, SPARE_COLUMNS):
        name = row["name"]
        if name not in components:
            fail(f"{spare_list} line {row['line']}: spare {name} is not in the DEF")
        x, y, width, height = cell_box(name, components, cells, units)
        listed = (round(float(row["x_um"]) * units), round(float(row["y_um"]) * units))
        if listed != (x, y):
            fail(f"spare {name} is at ({x} {y}) in the DEF, at {listed} in {spare_list}")
        spares[name] = [row["cluster"], db.Box(x, y, x + width, y + height), False]

    used = {}
    for row in read_table(used_list, USED_COLUMNS) if used_list else []:
        name = row["spare"]
        if name not in components:
            fail(f"{used_list} line {row['line']}: spare {name} is not in the DEF")
        if name not in spares:
            fail(f"{used_list} line {row['line']}: {name} is not in {spare_list}")
        if row["cluster"] != spares[name][0]:
            fail(f"{used_list} line {row['line']}: {name} is in cluster {spares[name][0]}, not {row['cluster']}")
        if row["master"] != components[name][0]:
            fail(f"{used_list} line {row['line']}: {name} is a {components[name][0]} in the DEF, not {row['master']}")
        net = row["net"].replace("\\", "")
        if net not in connections:
            fail(f"{used_list} line {row['line']}: net {net} is not in the DEF")
        spares[name][2] = True
        used[row["cluster"]] = used.get(row["cluster"], set()) | {name}
    return [(name, *entry) for name, entry in spares.items()], used


def read_trunk(components, connections, cells, units):
    # Trunk nets are those on a trunk cell. A tap is a trunk net whose loads
    # are all below the trunk, and its driver is the tap buffer.
    trunk_nets = set()
    taps = []
    for net, pins in connections.items():
        drivers = [instance for instance, pin in pins if TRUNK_CELL.match(instance) and pin == "Y"]
        loads = [instance for instance, pin in pins if TRUNK_CELL.match(instance) and pin != "Y"]
        if drivers or loads:
            trunk_nets.add(net)
        if drivers and not loads:
            taps.append(cell_box(drivers[0], components, cells, units))
    if not trunk_nets:
        fail(f"the DEF has no cell named like {TRUNK_CELL.pattern}")
    if not taps:
        fail("the DEF's clk_core trunk has no taps")
    return trunk_nets, taps


def smooth(density, length, axis):
    # Running mean over length pixels along axis (0 runs down the columns)
    if length <= 1:
        return density
    pad = [(0, 0), (0, 0)]
    pad[axis] = (length // 2 + 1, length - length // 2 - 1)
    total = np.cumsum(np.pad(density, pad, mode="edge"), axis=axis)
    if axis == 0:
        return (total[length:] - total[:-length]) / length
    return (total[:, length:] - total[:, :-length]) / length


def tone(density, alpha):
    # Each layer is scaled to its own dense end, so that no layer buries the others.
    if not density.any():
        return density
    return alpha * np.clip(density / np.percentile(density[density > 0], 99), 0.0, 1.0)


class Labels:
    """Text as alpha masks, from the layout view's own fonts."""

    # The polygon font of KLayout has capitals only, and instance names are
    # case sensitive, so text is rendered by a layout view and cut out.
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("LABEL")
        self.layer = self.layout.layer(1, 0)
        self.view = lay.LayoutView()
        self.view.show_layout(self.layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-color", "#000000"), ("text-lazy-rendering", "false")):
            self.view.set_config(key, value)
        self.masks = {}

    def mask(self, string, size):
        if (string, size) not in self.masks:
            self.masks[string, size] = self.render(string, size)
        return self.masks[string, size]

    def render(self, string, size):
        self.cell.clear()
        self.cell.shapes(self.layer).insert(db.Text(string, db.Trans(0, 0)))
        self.view.max_hier()
        self.view.set_config("default-font-size", str(size))
        width, height = 32 * len(string) + 40, 80
        self.view.zoom_box(db.DBox(-20, -40, width - 20, 40))
        pixels = self.view.get_pixels_with_options(width, height, 0, 2, 0.0)
        grey = np.frombuffer(pixels.to_bytes()[-width * height * 4:], dtype=np.uint8).reshape(height, width, 4)
        alpha = 1.0 - grey[..., :3].min(axis=2) / 255.0
        rows = np.flatnonzero(alpha.max(axis=1) > 0.1)
        columns = np.flatnonzero(alpha.max(axis=0) > 0.1)
        if rows.size == 0 or columns[-1] >= width - 1 or rows[0] == 0 or rows[-1] == height - 1:
            fail(f"the layout view drew '{string}' in font {size} empty or cut off")
        return alpha[rows[0]:rows[-1] + 1, columns[0]:columns[-1] + 1]


class Canvas:
    """Page in nm, drawn into an RGB array whose first row is the top."""

    def __init__(self, box, pixel, labels):
        self.box = box
        self.pixel = pixel
        self.width = math.ceil(box.width() / pixel)
        self.height = math.ceil(box.height() / pixel)
        self.image = np.ones((self.height, self.width, 3)) * PAGE
        self.labels = labels

    def column(self, x):
        return (x - self.box.left) / self.pixel

    def row(self, y):
        return self.height - (y - self.box.bottom) / self.pixel

    def span(self, box):
        left = max(0, round(self.column(box.left)))
        top = max(0, round(self.row(box.top)))
        right = min(self.width, round(self.column(box.right)))
        bottom = min(self.height, round(self.row(box.bottom)))
        return slice(top, bottom), slice(left, right)

    def coverage(self, region, block=1):
        # Share of each pixel that region covers, on pixels of block x block
        size = self.pixel * block
        columns, rows = -(-self.width // block), -(-self.height // block)
        origin = db.Point(self.box.left, self.box.bottom)
        area = region.merged().rasterize(origin, db.Vector(size, size), columns, rows)
        share = np.clip(np.array(area, dtype=float)[::-1] / size ** 2, 0.0, 1.0)
        return share.repeat(block, axis=0).repeat(block, axis=1)[-self.height:, :self.width]

    def paint(self, alpha, colour, rows=slice(None), columns=slice(None)):
        target = self.image[rows, columns]
        target += (np.array(colour) - target) * np.asarray(alpha)[..., None]

    def fill(self, box, colour, alpha=1.0):
        rows, columns = self.span(box)
        self.paint(np.full((rows.stop - rows.start, columns.stop - columns.start), alpha), colour, rows, columns)

    def outline(self, box, colour, thickness=1, dash=0):
        rows, columns = self.span(box)
        mask = np.zeros((self.height, self.width), dtype=bool)
        mask[rows.start:rows.start + thickness, columns] = True
        mask[rows.stop - thickness:rows.stop, columns] = True
        mask[rows, columns.start:columns.start + thickness] = True
        mask[rows, columns.stop - thickness:columns.stop] = True
        if dash:
            index_rows, index_columns = np.indices(mask.shape)
            mask &= (index_rows + index_columns) // dash % 2 == 0
        self.image[mask] = colour

    def hatch(self, box, colour, period=6, alpha=1.0):
        rows, columns = self.span(box)
        index_rows, index_columns = np.ogrid[rows, columns]
        self.paint(alpha * ((index_rows + index_columns) % period == 0), colour, rows, columns)

    def corner(self, box, point, colour, legs=7):
        # Small triangle in the corner of box at point
        rows, columns = self.span(box)
        top = rows.start if point.y == box.top else rows.stop - legs
        left = columns.start if point.x == box.left else columns.stop - legs
        index_rows, index_columns = np.indices((legs, legs))
        if point.y != box.top:
            index_rows = legs - 1 - index_rows
        if point.x != box.left:
            index_columns = legs - 1 - index_columns
        triangle = 1.0 * (index_rows + index_columns < legs)
        self.paint(triangle, colour, slice(top, top + legs), slice(left, left + legs))

    def lines(self, region, width):
        # Wires far narrower than a pixel, widened to about width pixels
        grow = self.pixel * width // 2
        return 1.0 * (self.coverage(region.sized(grow)) > 0.25)

    def diamond(self, point, radius, colour):
        row, column = round(self.row(point.y)), round(self.column(point.x))
        index_rows, index_columns = np.ogrid[-radius:radius + 1, -radius:radius + 1]
        shape = 1.0 * (abs(index_rows) + abs(index_columns) <= radius)
        self.paint(shape, colour, slice(row - radius, row + radius + 1), slice(column - radius, column + radius + 1))

    def text(self, string, x, y, size, colour, anchor="left", vertical=False):
        mask = self.text_mask(string, size, vertical)
        height, width = mask.shape
        left = round(self.column(x)) - {"left": 0, "centre": width // 2, "right": width}[anchor]
        top = round(self.row(y)) - height // 2
        if left < 0 or top < 0 or left + width > self.width or top + height > self.height:
            fail(f"'{string}' runs off the picture")
        self.paint(mask, colour, slice(top, top + height), slice(left, left + width))

    def text_mask(self, string, size, vertical=False):
        mask = self.labels.mask(string, size)
        return np.rot90(mask) if vertical else mask

    def save(self, path, source):
        # Channels are cut to 24 levels, which takes a quarter off the PNG.
        pixels = np.round(np.round(np.clip(self.image, 0, 1) * 23) * 255 / 23).astype(np.int16)

        # PNG filters: each row takes the one with the smallest residue.
        left = np.pad(pixels, ((0, 0), (1, 0), (0, 0)))[:, :-1]
        above = np.pad(pixels, ((1, 0), (0, 0), (0, 0)))[:-1]
        corner = np.pad(above, ((0, 0), (1, 0), (0, 0)))[:, :-1]
        guess = left + above - corner
        paeth = np.where((abs(guess - left) <= abs(guess - above)) & (abs(guess - left) <= abs(guess - corner)), left,
                         np.where(abs(guess - above) <= abs(guess - corner), above, corner))
        average = (left + above) // 2
        candidates = np.stack([pixels, pixels - left, pixels - above, pixels - average, pixels - paeth]) % 256
        residue = np.minimum(candidates, 256 - candidates).sum(axis=(2, 3))
        choice = residue.argmin(axis=0)
        rows = candidates[choice, np.arange(self.height)].astype(np.uint8).reshape(self.height, -1)
        raw = b"".join(bytes([kind]) + row.tobytes() for kind, row in zip(choice, rows))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
        data += chunk(b"tEXt", b"Software\0scripts/gds_png.py") + chunk(b"tEXt", b"Source\0" + source.encode())
        data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_bytes(data)
        return len(data)


def draw_routing(canvas, signal, power, directions):
    span = max(1, round(POWER_SPAN * 1000 / canvas.pixel))
    for name in POWER_LAYERS:
        density = smooth(smooth(canvas.coverage(power[name], ROUTING_BLOCK), span, 0), span, 1)
        canvas.paint(tone(density, POWER_ALPHA), POWER)
    for name, colour in SIGNAL.items():
        density = canvas.coverage(signal[name], ROUTING_BLOCK)
        if name in LOCAL_LAYERS:
            span = max(1, round(LOCAL_SPAN * 1000 / canvas.pixel))
            density = smooth(smooth(density, span, 0), span, 1)
            canvas.paint(tone(density, LOCAL_ALPHA), colour)
        else:
            span = max(1, round(UPPER_SPAN * 1000 / canvas.pixel))
            density = smooth(density, span, 0 if directions[name] == "VERTICAL" else 1)
            canvas.paint(tone(density, UPPER_ALPHA), colour)


def draw_pins(canvas, pins, die):
    # A tick outside the die edge nearest to each pin
    tick = PIN_TICK * canvas.pixel
    for pin in pins.each():
        box = pin.bbox().enlarged(canvas.pixel // 2, canvas.pixel // 2)
        gaps = {"left": box.left - die.left, "right": die.right - box.right,
                "bottom": box.bottom - die.bottom, "top": die.top - box.top}
        side = min(gaps, key=gaps.get)
        if side == "left":
            box = db.Box(die.left - tick, box.bottom, die.left, box.top)
        elif side == "right":
            box = db.Box(die.right, box.bottom, die.right + tick, box.top)
        elif side == "bottom":
            box = db.Box(box.left, die.bottom - tick, box.right, die.bottom)
        else:
            box = db.Box(box.left, die.top, box.right, die.top + tick)
        canvas.fill(box, PIN)


def draw_macros(canvas, macros):
    # Names run along the longer side, in the largest font that fits every macro.
    def room(box):
        return (max(box.width(), box.height()) / canvas.pixel - 12, min(box.width(), box.height()) / canvas.pixel - 8)

    for size in (2, 1, 0):
        masks = [canvas.text_mask(name, size) for name, master, box, origin in macros]
        if all(mask.shape[1] <= room(box)[0] and mask.shape[0] <= room(box)[1]
               for mask, (name, master, box, origin) in zip(masks, macros)):
            break

    for name, master, box, origin in macros:
        canvas.fill(box, MACRO, alpha=0.6)
        canvas.outline(box, MACRO_EDGE, thickness=2)
        canvas.corner(box, origin, MACRO_EDGE)
        vertical = box.height() > box.width()
        length, breadth = room(box)
        name_mask = canvas.text_mask(name, size)
        master_mask = canvas.text_mask(master, 0)
        centre = box.center()
        if master_mask.shape[1] > length or name_mask.shape[0] + master_mask.shape[0] + 4 > breadth:
            canvas.text(name, centre.x, centre.y, size, MACRO_EDGE, "centre", vertical)
            continue
        offset = (master_mask.shape[0] + 4) * canvas.pixel // 2
        shift = db.Vector(-offset, 0) if vertical else db.Vector(0, offset)
        canvas.text(name, (centre + shift).x, (centre + shift).y, size, MACRO_EDGE, "centre", vertical)
        canvas.text(master, (centre - shift).x, (centre - shift).y, 0, MACRO_EDGE, "centre", vertical)


def draw_spares(canvas, spares, used, which):
    # A cluster is only a few pixels across, so it is drawn CLUSTER_SCALE
    # times its size about its centre and set off from the routing by a
    # white margin. Cells keep a pixel's gap where they are wide enough, and
    # clusters with used spares are numbered.
    clusters = {}
    for name, cluster, box, is_used in spares:
        if (cluster in used) == which:
            clusters[cluster] = clusters.get(cluster, db.Box()) + box
    grown = {}
    for cluster, box in clusters.items():
        magnify = db.ICplxTrans(CLUSTER_SCALE, 0, False, box.center() - box.center() * CLUSTER_SCALE)
        margin = CLUSTER_MARGIN * canvas.pixel
        grown[cluster] = (magnify, (magnify * box).enlarged(margin, margin))
        canvas.fill(grown[cluster][1], PAGE)
    for name, cluster, box, is_used in sorted(spares, key=lambda spare: spare[3]):
        if cluster not in grown:
            continue
        box = grown[cluster][0] * box
        if box.width() > 2 * canvas.pixel:
            box = db.Box(box.left, box.bottom, box.right - canvas.pixel, box.top)
        if box.height() > 2 * canvas.pixel:
            box = db.Box(box.left, box.bottom + canvas.pixel, box.right, box.top)
        canvas.fill(box, SPARE_USED if is_used else SPARE)
    for cluster, (_, box) in sorted(grown.items()):
        canvas.outline(box, SPARE_EDGE)
        if cluster in used:
            height, width = canvas.text_mask(cluster, CLUSTER_FONT).shape
            centre = db.Point(box.center().x, box.top + (height // 2 + 2) * canvas.pixel)
            backing = db.Box(-width // 2 - 1, -height // 2 - 1, width // 2 + 2, height // 2 + 1)
            canvas.fill(db.ICplxTrans(canvas.pixel, 0, False, centre - db.Point()) * backing, PAGE, alpha=0.8)
            canvas.text(cluster, centre.x, centre.y, CLUSTER_FONT, SPARE_EDGE, "centre")


def draw_taps(canvas, taps):
    for box in taps:
        canvas.diamond(box.center(), TAP_RADIUS, INK)
        canvas.diamond(box.center(), TAP_RADIUS - 2, TAP)


def draw_rerouted(canvas, wires):
    canvas.paint(0.6 * canvas.lines(wires, HALO_WIDTH), PAGE)
    canvas.paint(canvas.lines(wires, REROUTED_WIDTH), REROUTED)


def legend_entries(spares, used, trunk_nets, taps, rerouted, unwired):
    entries = [("die", "die"), ("core", "core"), ("standard-cell rows", "rows"), ("placement blockage", "blockage"),
               ("macro, triangle at its origin corner", "macro"), ("I/O pin", "pin")]
    entries += [(f"{name} signal", name) for name in SIGNAL]
    entries.append((f"power, {POWER_LAYERS[0]} to {POWER_LAYERS[-1]}", "power"))
    entries.append((f"{LOCAL_LAYERS[0]} to {LOCAL_LAYERS[-1]} averaged over {LOCAL_SPAN:g} um", "note"))
    if trunk_nets:
        entries.append((f"clk_core trunk, {len(trunk_nets)} nets", "trunk"))
        entries.append((f"trunk tap buffer, {len(taps)}", "tap"))
    if spares:
        count = len({spare[1] for spare in spares})
        entries.append((f"spare cluster, {count}, drawn {CLUSTER_SCALE:g} times its size", "cluster"))
        entries.append((f"unused spare cell, {sum(not spare[3] for spare in spares)}", "spare"))
    if used:
        count = sum(len(names) for names in used.values())
        entries.append((f"used spare cell, {count} in {len(used)} numbered clusters", "used"))
    if rerouted and unwired:
        entries.append((f"rerouted net, {len(rerouted) - unwired} drawn, {unwired} without wire", "rerouted"))
    elif rerouted:
        entries.append((f"rerouted net, {len(rerouted)}", "rerouted"))
    return entries


def draw_legend(canvas, x, y, titles, entries):
    pixel = canvas.pixel
    line = LEGEND_LINE * pixel
    swatch = LEGEND_SWATCH * pixel
    for text, size in titles:
        canvas.text(text, x, y, size, INK)
        y -= line
    y -= line // 2

    for label, kind in entries:
        box = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
        if kind == "die":
            canvas.outline(box, INK, thickness=2)
        elif kind == "core":
            canvas.outline(box, INK, dash=4)
        elif kind == "rows":
            canvas.fill(box, ROWS)
        elif kind == "blockage":
            canvas.fill(box, ROWS)
            canvas.hatch(box, BLOCKAGE, alpha=0.8)
        elif kind == "macro":
            canvas.fill(box, MACRO)
            canvas.outline(box, MACRO_EDGE, thickness=2)
            canvas.corner(box, box.p1, MACRO_EDGE, legs=6)
        elif kind == "pin":
            edge = box.right - 2 * pixel
            canvas.fill(db.Box(edge, box.bottom, box.right, box.top), INK)
            canvas.fill(db.Box(edge - PIN_TICK * pixel, y - pixel, edge, y + pixel), PIN)
        elif kind == "power":
            canvas.fill(box, POWER, alpha=0.3)
        elif kind == "note":
            canvas.text(label, x, y, LEGEND_FONT, INK)
            y -= line
            continue
        elif kind == "trunk":
            canvas.fill(db.Box(box.left, y - pixel, box.right, y + pixel), TRUNK)
        elif kind == "tap":
            canvas.diamond(box.center(), TAP_RADIUS, INK)
            canvas.diamond(box.center(), TAP_RADIUS - 2, TAP)
        elif kind == "cluster":
            canvas.fill(box, PAGE)
            canvas.fill(box.enlarged(-3 * pixel, -5 * pixel), SPARE)
            canvas.outline(box, SPARE_EDGE)
        elif kind in ("spare", "used"):
            canvas.fill(box.enlarged(-3 * pixel, -5 * pixel), SPARE_USED if kind == "used" else SPARE)
        elif kind == "rerouted":
            canvas.fill(db.Box(box.left, y - 2 * pixel, box.right, y + 2 * pixel), PAGE)
            canvas.fill(db.Box(box.left, y - pixel, box.right, y + pixel), REROUTED)
        else:
            canvas.fill(box, SIGNAL[kind], alpha=0.5)
        canvas.text(label, box.right + LEGEND_GAP * pixel, y, LEGEND_FONT, INK)
        y -= line

    # Scale bar
    y -= line
    length = 20000
    canvas.fill(db.Box(x, y - pixel, x + length, y + pixel), INK)
    canvas.fill(db.Box(x, y - 4 * pixel, x + pixel, y + 4 * pixel), INK)
    canvas.fill(db.Box(x + length - pixel, y - 4 * pixel, x + length, y + 4 * pixel), INK)
    canvas.text(f"{length // 1000} um", x + length + LEGEND_GAP * pixel, y, 2, INK)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan and routing of a routed block as a PNG.")
    parser.add_argument("--gds", required=True, help="streamed layout, final.gds")
    parser.add_argument("--def", dest="def_file", metavar="DEF", required=True, help="DEF the GDS was streamed from")
    parser.add_argument("--tech-tcl", required=True, help="tech.tcl of the flow, for the LEFs and the layer map")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--height", type=int, default=1200, help="picture height in pixels")
    parser.add_argument("--trunk", action="store_true", help="draw the clk_core trunk's wires and tap buffers")
    parser.add_argument("--spares", metavar="CSV", help="spare list, spares.csv, whose clusters are drawn")
    parser.add_argument("--used-spares", metavar="CSV", help="used-spare list of an ECO, eco_spares.csv")
    parser.add_argument("--rerouted", metavar="LIST", help="nets rerouted by an ECO, one a line")
    args = parser.parse_args()
    if args.used_spares and not args.spares:
        parser.error("--used-spares needs --spares")

    for path in (args.gds, args.def_file, args.tech_tcl, args.spares, args.used_spares, args.rerouted):
        if path and not Path(path).is_file():
            fail(f"{path} not found")
    layer_map, lefs = tech_settings(args.tech_tcl)
    layers = read_layer_map(layer_map)
    sites, blocks, cells, directions = read_lefs(lefs)
    with_nets = bool(args.trunk or args.spares or args.rerouted)
    design, units, die, rows, macros, blockages, power_nets, components, connections = read_def(
        args.def_file, sites, blocks, with_nets)

    # Lists checked against the DEF
    spares, used = read_spares(args.spares, args.used_spares, components, connections, cells, units) \
        if args.spares else ([], {})
    trunk_nets, taps = read_trunk(components, connections, cells, units) if args.trunk else (set(), [])
    rerouted = read_net_list(args.rerouted, connections) if args.rerouted else set()
    highlight = {group: names for group, names in (("trunk", trunk_nets), ("rerouted", rerouted)) if names}

    # Everything is drawn in nm.
    to_nm = db.ICplxTrans(1000.0 / units)
    die = to_nm * die
    rows.transform(to_nm)
    core = rows.bbox()
    macros = [(name, master, to_nm * box, to_nm * origin) for name, master, box, origin in macros]
    blockages = [to_nm * box for box in blockages]
    spares = [(name, cluster, to_nm * box, is_used) for name, cluster, box, is_used in spares]
    taps = [to_nm * db.Box(x, y, x + width, y + height) for x, y, width, height in taps]
    signal, power, pins, wires, wired = read_gds(args.gds, layers, power_nets, macros, die, highlight)

    # An ECO can take every load off a net, such as a tie net whose spares
    # were all used, and such a net keeps no wire.
    for group, names in highlight.items():
        bare = sorted(name for name in names - wired[group] if len(connections[name]) > 1)
        if bare:
            fail(f"{args.gds} has no wires for {len(bare)} of the {len(names)} {group} nets, "
                 f"such as {', '.join(bare[:5])}")
    unwired = len(rerouted - wired.get("rerouted", set()))

    # Page: the die with a margin, and a legend column to its right as wide as its text
    labels = Labels()
    margin = round(die.height() * 0.025)
    pixel = math.ceil((die.height() + 2 * margin) / args.height)
    titles = [(design, 4), (f"die {die.width() / 1000:g} x {die.height() / 1000:g} um", 2),
              (f"core {core.width() / 1000:g} x {core.height() / 1000:g} um", 2)]
    entries = legend_entries(spares, used, trunk_nets, taps, rerouted, unwired)
    widths = [labels.mask(text, size).shape[1] for text, size in titles]
    widths += [LEGEND_SWATCH + LEGEND_GAP + labels.mask(label, LEGEND_FONT).shape[1] for label, kind in entries]
    text_width = max(widths)
    legend_width = (text_width + 2 * LEGEND_GAP) * pixel
    page = db.Box(die.left - margin, die.bottom - margin, die.right + margin + legend_width, die.top + margin)
    canvas = Canvas(page, pixel, labels)

    canvas.fill(die, DIE)
    canvas.paint(canvas.coverage(rows), ROWS)
    for box in blockages:
        canvas.hatch(box, BLOCKAGE, alpha=0.8)
    draw_routing(canvas, signal, power, directions)
    canvas.outline(die, INK, thickness=2)
    canvas.outline(core, INK, dash=4)
    draw_pins(canvas, pins, die)
    draw_macros(canvas, macros)
    # Rerouted nets go over every wire, macro and unused cluster. Clusters
    # with used spares and the tap buffers are drawn last, because the new
    # nets end on the former and would hide them.
    if trunk_nets:
        canvas.paint(canvas.lines(wires["trunk"], TRUNK_WIDTH), TRUNK)
    if spares:
        draw_spares(canvas, spares, used, False)
    if rerouted:
        draw_rerouted(canvas, wires["rerouted"])
    if spares:
        draw_spares(canvas, spares, used, True)
    if trunk_nets:
        draw_taps(canvas, taps)
    draw_legend(canvas, die.right + margin + LEGEND_GAP * pixel, die.top - 10 * pixel, titles, entries)

    size = canvas.save(args.out, f"{Path(args.gds).name} and {Path(args.def_file).name}")
    print(f"gds_png: {args.out} {canvas.width} x {canvas.height} px, {size // 1024} kB, "
          f"{len(macros)} macros, {canvas.pixel / 1000:g} um per pixel")


if __name__ == "__main__":
    main()
