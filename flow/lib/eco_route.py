# Routing of an ECO's nets alone on a routed database (openroad -python)
#
# Nets away from the route are held: each wire is detached and its shapes
# stand in as special wiring, which the routers take as fixed, so they are
# never reworked (an earlier ECO's router rewired three clock trunk nets that
# were not on its list) and the router does not sweep the whole die. The
# router does not hold a route to the corner-spacing and end-of-line rules
# against special wiring, so nets with metal within a margin of the route's
# guides stay regular wires, which it checks properly and may rework; each
# one whose wire changes is listed as rerouted. The held wires are put back
# unchanged. The step fails on a net left without wire.

import json
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["PNR_DIR"]
report_dir = os.path.join(out_dir, "reports", "eco_route")
os.makedirs(report_dir, exist_ok=True)
threads = int(os.environ.get("ECO_ROUTE_THREADS", "4"))
attempts = int(os.environ.get("ECO_ROUTE_ATTEMPTS", "1"))
iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "8"))
# Later attempts keep regular wires of the start beside the markers, whose own
# markers the router may be unable to clear, so they stop sooner.
later_iterations = int(os.environ.get("ECO_ROUTE_LATER_ITERATIONS", "8"))

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_INPUT"])
block = design.getBlock()
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"source {os.environ['TECH_TCL']}")
design.evalTclString("set_routing_layers -signal $min_route_layer-$max_route_layer"
                     " -clock $min_clock_route_layer-$max_route_layer")


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


with open(os.path.join(out_dir, "eco_reroute.txt")) as listing:
    reroute = {name for name in listing.read().split() if name}
for name in reroute:
    if block.findNet(name) is None:
        fail(f"net {name} to route is not in the database")


def hold(net):
    """Detaches the net's wire and puts its shapes in as special wiring."""
    wire = net.getWire()
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    wire.detach()
    net.setSpecial()
    return wire


def release(net, wire):
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)


def markers(report):
    """Violations in a detailed-route report, each with the nets it names."""
    found = []
    if not os.path.exists(report):
        return found
    with open(report) as lines:
        for line in lines:
            if line.startswith("violation type:"):
                found.append({"type": line.split(":", 1)[1].strip(), "nets": set(), "where": "", "box": (0, 0, 0, 0)})
            elif line.strip().startswith("srcs:") and found:
                for source in line.split(":", 1)[1].split():
                    name = source[4:] if source.startswith("net:") else source
                    if block.findNet(name) is not None:
                        found[-1]["nets"].add(name)
            elif line.strip().startswith("bbox") and found:
                found[-1]["where"] = line.strip()
                numbers = [float(value) for value in re.findall(r"-?[0-9]+\.?[0-9]*", line.split("on Layer")[0])]
                units = block.getDbUnitsPerMicron()
                found[-1]["box"] = tuple(int(round(value * units)) for value in numbers[:4])
    return found


# Access points
# The start's cells carry the pin-access points of release 1.0's route and
# the new cells none. The router's write-back crashed on that mix (signal 11
# in dbITerm::setAccessPoint), and the global router places pins by the
# stored points, so guides drawn from one attempt's points missed the pins
# that the next attempt's router found (DRT-0218). Every attempt starts with
# all of them cleared, and the router computes and writes them afresh.
def clear_access():
    last_index = max(inst.getPinAccessIdx() for inst in block.getInsts())
    for inst in block.getInsts():
        inst.setPinAccessIdx(-1)
    for library in design.getDb().getLibs():
        for master in library.getMasters():
            for index in range(last_index + 1):
                master.clearPinAccess(index)


