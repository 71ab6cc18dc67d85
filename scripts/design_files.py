"""Readers for the Liberty, LEF, DEF and gate-level Verilog files that the measurement scripts use."""

import collections
import fnmatch
import glob
import gzip
import os
import re


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain(name):
    """Name without the escape of a Verilog or DEF identifier."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.flop = None
        self.latch = None
        self.clock_gate = None
        self.clock_pins = set()

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_buffer(self):
        """A cell with one input and one output that passes or inverts it."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.flop or self.latch or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"(!{inputs[0]})", f"{inputs[0]}'")


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    """Cells of the given Liberty files: pins, directions, functions, flops, latches, clock gates."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            depth = 0
            stack = []
            cell = None
            for line in handle:
                match = GROUP.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    stack.append((kind, argument))
                    if kind == "cell":
                        cell = Cell(argument)
                        cells[argument] = cell
                    elif kind in ("ff", "latch") and cell is not None:
                        state = {"names": [name.strip().strip('"') for name in argument.split(",")]}
                        if kind == "ff":
                            cell.flop = state
                        else:
                            cell.latch = state
                    depth += line.count("{") - line.count("}")
                    while len(stack) > depth:
                        stack.pop()
                    continue
                opened = line.count("{")
                closed = line.count("}")
                if opened == 0 and closed == 0 and cell is not None and stack:
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        kind, argument = stack[-1]
                        if kind == "cell":
                            if key == "area":
                                cell.area = float(value)
                            elif key == "clock_gating_integrated_cell":
                                cell.clock_gate = value
                        elif kind == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                            if key == "direction":
                                cell.pins[argument] = value
                            elif key == "function":
                                cell.functions[argument] = value
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(argument)
                        elif kind == "bus" and len(stack) >= 2 and stack[-2][0] == "cell":
                            if key == "direction":
                                cell.buses.setdefault(argument, {})["direction"] = value
                            elif key == "bus_type":
                                cell.buses.setdefault(argument, {})["type"] = value
                        elif kind in ("ff", "latch") and stack[-2][0] == "cell":
                            state = cell.flop if kind == "ff" else cell.latch
                            state[key] = value
                depth += opened - closed
                while len(stack) > depth:
                    stack.pop()
                if depth <= 1:
                    cell = None
    for cell in cells.values():
        if cell.flop and "clocked_on" in cell.flop:
            cell.clock_pins.add(cell.flop["clocked_on"].strip("!() "))
        if cell.clock_gate:
            for pin in cell.inputs():
                if pin.upper() in ("CLK", "CK"):
                    cell.clock_pins.add(pin)
    return cells


def kit_liberty(platform, corner, with_macros=True):
    """Liberty files of the kit's LVT, RVT and SLVT cells at one corner (SS, TT or FF)."""
    folder = os.path.join(platform, "lib", "NLDM")
    paths = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")))
            found = [path for path in found if "FAKE" not in path]
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} {corner} Liberty in {folder}")
            paths.append(found[0])
    if with_macros:
        paths.extend(sorted(glob.glob(os.path.join(folder, "fakeram_*.lib"))))
    return paths


# LEF and DEF

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(field for field in fields[1:] if field != ";")
                elif macro and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes, classes


