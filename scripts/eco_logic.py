#!/usr/bin/env python3
"""Random-pattern evaluation of a flat gate netlist of kit cells.

Flop outputs, macro outputs and input ports are free variables, so every net
gets a signature: its value under the same random patterns of register
states and inputs. Two netlists are compared endpoint by endpoint (flop D
pins, clock-gate enables, macro inputs and output ports) with their
registers matched by name. This is a quick screen for an ECO patch; the
sign-off command's equivalence check is the proof.
"""

import gzip
import glob
import os
import random
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")


def liberty_cells(lib_dir):
    """Output functions of every cell in the kit's typical Liberty files."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                start = pin.end()
                depth = 1
                index = start
                while depth and index < len(body):
                    if body[index] == "{":
                        depth += 1
                    elif body[index] == "}":
                        depth -= 1
                    index += 1
                pin_body = body[start:index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def python_expression(function):
    """A Liberty function as a Python expression over pin names."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b(\w+)'", r"~\1", text)
    return text


class Netlist:
    """A flat structural Verilog netlist: instances, assigns and ports."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.instances = {}
        self.assigns = []
        self.inputs = set()
        self.outputs = set()
        identifier = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
        for declaration in re.finditer(r"\b(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text):
            kind, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                target = self.inputs if kind == "input" else self.outputs
                if high is None:
                    target.add(clean(name))
                else:
                    first, last = sorted((int(high), int(low)))
                    for bit in range(first, last + 1):
                        target.add(f"{clean(name)}[{bit}]")
        for assign in re.finditer(r"\bassign\s+" + identifier + r"\s*=\s*" + identifier + r"\s*;", text):
            self.assigns.append((clean(assign.group(1)), clean(assign.group(2))))
        for assign in re.finditer(r"\bassign\s+" + identifier + r"\s*=\s*1'b([01])\s*;", text):
            self.assigns.append((clean(assign.group(1)), "1'b" + assign.group(2)))
        pattern = re.compile(r"^\s*(\w+)\s+" + identifier + r"\s*\((\s*\..*?)\)\s*;", re.M | re.S)
        for match in pattern.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(" + r"\\\S+\s|[^()\s]+" + r")?\s*\)", body):
                if pin.group(2) is not None:
                    pins[pin.group(1)] = clean(pin.group(2))
            self.instances[clean(name)] = (cell, pins)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_name(instance):
    """The RTL name of a register: the instance name ahead of the flop type."""
    return re.sub(r"\$.*$", "", instance)


class Evaluator:
    """Signatures of every net of a netlist over random free variables."""

    def __init__(self, netlist, cells, width, seed=1, forced=None):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.forced = forced or {}
        self.value = {"1'b0": 0, "1'b1": self.mask}
        self.unknown_cells = set()
        self.build()

    def variable(self, key):
        if key in self.forced:
            return self.forced[key] & self.mask
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def build(self):
        drivers = {}
        functions = {}
        self.state_nets = {}
        for name, (cell, pins) in self.netlist.instances.items():
            library = self.cells.get(cell)
            if cell.startswith("TIEHI"):
                for pin, net in pins.items():
                    if pin == "H":
                        self.value[net] = self.mask
                continue
            if cell.startswith("TIELO"):
                for pin, net in pins.items():
                    if pin == "L":
                        self.value[net] = 0
                continue
            if cell.startswith(SEQUENTIAL) or library is None:
                if library is None and not cell.startswith("fakeram"):
                    self.unknown_cells.add(cell)
                for pin, net in pins.items():
                    if pin == "QN":
                        self.value[net] = ~self.variable("reg:" + register_name(name)) & self.mask
                        self.state_nets[register_name(name)] = net
                    elif pin == "Q":
                        self.value[net] = self.variable("reg:" + register_name(name))
                        self.state_nets[register_name(name)] = net
                    elif pin == "GCLK":
                        self.value[net] = 0
                    elif library is None or (library.get(pin, ("", None))[0] == "output"):
                        self.value[net] = self.variable(f"out:{name}/{pin}")
                continue
            for pin, (direction, function) in library.items():
                if direction == "output" and pin in pins and function is not None:
                    drivers[pins[pin]] = (name, cell, pin)
                    functions.setdefault((cell, pin), compile(python_expression(function), cell, "eval"))
        for port in self.netlist.inputs:
            self.value[port] = self.variable("in:" + port)
        self.drivers = drivers
        self.functions = functions
        self.assign_map = dict(self.netlist.assigns)

    def net(self, net):
        """The signature of a net, evaluated on demand."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.assign_map:
                source = self.assign_map[current]
                if source in self.value:
                    self.value[current] = self.value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.drivers:
                # an undriven net reads 0
                self.value[current] = 0
                stack.pop()
                continue
            name, cell, pin = self.drivers[current]
            pins = self.netlist.instances[name][1]
            missing = [net_ for input_pin, net_ in pins.items()
                       if input_pin != pin and net_ not in self.value]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: self.value[net_] for input_pin, net_ in pins.items() if input_pin != pin}
            for input_pin, (direction, _) in self.cells[cell].items():
                if direction == "input" and input_pin not in arguments:
                    arguments[input_pin] = 0
            self.value[current] = eval(self.functions[(cell, pin)], {}, arguments) & self.mask
            stack.pop()
        return self.value[net]

    def endpoints(self):
        """Named endpoints: register D (SE low), clock-gate enables, macro inputs, outputs."""
        found = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if cell.startswith(("DFF", "SDF")):
                found["D:" + register_name(name)] = self.net(pins["D"])
            elif cell.startswith("ICG"):
                found["EN:" + name] = self.net(pins["ENA"])
            elif cell.startswith("fakeram"):
                for pin, net in pins.items():
                    library = self.cells.get(cell, {})
                    if library.get(pin, ("input", None))[0] == "input" and pin != "clk":
                        found[f"M:{name}/{pin}"] = self.net(net)
        for port in self.netlist.outputs:
            found["O:" + port] = self.net(port)
        return found