# Wires over new cells
# A new cell sits where a filler was, under wires routed when nothing there
# needed pin access. Nets with M1 or M2 metal over a new cell join the route,
# so that its pins can be reached.
state_path = os.environ.get("ECO_ROUTE_STATE")
grid = 2000
if state_path is None:
    with open(os.path.join(out_dir, "reports", "eco_patch", "new_cells.txt")) as listing:
        new_cells = [block.findInst(name) for name in listing.read().split() if name]
    if None in new_cells:
        fail("a new cell of the patch step is not in the database")
    cells_by_tile = {}
    for inst in new_cells:
        box = inst.getBBox()
        for tile_x in range(box.xMin() // grid, box.xMax() // grid + 1):
            for tile_y in range(box.yMin() // grid, box.yMax() // grid + 1):
                cells_by_tile.setdefault((tile_x, tile_y), []).append(box)
    pin_layers = {"M1", "M2"}
    over_cells = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or net.getName() in reroute or wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {shape.getTechLayer().getName()}
                if not layers & pin_layers:
                    continue
                for tile_x in range(shape.xMin() // grid, shape.xMax() // grid + 1):
                    for tile_y in range(shape.yMin() // grid, shape.yMax() // grid + 1):
                        for box in cells_by_tile.get((tile_x, tile_y), ()):
                            if shape.xMax() > box.xMin() and shape.xMin() < box.xMax() \
                                    and shape.yMax() > box.yMin() and shape.yMin() < box.yMax():
                                found = True
                if found:
                    break
        if found:
            over_cells.add(net.getName())
    print(f"eco route: {len(over_cells)} nets with M1 or M2 metal over the {len(new_cells)} new cells join the route",
          flush=True)
    with open(os.path.join(report_dir, "over_new_cells.txt"), "w") as listing:
        listing.write("\n".join(sorted(over_cells)) + "\n")
    reroute |= over_cells

# Nets near the route
# With every other net held, the first rehearsal routed clean by the
# router's count and sign-off then found 119 corner-spacing and end-of-line
# markers, each between a routed net and a held one. Further attempts that
# routed only the nets at such markers, all else held, left 129 markers of
# 185 nets, and held wires drawn 20 nm longer left 167.
margin = int(float(os.environ.get("ECO_ROUTE_MARGIN", "1.0")) * block.getDbUnitsPerMicron())


def area_tiles(areas):
    tiles = {}
    for area in areas:
        for tile_x in range(area[0] // grid, area[2] // grid + 1):
            for tile_y in range(area[1] // grid, area[3] // grid + 1):
                tiles.setdefault((tile_x, tile_y), []).append(area)
    return tiles


def guide_areas(names):
    areas = []
    for name in names:
        for guide in block.findNet(name).getGuides():
            box = guide.getBox()
            areas.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return areas


def touches(net, tiles):
    for special in net.getSWires():
        for box in special.getWires():
            for tile_x in range(box.xMin() // grid, box.xMax() // grid + 1):
                for tile_y in range(box.yMin() // grid, box.yMax() // grid + 1):
                    for area in tiles.get((tile_x, tile_y), ()):
                        if box.xMax() >= area[0] and box.xMin() <= area[2] \
                                and box.yMax() >= area[1] and box.yMin() <= area[3]:
                            return True
    return False


def signature(net):
    wire = net.getWire()
    return None if wire is None else (wire.length(), wire.count())


def check(areas, attempt):
    """Runs the router's own checker over the routed area, on a copy of the
    database read by a session of its own: in the routing session the
    checker still saw the held wires as special wiring and missed most of
    the markers that sign-off found."""
    x0 = min(area[0] for area in areas)
    y0 = min(area[1] for area in areas)
    x1 = max(area[2] for area in areas)
    y1 = max(area[3] for area in areas)
    copy = os.path.join(report_dir, "check.odb")
    report = os.path.join(report_dir, f"check_{attempt}.rpt")
    script = os.path.join(report_dir, "check.tcl")
    design.evalTclString(f"write_db {copy}")
    with open(script, "w") as commands:
        commands.write(f"read_db {copy}\n")
        commands.write(f"drt::check_drc -output_file {report} -box {{{x0} {y0} {x1} {y1}}}\n")
    if os.path.exists(report):
        os.remove(report)
    status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    os.remove(copy)
    if status != 0 or not os.path.exists(report):
        fail(f"the check of attempt {attempt} did not run (exit {status})")
    return markers(report)


# Attempts
# The global router keeps state between calls in one session, and a second
# attempt in the same session lost its pins (DRT-0218, guides not connected).
# So each attempt runs in a session of its own: one that leaves markers writes
# its database and state and starts the next session in its place.
if state_path is None:
    rerouted = set(reroute)
    to_route = set(reroute)
    near_markers = []
    first = 1
else:
    with open(state_path) as saved:
        state = json.load(saved)
    rerouted = set(state["rerouted"])
    to_route = set(state["to_route"])
    near_markers = [tuple(area) for area in state["near_markers"]]
    first = state["attempt"]
left = []
standing = []
for attempt in range(first, first + 1):
    for name in to_route:
        net = block.findNet(name)
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        net.clearGuides()
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in to_route or net.getWire() is None:
            continue
        net.clearGuides()
        held.append((net, hold(net)))
    clear_access()
    design.evalTclString(f"global_route -congestion_report_file {report_dir}/congestion_{attempt}.rpt")
    routed_area = guide_areas(to_route)

    # Nets near this attempt's guides and the last attempt's markers go back
    # to regular wires, except those with a non-default rule (the clock
    # trunk), which stay held.
    tiles = area_tiles([(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in routed_area]
                       + near_markers)
    kept = []
    soft = {}
    for net, wire in held:
        if margin > 0 and tiles and net.getNonDefaultRule() is None and touches(net, tiles):
            release(net, wire)
            soft[net.getName()] = signature(net)
        else:
            kept.append((net, wire))
    held = kept
    print(f"eco route: attempt {attempt}, {len(to_route)} nets to route, {len(soft)} nets beside them, "
          f"{len(held)} wires held", flush=True)

    report = os.path.join(report_dir, f"violations_{attempt}.rpt")
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"detailed_route -output_drc {report} -droute_end_iter {iterations if attempt == 1 else later_iterations} -verbose 1")

    for net, wire in held:
        release(net, wire)

    # A router error leaves nets without wire and the session running
    missing = [name for name in sorted(to_route) if block.findNet(name).getWire() is None
               and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if missing:
        design.evalTclString(f"write_db {out_dir}/eco_routed.failed.odb")
        fail(f"attempt {attempt} left {len(missing)} nets without wire: {' '.join(missing[:10])}")
    changed = {name for name, before in soft.items() if signature(block.findNet(name)) != before}
    rerouted |= changed
    print(f"eco route: attempt {attempt} changed the wires of {len(changed)} nets beside the route", flush=True)

    # Markers
    # The router's count, and its checker over the whole routed area with
    # every wire regular again. A marker that names no net routed or changed
    # here is the start's and is only reported.
    found = markers(report) + check(routed_area, attempt)
    touched = rerouted | changed
    left = [marker for marker in found if marker["nets"] & touched]
    standing = [marker for marker in found if not marker["nets"] & touched]
    with open(os.path.join(report_dir, f"markers_{attempt}.txt"), "w") as listing:
        for marker in found:
            mark = "ours" if marker in left else "start"
            listing.write(f"{mark} {marker['type']}: {' '.join(sorted(marker['nets']))} {marker['where']}\n")
    print(f"eco route: attempt {attempt} left {len(left)} markers on nets it routed or changed, "
          f"{len(standing)} on the start's wires alone", flush=True)
    if not left:
        break

    # The nets at each marker, held ones too, lose their wires for the next
    # attempt, and every other wire, this attempt's included, is held.
    to_route = set()
    near_markers = []
    for marker in left:
        to_route |= marker["nets"]
        x0, y0, x1, y1 = marker["box"]
        near_markers.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    if attempt < attempts:
        print(f"eco route: {len(to_route)} nets at the markers are routed again: {' '.join(sorted(to_route))}",
              flush=True)
        rerouted |= to_route
        next_input = os.path.join(report_dir, f"attempt_{attempt + 1}.odb")
        next_state = os.path.join(report_dir, f"attempt_{attempt + 1}.json")
        design.evalTclString(f"write_db {next_input}")
        with open(next_state, "w") as saved:
            json.dump({"attempt": attempt + 1, "rerouted": sorted(rerouted), "to_route": sorted(to_route),
                       "near_markers": near_markers}, saved)
        sys.stdout.flush()
        os.environ["ECO_INPUT"] = next_input
        os.environ["ECO_ROUTE_STATE"] = next_state
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", str(threads),
                               os.environ["ECO_ROUTE_SCRIPT"]])

# Every net to route has a wire
unrouted = [name for name in sorted(rerouted) if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
with open(os.path.join(out_dir, "eco_rerouted.txt"), "w") as listing:
    listing.write("\n".join(sorted(rerouted)) + "\n")
summary = (f"eco route: {len(rerouted)} nets rerouted, {len(unrouted)} left without wire, "
           f"{len(left)} markers left after {attempt} attempts, {len(standing)} markers on the start's wires alone")
print(summary, flush=True)
with open(os.path.join(report_dir, "summary.txt"), "w") as listing:
    listing.write(summary + "\n")
# The router's checker is not a gate here: on release 1.0's untouched final
# database it finds 103 markers in the south-west 60 um square alone, where
# sign-off's routing check finds none, so its markers are reported and
# sign-off's routing and drc checks judge the route.
if unrouted:
    design.evalTclString(f"write_db {out_dir}/eco_routed.failed.odb")
    fail(f"the ECO's route left {len(unrouted)} nets without wire")
design.evalTclString(f"write_db {out_dir}/route.odb")
