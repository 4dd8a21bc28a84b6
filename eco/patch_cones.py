#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_cones.py : functional patch between a layout and new RTL
# ----------------------------------------------------------------------------
"""Usage: patch_cones.py LAYOUT.v NEW.v LIBERTY_DIR PATCH.tcl REPORT.txt

LAYOUT.v is the netlist written from the routed database, NEW.v the
synthesized netlist of the changed RTL. Registers are matched by name.
"""
import gzip
import random
import re
import sys
from pathlib import Path

WIDTH      = 2048
MASK       = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_PINS = {"CLK"}
SCAN_PINS  = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^scan_out\b")


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self):
        self.inputs = set()
        self.functions = {}


def read_liberty(liberty_dir):
    cells = {}
    paths = sorted(Path(liberty_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cell = Cell()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", text[match.end():end]):
                name, attributes = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if direction and direction.group(1) == "output":
                    cell.functions[name] = function.group(1) if function else None
                elif direction:
                    cell.inputs.add(name)
            cells[match.group(1)] = cell
    if not cells:
        sys.exit(f"patch_cones: no Liberty files in {liberty_dir}")
    return cells


def python_expression(function):
    """A Liberty function as a Python expression on integer bit vectors."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, function, "eval")


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if module is None:
            sys.exit(f"patch_cones: no module in {path}")
        body = module.group(3)
        if re.search(r"^\s*assign\b", body, re.M):
            sys.exit(f"patch_cones: {path} has assign statements, which this script does not read")

        self.ports = {"input": set(), "output": set()}
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            kind, _, msb, lsb, name = match.groups()
            if msb is None:
                self.ports[kind].add(name)
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[kind].add(f"{name}[{bit}]")

        self.cells = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for match in instance.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "module"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)", pins):
                if pin.group(2):
                    connections[pin.group(1)] = pin.group(2).lstrip("\\")
            if master not in library:
                if connections:
                    sys.exit(f"patch_cones: {name} is a {master}, which no Liberty file holds")
                continue
            self.cells[name.lstrip("\\")] = (master, connections)

        self.drivers = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in library[master].functions:
                    if net in self.drivers:
                        sys.exit(f"patch_cones: net {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
        self.values = {}

    def sequential(self, name):
        return SEQUENTIAL.match(self.cells[name][0]) is not None

    def leaf(self, net):
        """The name of a cone input, or None for a net that a gate drives."""
        if net in ("1'b0", "1'h0"):
            return "constant 0"
        if net in ("1'b1", "1'h1"):
            return "constant 1"
        if net in self.ports["input"]:
            return f"port {net}"
        driver = self.drivers.get(net)
        if driver is None:
            return f"undriven {net}"
        if self.sequential(driver[0]):
            return f"register {driver[0]} {driver[1]}"
        return None

    def value(self, net):
        """Bit-parallel value of a net under the shared random leaf values."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf == "constant 0":
                    self.values[current] = 0
                elif leaf == "constant 1":
                    self.values[current] = MASK
                else:
                    self.values[current] = random.Random(leaf).getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, connections = self.cells[name]
            cell = self.library[master]
            pending = [connections[p] for p in cell.inputs if p in connections and connections[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = cell.functions[pin]
            if function is None:
                sys.exit(f"patch_cones: {master}/{pin} has no function")
            variables = {p: self.values[connections[p]] if p in connections else 0 for p in cell.inputs}
            variables["MASK"] = MASK
            self.values[current] = eval(python_expression(function), {}, variables) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        points = {}
        for name, (master, connections) in self.cells.items():
            if self.sequential(name):
                for pin, net in connections.items():
                    if pin in self.library[master].inputs and pin not in CLOCK_PINS | SCAN_PINS:
                        points[(name, pin)] = net
        for port in self.ports["output"]:
            if not SCAN_PORTS.match(port):
                points[("port", port)] = port
        return points


# ============================================================================
# Patch
# ============================================================================
def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    sys.setrecursionlimit(100000)
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    layout_path, new_path, liberty_dir, patch_path, report_path = sys.argv[1:]
    library = read_liberty(liberty_dir)
    layout = Netlist(layout_path, library)
    new = Netlist(new_path, library)

    layout_points = layout.endpoints()
    new_points = new.endpoints()
    shared = sorted(set(layout_points) & set(new_points))
    lost = sorted(point for point in set(layout_points) - set(new_points) if point[0] != "port")
    added = sorted(set(new_points) - set(layout_points))
    if lost or added:
        sys.exit(f"patch_cones: {len(lost)} register pins of the layout are not in the new netlist "
                 f"(such as {lost[:2]}) and {len(added)} are new (such as {added[:2]}); "
                 "the patch keeps every register and adds none")

    changed = [point for point in shared
               if layout.value(layout_points[point]) != new.value(new_points[point])]
    if not changed:
        sys.exit("patch_cones: every register and output computes as before, so there is nothing to patch")
    ported = [point for point in changed if point[0] == "port"]
    if ported:
        sys.exit(f"patch_cones: output ports compute differently ({ported}); only register cones are patched")

    # every net of the layout by its value, so that the patch reuses them
    by_value = {}
    for net in sorted(set(layout.drivers) | layout.ports["input"]):
        by_value.setdefault(layout.value(net), net)

    cell_names, net_names, cells, connections, reused = {}, {}, [], [], set()

    def join(net):
        """The layout net that carries a new net's value, or a patch net."""
        value = new.value(net)
        if value in by_value:
            reused.add(by_value[value])
            return f"net {by_value[value]}"
        if new.leaf(net) is not None:
            sys.exit(f"patch_cones: the new cone reads {new.leaf(net)}, which the layout lacks")
        if net not in net_names:
            name, _ = new.drivers[net]
            cell_names[name] = f"eco_cell_{len(cell_names)}"
            master, pins = new.cells[name]
            cells.append(f"{cell_names[name]} {master}")
            outputs = {pin: pin_net for pin, pin_net in pins.items() if pin in library[master].functions}
            for pin_net in outputs.values():
                net_names[pin_net] = f"eco_net_{len(net_names)}"
            for pin, pin_net in sorted(pins.items()):
                if pin in outputs:
                    connections.append(f"{cell_names[name]} {pin} net {net_names[pin_net]}")
                else:
                    connections.append(f"{cell_names[name]} {pin} {join(pin_net)}")
        return f"net {net_names[net]}"

    roots = [f"{point[0]} {point[1]} {join(new_points[point])}" for point in changed]

    with open(patch_path, "w") as stream:
        stream.write("# Generated by eco/patch_cones.py; do not edit.\n")
        stream.write(f"set eco_cells {tcl_list(cells)}\n")
        stream.write(f"set eco_nets {tcl_list(net_names.values())}\n")
        stream.write(f"set eco_connections {tcl_list(connections)}\n")
        stream.write(f"set eco_roots {tcl_list(roots)}\n")

    with open(report_path, "w") as stream:
        stream.write(f"register pins and outputs compared: {len(shared)} ({WIDTH} random patterns)\n")
        stream.write(f"changed: {len(changed)}\n")
        for root in roots:
            stream.write(f"  {root}\n")
        stream.write(f"cells to add: {len(cells)}\n")
        for cell in cells:
            stream.write(f"  {cell}\n")
        stream.write(f"connections:\n")
        for connection in connections:
            stream.write(f"  {connection}\n")
        stream.write(f"layout nets read by the patch: {len(reused)}\n")
        for net in sorted(reused):
            stream.write(f"  {net}\n")
    print(f"patch_cones: {len(changed)} register inputs change, {len(cells)} cells to add")


if __name__ == "__main__":
    main()