def main():
    import argparse
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("implementation")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--width", type=int, default=512)
    parser.add_argument("--map", action="append", default=[],
                        help="IMPLEMENTATION_REGISTER=REFERENCE_REGISTER")
    args = parser.parse_args()
    cells = liberty_cells(args.lib_dir)
    forced = {"in:scan_en": 0}
    reference = Evaluator(Netlist(args.reference), cells, args.width, forced=forced)
    implementation_netlist = Netlist(args.implementation)
    renames = dict(item.split("=", 1) for item in args.map)
    for name in list(implementation_netlist.instances):
        cell, pins = implementation_netlist.instances[name]
        if register_name(name) in renames:
            new = renames[register_name(name)]
            implementation_netlist.instances[new] = implementation_netlist.instances.pop(name)
    implementation = Evaluator(implementation_netlist, cells, args.width, forced=forced)
    for evaluator, label in ((reference, "reference"), (implementation, "implementation")):
        if evaluator.unknown_cells:
            print(f"FAIL: {label} has cells without a function: {' '.join(sorted(evaluator.unknown_cells))}")
            return 1
    expected = reference.endpoints()
    found = implementation.endpoints()
    differ = sorted(key for key in expected if key in found and expected[key] != found[key])
    missing = sorted(key for key in expected if key not in found)
    extra = sorted(key for key in found if key not in expected)
    print(f"endpoints: {len(expected)} in the reference, {len(found)} in the implementation, "
          f"{len(differ)} differ, {len(missing)} missing, {len(extra)} extra")
    for key in differ[:400]:
        print(f"DIFFERS {key}")
    for key in missing[:100]:
        print(f"MISSING {key}")
    for key in extra[:20]:
        print(f"EXTRA {key}")
    return 1 if differ or missing else 0


if __name__ == "__main__":
    sys.exit(main())
