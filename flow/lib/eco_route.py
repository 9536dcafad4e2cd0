# Routing of an ECO's nets alone on a routed database (openroad -python)
#
# Every other signal net is held: its wire is detached and its shapes stand
# in as special wiring, which the routers take as fixed. On a routed
# database the detailed router otherwise reworks wires that it was not asked
# to touch (three clock trunk nets in an earlier ECO), and sweeps the whole
# die at every iteration. Where markers remain, the nets at them lose their
# wires and the route is run again with them added. The held wires are put
# back unchanged, and the step fails on any marker left.

import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["PNR_DIR"]
report_dir = os.path.join(out_dir, "reports", "eco_route")
os.makedirs(report_dir, exist_ok=True)
threads = int(os.environ.get("ECO_ROUTE_THREADS", "4"))
attempts = int(os.environ.get("ECO_ROUTE_ATTEMPTS", "3"))
iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "20"))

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
                found.append({"type": line.split(":", 1)[1].strip(), "nets": set(), "where": ""})
            elif line.strip().startswith("srcs:") and found:
                for source in line.split(":", 1)[1].split():
                    if block.findNet(source) is not None:
                        found[-1]["nets"].add(source)
            elif line.strip().startswith("bbox") and found:
                found[-1]["where"] = line.strip()
    return found


# Access points
# The start's cells carry the pin-access indices of release 1.0's route and
# the new cells none, and the router's write-back crashed on that mix
# (signal 11 in dbITerm::setAccessPoint). Every index is cleared, so the
# router computes and writes them all afresh.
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
with open(os.path.join(out_dir, "reports", "eco_patch", "new_cells.txt")) as listing:
    new_cells = [block.findInst(name) for name in listing.read().split() if name]
if None in new_cells:
    fail("a new cell of the patch step is not in the database")
grid = 2000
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

rerouted = set(reroute)
left = []
for attempt in range(1, attempts + 1):
    for name in reroute:
        net = block.findNet(name)
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        net.clearGuides()
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in reroute or net.getWire() is None:
            continue
        net.clearGuides()
        held.append((net, hold(net)))
    print(f"eco route: attempt {attempt}, {len(reroute)} nets to route, {len(held)} wires held", flush=True)

    design.evalTclString(f"global_route -congestion_report_file {report_dir}/congestion_{attempt}.rpt")
    report = os.path.join(report_dir, f"violations_{attempt}.rpt")
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1")

    for net, wire in held:
        release(net, wire)

    left = markers(report)
    with open(os.path.join(report_dir, f"markers_{attempt}.txt"), "w") as listing:
        for marker in left:
            listing.write(f"{marker['type']}: {' '.join(sorted(marker['nets']))} {marker['where']}\n")
    print(f"eco route: attempt {attempt} left {len(left)} markers", flush=True)
    if not left:
        break

    # The nets at each marker, held ones too, lose their wires for the next
    # attempt.
    added = set()
    for marker in left:
        added |= marker["nets"]
    added -= reroute
    if not added:
        print("eco route: the markers name no net that could be routed again", flush=True)
        break
    print(f"eco route: {len(added)} nets at the markers join the route: {' '.join(sorted(added))}", flush=True)
    reroute |= added
    rerouted |= added

# Every net to route has a wire
unrouted = [name for name in sorted(rerouted) if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
with open(os.path.join(out_dir, "eco_rerouted.txt"), "w") as listing:
    listing.write("\n".join(sorted(rerouted)) + "\n")
summary = (f"eco route: {len(rerouted)} nets rerouted, {len(unrouted)} left without wire, "
           f"{len(left)} markers left after {attempt} attempts")
print(summary, flush=True)
with open(os.path.join(report_dir, "summary.txt"), "w") as listing:
    listing.write(summary + "\n")
if left or unrouted:
    design.evalTclString(f"write_db {out_dir}/eco_routed.failed.odb")
    fail(f"the ECO's route left {len(left)} markers and {len(unrouted)} nets without wire")
design.evalTclString(f"write_db {out_dir}/route.odb")
