# Route of an ECO on a routed database (openroad -python): the plain round
#
# The nets to route are listed in ECO_REROUTE_LIST and the cells that the
# ECO placed in ECO_NEW_CELLS; the result is written to ECO_ROUTE_OUTPUT.
# The defaults are release 1.3's spare-cell ECO (flow/eco.mk). With nothing
# to route, the input is handed on unchanged.
#
# Every wire stays a regular wire, which the detailed router checks with the
# technology's rules: the new and changed nets lose their wires, global
# route draws their guides, and one detailed route runs over the whole die.
# Clock nets are not held as special wiring: the router does not hold its
# wires to the corner-spacing and end-of-line rules against special wiring,
# and with the clock nets held, release 1.1's rehearsal left 100 markers, 97
# of them between a held clock wire and a routed one. They keep their wires
# because nothing is routed on them, and the step fails if any clock wire
# differs from the start but the leaf nets that the patch gives a sink. The clock trunk's non-default rule (double spacing) is
# lifted for the detailed route alone: the start's trunk wires stand at the
# technology's spacing to the supply straps in four places, which sign-off
# accepts (it holds such nets to the technology's spacing), while the router
# held them to the rule and rewired the three trunk nets (release 1.1's
# rehearsal). Every signal net whose
# wire changed is listed as rerouted. The step fails on a net left without
# wire.
#
# The router's own count is reported, never taken as the verdict: sign-off's
# routing and drc checks judge the route.

import os
import re
import shutil
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["PNR_DIR"]
report_dir = os.path.join(out_dir, "reports", "eco_route")
os.makedirs(report_dir, exist_ok=True)
threads = int(os.environ["ECO_ROUTE_THREADS"])
# A second session after a router stop on DRT-1231 (a pin without access
# point), with the nets that it named added to the route
retry = os.environ.get("ECO_ROUTE_RETRY", "0") == "1"
access_list = os.path.join(report_dir, "access_nets.txt")
reroute_list = os.environ.get("ECO_REROUTE_LIST", os.path.join(out_dir, "eco_reroute.txt"))
new_cells_list = os.environ.get("ECO_NEW_CELLS", os.path.join(out_dir, "reports", "eco_spares", "used.txt"))
output = os.environ.get("ECO_ROUTE_OUTPUT", os.path.join(out_dir, "route.odb"))

with open(reroute_list) as listing:
    reroute = {name for name in listing.read().split() if name}
if not reroute and not retry:
    shutil.copyfile(os.environ["ECO_INPUT"], output)
    summary = f"eco route: nothing to route; {output} is {os.environ['ECO_INPUT']}"
    print(summary, flush=True)
    with open(os.path.join(report_dir, "summary.txt"), "w") as listing:
        listing.write(summary + "\n")
    sys.exit(0)

tech = Tech()
design = Design(tech)


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


def tcl(command):
    """Runs a Tcl command and fails on a Tcl error, which evalTclString
    itself does not report."""
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message \"TCL-ERROR: $message\"}} else {{set message}}")
    if result.startswith("TCL-ERROR: "):
        fail(f"{command.split()[0]}: {result[len('TCL-ERROR: '):]}")
    return result


design.readDb(os.environ["ECO_INPUT"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
tcl(f"set_thread_count {threads}")
tcl(f"source {os.environ['TECH_TCL']}")
tcl(f"source {os.environ['ECO_ROUTE_SETTINGS']}")
iterations = int(tcl("set eco_route_iterations"))
gcell_scale = int(tcl("set eco_gcell_scale"))
tcl("set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer")

if retry:
    with open(access_list) as listing:
        reroute |= {name for name in listing.read().split() if name}
for name in reroute:
    if block.findNet(name) is None:
        fail(f"net {name} to route is not in the database")


def is_clock(net):
    return net.getSigType() == "CLOCK"


def shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def signature(net):
    """Every shape of the net's wire, layer or via and box, in order."""
    wire = net.getWire()
    if wire is None:
        return None
    found = []
    for shape in shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            name = via.getName()
        else:
            name = shape.getTechLayer().getName()
        found.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return hash(tuple(found))


def encoding(net):
    """The net's wire as stored: every opcode and its operand."""
    wire = net.getWire()
    if wire is None:
        return None
    return hash(tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.count())))