def kit_lefs(platform, macro_lefs=("fakeram_256x128",)):
    folder = os.path.join(platform, "lef")
    paths = [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    paths += [os.path.join(folder, f"{name}.lef") for name in macro_lefs]
    for path in paths:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
    return paths


def read_def_components(path):
    """Units, die box, rows and the component list (name, master) of a DEF."""
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS" and len(fields) >= 4:
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [float(field) for field in fields if re.fullmatch(r"-?\d+(\.\d+)?", field)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif fields[0] == "ROW":
                rows.append(fields)
            elif fields[0] == "COMPONENTS":
                in_components = True
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == "COMPONENTS":
                in_components = False
            elif in_components and fields[0] == "-":
                components.append((plain(fields[1]), fields[2]))
    if units is None or die is None or not components:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    return units, die, rows, components


# Gate-level Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|[()\[\]{},;.:=#]",
                   re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_netlist(path, cells):
    """A flat structural netlist. Instances map to (cell, {pin: net}); bus pins are split into bits."""
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
    netlist = Netlist()
    position = 0

    def bits(start):
        """Parse an expression at start; return (list of nets, MSB first, and the next position)."""
        token = tokens[start]
        if token == "{":
            nets = []
            position = start + 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = bits(position)
                nets.extend(part)
            return nets, position + 1
        if re.fullmatch(r"\d+'.*", token):
            width, value = token.split("'")
            radix = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[radix]) if not re.search("[xXzZ?]", digits) else 0
            count = int(width)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(count))], start + 1
        name = plain(token)
        position = start + 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
            return [f"{name}[{tokens[position + 1]}]"], position + 3
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [name], position

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.module = plain(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            vector = None
            if tokens[position] == "[":
                vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if vector:
                        netlist.vectors[name] = vector
                    if token != "wire":
                        netlist.ports[name] = (token, vector)
                position += 1
            position += 1
        elif token == "assign":
            left, position = bits(position + 1)
            right, position = bits(position + 1)
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in cells or (position + 2 < len(tokens) and tokens[position + 2] == "("):
            cell_name = token
            instance = plain(tokens[position + 1])
            position += 3
            connections = {}
            cell = cells.get(cell_name)
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError(f"{path}: unexpected '{tokens[position]}' in instance {instance}")
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    position += 4
                    continue
                nets, position = bits(position + 3)
                position += 1
                if cell and pin in cell.buses and len(nets) > 1:
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
                else:
                    connections[pin] = nets[0]
            position += 2
            netlist.instances[instance] = (cell_name, connections)
        else:
            raise ValueError(f"{path}: unexpected '{token}' at token {position}")
    if netlist.module is None:
        raise ValueError(f"{path}: no module")
    for name, (cell_name, connections) in netlist.instances.items():
        for pin, net in connections.items():
            connections[pin] = netlist.net(net)
    return netlist


def pin_direction(cell, pin):
    if pin in cell.pins:
        return cell.pins[pin]
    bus = pin.split("[", 1)[0]
    if bus in cell.buses:
        return cell.buses[bus].get("direction", "")
    return ""


def net_loads(netlist, cells):
    """For each net, the (instance, pin) pairs that read it."""
    loads = {}
    for name, (cell_name, connections) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in connections.items():
            if pin_direction(cell, pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    return loads


class ClockNetwork:
    def __init__(self):
        self.flops = {}
        self.gates = set()
        self.divider_gates = set()
        self.buffers = set()
        self.other = []
        # Where each buffer, gate and flop sits: "trunk" or "below gate" of the root's clock,
        # or "control trunk" or "control below gate" behind a divider gate
        self.place = {}


def clock_network(netlist, cells, root, divider_gates):
    """Walk the clock network from the root port through buffers, inverters and clock gates.

    For each flop reached, records whether an activity gate lies on its path; the clock gates
    of the divider make a clock rather than gate one, and are passed over for that.
    """
    network = ClockNetwork()
    loads = net_loads(netlist, cells)
    queue = collections.deque([(netlist.net(root), False, False)])
    visited = set()
    while queue:
        net, behind_gate, control = queue.popleft()
        if (net, behind_gate, control) in visited:
            continue
        visited.add((net, behind_gate, control))
        place = ("control " if control else "") + ("below gate" if behind_gate else "trunk")
        for instance, pin in loads.get(net, []):
            cell_name, connections = netlist.instances[instance]
            cell = cells[cell_name]
            if cell.flop and pin in cell.clock_pins:
                network.flops[instance] = network.flops.get(instance, False) or behind_gate
                network.place[instance] = place
            elif cell.clock_gate and pin in cell.clock_pins:
                divider = any(fnmatch.fnmatch(instance, pattern) for pattern in divider_gates)
                if divider:
                    network.divider_gates.add(instance)
                else:
                    network.gates.add(instance)
                network.place[instance] = place
                for output in cell.outputs():
                    if output in connections:
                        queue.append((connections[output], behind_gate or not divider, control or divider))
            elif cell.is_buffer():
                network.buffers.add(instance)
                network.place[instance] = place
                for output in cell.outputs():
                    if output in connections:
                        queue.append((connections[output], behind_gate, control))
            else:
                network.other.append((instance, pin))
    return network