# Wires over new cells
# A used spare sits under wires routed when its pins were tied, and an
# inserted buffer may land under wires routed over a free site, so signal
# nets with M1 or M2 metal over a new cell join the route, so that its pins
# can be reached. Clock wires are not rerouted, so the step fails if clock
# metal on M1 or M2 lies over a new cell.
grid = 2000
with open(new_cells_list) as listing:
    new_cells = [block.findInst(name) for name in listing.read().split() if name]
if None in new_cells:
    fail(f"a cell listed in {new_cells_list} is not in the database")
cells_by_tile = {}
for inst in new_cells:
    box = inst.getBBox()
    for tile_x in range(box.xMin() // grid, box.xMax() // grid + 1):
        for tile_y in range(box.yMin() // grid, box.yMax() // grid + 1):
            cells_by_tile.setdefault((tile_x, tile_y), []).append(box)
pin_layers = {"M1", "M2"}


def over_new_cell(wire):
    for shape in shapes(wire):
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
                        return True
    return False


over_cells = set()
clock_over_cells = set()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in reroute or wire is None:
        continue
    if over_new_cell(wire):
        (clock_over_cells if is_clock(net) else over_cells).add(net.getName())
print(f"eco route: {len(over_cells)} signal nets with M1 or M2 metal over the {len(new_cells)} new cells join the "
      f"route", flush=True)
with open(os.path.join(report_dir, "over_new_cells.txt"), "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(over_cells)))
if clock_over_cells:
    fail(f"{len(clock_over_cells)} clock nets have M1 or M2 metal over a new cell: {' '.join(sorted(clock_over_cells))}")
reroute |= over_cells

# Wires before
clock_before = {}
signal_before = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in reroute:
        continue
    if is_clock(net):
        clock_before[net.getName()] = encoding(net)
    else:
        signal_before[net.getName()] = signature(net)

# Access points
# The start's cells carry the pin-access points of the start's route. In
# release 1.1's ECO the router's write-back crashed on a mix of cells with
# and without them (signal 11 in dbITerm::setAccessPoint), so all of them
# are cleared, and the router computes and writes them afresh.
last_index = max(inst.getPinAccessIdx() for inst in block.getInsts())
for inst in block.getInsts():
    inst.setPinAccessIdx(-1)
for library in design.getDb().getLibs():
    for master in library.getMasters():
        for index in range(last_index + 1):
            master.clearPinAccess(index)

# Global route
# The start holds no guides. Global route draws every net's, and only the
# nets to route keep theirs, so the detailed router routes those and keeps
# every other wire unless a marker makes it rework one.
for name in reroute:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
for net in block.getNets():
    net.clearGuides()
print(f"eco route: {len(reroute)} nets to route; {len(clock_before)} clock and {len(signal_before)} signal nets "
      f"keep their wires unless the router reworks them", flush=True)
tcl(f"global_route -congestion_report_file {report_dir}/congestion.rpt")
for net in block.getNets():
    if net.getName() not in reroute:
        net.clearGuides()

# Non-default rules, lifted for the detailed route and put back after it.
# The router writes such a net's wire back without the rule's marks even
# where it moved nothing, so a copy of each wire is kept and put back when
# the shapes are unchanged.
rules = {}
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is not None and net.getWire() is not None:
        copy = odb.dbWire_create(block)
        copy.append(net.getWire())
        rules[net.getName()] = (rule, copy, signature(net))
        net.setNonDefaultRule(None)
print(f"eco route: non-default rules lifted on {len(rules)} nets: {' '.join(sorted(rules))}", flush=True)

# GCell grid of the detailed route
# The router's first iteration builds a worker of 7 by 7 gcells on every part
# of the die and held over 18 GB on global route's grid; coarser gcells make
# fewer, larger workers. The database gets global route's grid back.
gcell_grid = block.getGCellGrid()
patterns_x = [gcell_grid.getGridPatternX(index) for index in range(gcell_grid.getNumGridPatternsX())]
patterns_y = [gcell_grid.getGridPatternY(index) for index in range(gcell_grid.getNumGridPatternsY())]
gcell_grid.resetGrid()
for origin, count, step in patterns_x:
    gcell_grid.addGridPatternX(origin, (count + gcell_scale - 1) // gcell_scale, step * gcell_scale)
for origin, count, step in patterns_y:
    gcell_grid.addGridPatternY(origin, (count + gcell_scale - 1) // gcell_scale, step * gcell_scale)

report = os.path.join(report_dir, "violations.rpt")
if os.path.exists(report):
    os.remove(report)
result = design.evalTclString(
    f"if {{[catch {{detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1}} message]}} "
    f"{{set message \"TCL-ERROR: $message\"}} else {{set message OK}}")
if result.startswith("TCL-ERROR: "):
    message = result[len("TCL-ERROR: "):]
    # A stop on DRT-1231 names pins; their nets lose their wires and the
    # step runs once more in a session of its own.
    # The message holds the code alone; the pins are in the step's log.
    names = set()
    if "DRT-1231" in message and not retry:
        sys.stdout.flush()
        with open(os.environ["ECO_ROUTE_LOG"]) as log:
            for line in log:
                match = re.search(r"DRT-1231\] Pin (\S+) does not have access point", line)
                if not match:
                    continue
                inst_name, pin_name = match.group(1).rsplit("/", 1)
                inst = block.findInst(inst_name)
                iterm = inst.findITerm(pin_name) if inst is not None else None
                if iterm is None or iterm.getNet() is None:
                    fail(f"DRT-1231 names pin {match.group(1)}, which has no net in the database")
                names.add(iterm.getNet().getName())
    if names:
        with open(access_list, "w") as listing:
            listing.write("".join(f"{name}\n" for name in sorted(names)))
        print(f"eco route: router stop on DRT-1231; {len(names)} nets join the route in a new session: "
              f"{' '.join(sorted(names))}", flush=True)
        os.environ["ECO_ROUTE_RETRY"] = "1"
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", str(threads),
                               os.environ["ECO_ROUTE_SCRIPT"]])
    fail(f"detailed route: {message}")

gcell_grid.resetGrid()
for pattern in patterns_x:
    gcell_grid.addGridPatternX(*pattern)
for pattern in patterns_y:
    gcell_grid.addGridPatternY(*pattern)
moved = []
for name, (rule, copy, shapes_before) in rules.items():
    net = block.findNet(name)
    net.setNonDefaultRule(rule)
    if signature(net) != shapes_before:
        moved.append(name)
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    copy.attach(net)
if moved:
    tcl(f"write_db {out_dir}/eco_routed.failed.odb")
    fail(f"the router moved the wires of {' '.join(moved)}, which carry a non-default rule")

router_markers = 0
if os.path.exists(report):
    with open(report) as lines:
        router_markers = sum(1 for line in lines if line.startswith("violation type:"))

# Clock wires unchanged as stored, signal wires changed in shape
clock_changed = sorted(name for name, before in clock_before.items() if encoding(block.findNet(name)) != before)
changed = {name for name, before in signal_before.items() if signature(block.findNet(name)) != before}
rerouted = reroute | changed
unrouted = [name for name in sorted(rerouted) if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
with open(os.path.join(out_dir, "eco_rerouted.txt"), "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(rerouted)))
with open(os.path.join(report_dir, "changed_beside.txt"), "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(changed)))
summary = (f"eco route: {len(rerouted)} nets rerouted ({len(reroute)} listed, {len(changed)} changed beside them), "
           f"{len(unrouted)} left without wire, {len(clock_changed)} clock wires changed, "
           f"{router_markers} markers by the router's count{' (second session after DRT-1231)' if retry else ''}")
print(summary, flush=True)
with open(os.path.join(report_dir, "summary.txt"), "w") as listing:
    listing.write(summary + "\n")
if unrouted or clock_changed:
    tcl(f"write_db {out_dir}/eco_routed.failed.odb")
    fail(f"the ECO's route left {len(unrouted)} nets without wire and changed {len(clock_changed)} clock wires: "
         f"{' '.join((unrouted + clock_changed)[:10])}")
tcl(f"write_db {output}")
