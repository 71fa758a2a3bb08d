#!/usr/bin/env python3
"""Usage: bus_plan.py [--build BUILD_DIR] --tech-lef TECH_LEF --out TABLES_RST"""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
CROSSBAR = "u_xbar"
PARTITIONS = {"hpcd_slice": SLICES, "hpcd_xbar": (CROSSBAR,)}
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
PARTITION_LAYERS = LAYERS[:6]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLYOVER_LAYER = "M7"

# Sync resets and enables put up to two gates in front of a port register, so a search
# passes at most this many gates that are not repeaters.
LOGIC_DEPTH = 3

# cycles allowed by the specification, counted as the bench counts them
BOUNDS = {"ingress": 5, "egress": 6}
CORRECTION_BOUND = 8

# Pins on no bus. Only slice 0's pass count is read by the top, so the other slices'
# stat_passes pins have no load there.
OFF_BUS = re.compile(r"(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|slice_id\[\d+\])$")
UNLOADED = {(slice, f"stat_passes[{bit}]") for slice in SLICES[1:] for bit in range(4)}


class PlanError(Exception):
    pass


def base_name(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def bit_index(name):
    found = re.findall(r"\[(\d+)\]", name.split("$")[0])
    return int(found[-1]) if found else 0


def kind(cell):
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "register"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if cell.startswith("ICG"):
        return "clock gate"
    if "_ASAP7_" in cell:
        return "logic"
    return "block"


# netlists

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|//[^\n]*|/\*.*?\*/|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield escaped
        elif name is not None:
            yield name
        elif number is not None:
            yield number
        elif symbol is not None:
            yield symbol


class Netlist:
    def __init__(self, path, blocks):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.connections = {}
        self.driver = {}
        self.loads = defaultdict(list)
        stream = list(tokens(open(path).read()))
        position = 0
        while position < len(stream):
            word = stream[position]
            if word == "module":
                while stream[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position, names = self.declaration(stream, position + 1)
                if word != "wire":
                    for name in names:
                        self.ports[name] = word
            elif word == "endmodule":
                break
            else:
                position = self.instance(stream, position, blocks)

        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = (None, name)
            else:
                self.loads[name].append((None, name))
        for instance, pins in self.connections.items():
            cell = self.cells[instance]
            for pin, net in pins.items():
                output = blocks[cell][pin] == "OUTPUT" if cell in blocks else pin in OUTPUT_PINS
                if output:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    @staticmethod
    def declaration(stream, position):
        bits = None
        if stream[position] == "[":
            high, low = int(stream[position + 1]), int(stream[position + 3])
            bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
            position += 5
        name = stream[position]
        if stream[position + 1] != ";":
            raise PlanError(f"unreadable declaration of {name}")
        names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
        return position + 2, names

    def instance(self, stream, position, blocks):
        cell, name = stream[position], stream[position + 1]
        if stream[position + 2] != "(":
            raise PlanError(f"{self.path}: unreadable instance {cell} {name}")
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] != ".":
                raise PlanError(f"{self.path}: unreadable pin list of {name}")
            pin = stream[position + 1]
            position += 3
            nets = []
            if stream[position] == "{":
                position += 1
                while stream[position] != "}":
                    if stream[position] != ",":
                        nets.append(stream[position])
                    position += 1
                position += 1
            elif stream[position] != ")":
                nets.append(stream[position])
                position += 1
            position += 1
            if stream[position] == ",":
                position += 1
            if cell in blocks:
                width = sorted((bit_index(port) for port in blocks[cell] if base_name(port) == pin), reverse=True)
                if len(nets) == 1 and len(width) > 1:
                    nets = [f"{nets[0]}[{bit}]" for bit in width]
                if len(width) > 1 or (width and f"{pin}[0]" in blocks[cell]):
                    if len(nets) != len(width):
                        raise PlanError(f"{self.path}: {name}/{pin} has {len(nets)} nets for {len(width)} bits")
                    for bit, net in zip(width, nets):
                        pins[f"{pin}[{bit}]"] = net
                    continue
            if nets:
                pins[pin] = nets[0]
        self.cells[name] = cell
        self.connections[name] = pins
        return position + 2

    def net(self, instance, pin):
        return self.connections[instance].get(pin) if instance else pin

    def inputs(self, instance):
        cell = self.cells[instance]
        return [net for pin, net in self.connections[instance].items()
                if pin not in OUTPUT_PINS and kind(cell) != "block"]

    def output(self, instance):
        for pin, net in self.connections[instance].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def endpoint_kind(self, endpoint):
        instance, pin = endpoint
        if instance is None:
            return "port"
        return "pin" if kind(self.cells[instance]) == "block" else kind(self.cells[instance])

    # registers, ports and partition pins upstream, with the cells and nets of each way
    def upstream(self, net):
        found = []
        stack = [(net, (), (net,), 0)]
        while stack:
            net, cells, nets, logic = stack.pop()
            endpoint = self.driver.get(net)
            if endpoint is None:
                continue
            role = self.endpoint_kind(endpoint)
            if role in ("buffer", "inverter", "logic"):
                depth = logic + (role == "logic")
                if depth > LOGIC_DEPTH:
                    continue
                for upper in self.inputs(endpoint[0]):
                    if upper not in nets:
                        stack.append((upper, cells + (endpoint[0],), nets + (upper,), depth))
            elif role in ("register", "port", "pin"):
                found.append((endpoint, cells, nets))
        return found

    # register data pins, ports and partition pins downstream
    def downstream(self, net):
        found = []
        stack = [(net, (), (net,), 0)]
        while stack:
            net, cells, nets, logic = stack.pop()
            for endpoint in self.loads.get(net, ()):
                instance, pin = endpoint
                role = self.endpoint_kind(endpoint)
                if role in ("buffer", "inverter", "logic"):
                    depth = logic + (role == "logic")
                    lower = self.output(instance)
                    if depth <= LOGIC_DEPTH and lower and lower not in nets:
                        stack.append((lower, cells + (instance,), nets + (lower,), depth))
                elif role == "register" and pin == "D" or role in ("port", "pin"):
                    found.append((endpoint, cells, nets))
        return found


# layouts and abstracts

def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.components = {}
        self.lengths = defaultdict(Counter)
        self.verticals = defaultdict(list)
        self.segments = []
        self.connections = defaultdict(set)
        self.straps = []
        self.tracks = {}
        section = None
        net = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "TRACKS" and words[1] == "X":
                    self.tracks[words[-2]] = (float(words[2]), int(words[4]), float(words[6]))
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = unescape(words[1])
                if section == "NETS" and words[0] in ("-", "("):
                    self.connections[net].update((unescape(instance), pin)
                                                 for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line))
                self.wire(section, net, line)
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, cell, x, y, orientation = match.groups()
                self.components[unescape(name)] = (cell, float(x), float(y), orientation)

    def wire(self, section, net, line):
        match = re.search(r"(?:\+ ROUTED|NEW) (M\d+)\s+(\d+ \+ SHAPE \S+ )?(.*)", line)
        if not match:
            return
        layer, shape, rest = match.groups()
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest.split("RECT")[0])
        coordinates = []
        for x, y in points:
            last = coordinates[-1] if coordinates else (None, None)
            coordinates.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
        if section == "SPECIALNETS":
            if layer == FLYOVER_LAYER and shape and len(coordinates) == 2:
                width = float(shape.split()[0])
                (x1, y1), (x2, y2) = coordinates
                if x1 == x2:
                    self.straps.append((x1 - width / 2, x1 + width / 2, min(y1, y2), max(y1, y2)))
            return
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            self.lengths[net][layer] += abs(x2 - x1) + abs(y2 - y1)
            self.segments.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if layer == FLYOVER_LAYER and x1 == x2:
                self.verticals[net].append((x1, min(y1, y2), max(y1, y2)))

    def um(self, value):
        return value / self.dbu


class Abstract:
    def __init__(self, path):
        self.pins = {}
        self.obstructions = defaultdict(list)
        self.size = None
        pin = None
        layer = None
        inside_obstruction = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                self.pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
            elif words[0] == "OBS":
                inside_obstruction = True
            elif words[0] == "END" and len(words) == 1 and inside_obstruction:
                inside_obstruction = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if pin:
                    self.pins[pin]["layers"].add(layer)
            elif words[0] == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if pin:
                    self.pins[pin]["rects"].append((layer, rect))
                elif inside_obstruction:
                    self.obstructions[layer].append(rect)
            elif pin and words[0] == "DIRECTION":
                self.pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                self.pins[pin]["use"] = words[1]

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] == "SIGNAL"}

    def covered_layers(self):
        width, height = self.size
        return [layer for layer in LAYERS
                if any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height
                       for x1, y1, x2, y2 in self.obstructions.get(layer, ()))]


# levels

class Level:
    def __init__(self, build, name, blocks):
        self.name = name
        folder = os.path.join(build, name)
        for stage in ("final.v", "final.def"):
            if not os.path.isfile(os.path.join(folder, stage)):
                raise PlanError(f"{name} has no routed {stage} in {folder}")
        self.netlist = Netlist(os.path.join(folder, "final.v"), blocks)
        self.layout = Layout(os.path.join(folder, "final.def"))
        self.def_path = os.path.join(folder, "final.def")
        unlike = [instance for instance, cell in self.netlist.cells.items()
                  if self.layout.components.get(instance, (None,))[0] != cell]
        if unlike:
            raise PlanError(f"{name}: {len(unlike)} instances of the netlist are not so in the DEF, {unlike[0]} first")

    # every net of a hop in the DEF, with the hop's ends on them
    def check(self, hop, what):
        found = set()
        for net in hop.nets:
            if net not in self.layout.connections:
                raise PlanError(f"{what}: net {net} is not in {self.def_path}")
            found |= self.layout.connections[net]
        for instance, pin in (hop.source, hop.sink):
            end = ("PIN", pin) if instance is None else (instance, pin)
            if end not in found:
                raise PlanError(f"{what}: {pin if instance is None else instance + '/' + pin} is not on "
                                f"its net in {self.def_path}")

    def place(self, instance):
        _, x, y, _ = self.layout.components[instance]
        return self.layout.um(x), self.layout.um(y)


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()[:12]


# tracing

class Hop:
    def __init__(self, level, source, sink, cells, nets, labels):
        self.level = level
        self.source = source
        self.sink = sink
        self.cells = cells
        self.nets = nets
        self.labels = labels

    def key(self):
        return self.level.name, self.source, self.sink

    def count(self, roles):
        return sum(kind(self.level.netlist.cells[cell]) in roles for cell in self.cells)


def endpoint_text(endpoint, netlist):
    instance, pin = endpoint
    if instance is None:
        return pin
    if kind(netlist.cells[instance]) == "block":
        return f"{instance}/{pin}"
    return instance


def matches(netlist, endpoint, pattern):
    role, name = pattern
    instance, pin = endpoint
    actual = netlist.endpoint_kind(endpoint)
    if role == "register":
        return actual == "register" and base_name(instance) == name
    if role == "port":
        return actual == "port" and base_name(pin) == name
    return actual == "pin" and (instance, pin) == name


# nearest upstream station that fits the pattern
def step_back(level, net, pattern, what):
    candidates = [found for found in level.netlist.upstream(net) if matches(level.netlist, found[0], pattern)]
    if not candidates:
        return None
    endpoints = {found[0] for found in candidates}
    if len(endpoints) > 1:
        names = sorted(endpoint_text(endpoint, level.netlist) for endpoint in endpoints)
        raise PlanError(f"{what}: {len(endpoints)} stations fit {pattern[1]} upstream: {', '.join(names[:3])}")
    return min(candidates, key=lambda found: len(found[1]))


# a bus bit traced back from its sink through every given station
def trace_back(level, sink, sink_label, stations, what):
    net = level.netlist.net(*sink)
    if net is None:
        raise PlanError(f"{what}: {endpoint_text(sink, level.netlist)} is not connected in {level.name}")
    hops = []
    current, current_label = sink, sink_label
    for label, pattern in stations:
        found = step_back(level, net, pattern, what)
        if found is None:
            raise PlanError(f"{what}: no {pattern[0]} {pattern[1]} ({label}) upstream of "
                            f"{endpoint_text(current, level.netlist)} in {level.name}")
        endpoint, cells, nets = found
        hops.insert(0, Hop(level, endpoint, current, cells, nets, (label, current_label)))
        if pattern[0] != "register":
            break
        current, current_label = (endpoint[0], "D"), label
        net = level.netlist.net(*current)
        if net is None:
            raise PlanError(f"{what}: register {endpoint[0]} has no data input")
    return hops


def gates(level, entry):
    return sum(kind(level.netlist.cells[cell]) == "logic" for cell in entry[1])


# the registers that a net reaches at the fewest gates
def first_registers(level, source, labels):
    net = level.netlist.net(*source)
    found = [entry for entry in level.netlist.downstream(net) if level.netlist.endpoint_kind(entry[0]) == "register"] \
        if net else []
    if not found:
        return []
    fewest = min(gates(level, entry) for entry in found)
    return [Hop(level, source, entry[0], entry[1], entry[2], labels) for entry in found if gates(level, entry) == fewest]


def last_register(level, port, labels, what):
    found = [entry for entry in level.netlist.upstream(port) if level.netlist.endpoint_kind(entry[0]) == "register"]
    if not found:
        raise PlanError(f"{what}: output {port} of {level.name} comes from no register")
    if len({entry[0] for entry in found}) > 1:
        raise PlanError(f"{what}: output {port} of {level.name} comes from more than one register")
    entry = min(found, key=lambda item: len(item[1]))
    return Hop(level, entry[0], (None, port), entry[1], entry[2], labels)


def entering(level, port, labels, what):
    hops = first_registers(level, (None, port), labels)
    if not hops:
        raise PlanError(f"{what}: input {port} of {level.name} reaches no register")
    return hops


# buses

def short(instance):
    return "crossbar" if instance == CROSSBAR else "S" + instance[-1]


class Bus:
    def __init__(self, name, bound=None):
        self.name = name
        self.bound = bound
        self.paths = []

    def add(self, copy, hops, branches):
        for branch in branches:
            self.paths.append((copy, hops + [branch] if branch else hops))

    def hops(self):
        unique = {}
        for _, hops in self.paths:
            for hop in hops:
                unique.setdefault(hop.key(), hop)
        return list(unique.values())


def signal_pins(abstract):
    return {name: pin["direction"] for name, pin in abstract.signal_pins().items()}


INGRESS_DATA = [
    ("station 3", ("register", "u_ingress.port_data")),
    ("station 2", ("register", "u_ingress.second_data")),
    ("station 1", ("register", "u_ingress.first_data")),
    ("``in_reg``", ("register", "u_ingress.word_data")),
    ("``in_data`` pins", ("port", "in_data")),
]
INGRESS_EVENTS = [
    ("station 3", ("register", "u_ingress.port_events")),
    ("station 2", ("register", "u_ingress.second_events")),
    ("station 1", ("register", "u_ingress.first_events")),
    ("``in_reg``", ("register", "u_ingress.word_valid")),
    ("``in_valid`` pin", ("port", "in_valid")),
]
CROSSBAR_EVENTS = {
    "ing_swap": ["u_ingress.xbar_ing_swap", "u_ingress.second_events", "u_ingress.first_events"],
    "ing_flush": ["u_ingress.xbar_ing_flush", "u_ingress.second_flush", "u_ingress.first_flush"],
}
EGRESS = [
    ("out register", ("register", "u_egress.out_data")),
    ("station 3", ("register", "u_egress.third_data")),
    ("station 2", ("register", "u_egress.second_data")),
    ("station 1", ("register", "u_egress.return_data")),
]


def build_buses(top, levels, abstracts):
    slice_level, crossbar = levels["hpcd_slice"], levels["hpcd_xbar"]
    slice_pins, crossbar_pins = signal_pins(abstracts["hpcd_slice"]), signal_pins(abstracts["hpcd_xbar"])
    for pins, name in ((slice_pins, "hpcd_slice"), (crossbar_pins, "hpcd_xbar")):
        if not pins:
            raise PlanError(f"the abstract of {name} has no signal pins")
    used = set()

    ingress = Bus("ingress", BOUNDS["ingress"])
    for slice_name in SLICES:
        copy = short(slice_name)
        for pin in sorted(name for name, direction in slice_pins.items()
                          if name.startswith("ing_") and direction == "INPUT"):
            what = f"ingress {slice_name}/{pin}"
            data = pin.startswith("ing_data[")
            stations = [(label + f" ({copy})" if label == "station 3" else label, pattern)
                        for label, pattern in (INGRESS_DATA if data else INGRESS_EVENTS)]
            if not data and pin != "ing_valid":
                stations = stations[:3]
            hops = trace_back(top, (slice_name, pin), f"{copy} pins", stations, what)
            if data and bit_index(hops[0].source[1]) != bit_index(pin):
                raise PlanError(f"{what}: comes from {hops[0].source[1]}, not from the same bit of in_data")
            ingress.add(copy, hops, entering(slice_level, pin, ("slice pins", "slice registers"), what))
            used.add((slice_name, pin))
    for pin, names in CROSSBAR_EVENTS.items():
        what = f"ingress {CROSSBAR}/{pin}"
        stations = [(label, ("register", name))
                    for label, name in zip(("station 3 (crossbar)", "station 2", "station 1"), names)]
        hops = trace_back(top, (CROSSBAR, pin), "crossbar pins", stations, what)
        ingress.add("crossbar", hops, entering(crossbar, pin, ("crossbar pins", "crossbar registers"), what))
        used.add((CROSSBAR, pin))

    egress = Bus("egress", BOUNDS["egress"])
    for bit in range(256):
        slice_number, lane_bit = divmod(bit, 64)
        slice_name, copy = SLICES[slice_number], short(SLICES[slice_number])
        what = f"egress out_data[{bit}]"
        pin = f"egr_data[{lane_bit}]"
        stations = [(label + f" ({copy})" if label == "station 1" else label, pattern) for label, pattern in EGRESS]
        stations.append((f"{copy} pins", ("pin", (slice_name, pin))))
        hops = trace_back(top, (None, f"out_data[{bit}]"), "``out_data`` pins", stations, what)
        inside = last_register(slice_level, pin, ("slice registers", "slice pins"), what)
        egress.add(copy, [inside] + hops, [None])
        used.add((slice_name, pin))

    corrections = Bus("corrections")
    folds = Bus("folds and flips")
    for slice_number, slice_name in enumerate(SLICES):
        copy = short(slice_name)
        for pin, direction in sorted(slice_pins.items()):
            if not pin.startswith(("cor_", "fold_", "flip_")):
                continue
            what = f"{slice_name}/{pin}"
            crossbar_pin = f"s{slice_number}_{pin}"
            if crossbar_pins.get(crossbar_pin) is None:
                raise PlanError(f"{what}: the crossbar has no pin {crossbar_pin}")
            group = "``cor_credit``" if "credit" in pin else f"``{base_name(pin).split('_')[0]}_``"
            if direction == "OUTPUT":
                source = last_register(slice_level, pin, (f"slice {group} registers", f"slice {group} pins"), what)
                hops = trace_back(top, (CROSSBAR, crossbar_pin), f"crossbar {group} pins ({copy})",
                                  [(f"{copy} {group} pins", ("pin", (slice_name, pin)))], what)
                sinks = entering(crossbar, crossbar_pin, (f"crossbar {group} pins", f"crossbar {group} registers"), what)
            else:
                source = last_register(crossbar, crossbar_pin, (f"crossbar {group} registers", f"crossbar {group} pins"),
                                       what)
                hops = trace_back(top, (slice_name, pin), f"{copy} {group} pins",
                                  [(f"crossbar {group} pins ({copy})", ("pin", (CROSSBAR, crossbar_pin)))], what)
                sinks = entering(slice_level, pin, (f"slice {group} pins", f"slice {group} registers"), what)
            bus = corrections if pin.startswith("cor_") else folds
            bus.add(copy, [source] + hops, sinks)
            used.update({(slice_name, pin), (CROSSBAR, crossbar_pin)})

    status = Bus("status")
    for owner in SLICES + (CROSSBAR,):
        level, pins = (slice_level, slice_pins) if owner in SLICES else (crossbar, crossbar_pins)
        owner_label = "slice" if owner in SLICES else "crossbar"
        for pin in sorted(name for name in pins if name.startswith("stat_")):
            what = f"status {owner}/{pin}"
            used.add((owner, pin))
            sinks = first_registers(top, (owner, pin), (f"{short(owner)} pins", "top registers"))
            if not sinks:
                if (owner, pin) in UNLOADED:
                    continue
                raise PlanError(f"{what}: reaches no register in the top")
            source = last_register(level, pin, (f"{owner_label} registers", f"{owner_label} pins"), what)
            status.add(short(owner), [source], sinks)

    for owner in SLICES + (CROSSBAR,):
        for pin in slice_pins if owner in SLICES else crossbar_pins:
            if (owner, pin) not in used and not OFF_BUS.match(pin):
                raise PlanError(f"pin {owner}/{pin} is on no bus of the plan")
    return [ingress, egress, corrections, folds, status]


# floorplan of the top

def spacing_rule(path, layer):
    width = spacing = None
    inside = in_table = False
    table = []
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:2] == ["END", layer]:
            break
        elif not inside or not words:
            continue
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "WIDTH":
            table.append(float(words[2]))
            in_table = words[-1] != ";"
        elif words[0] == "WIDTH" and words[2:3] == [";"]:
            width = float(words[1])
        elif words[0] == "SPACING" and words[2:3] == [";"]:
            spacing = float(words[1])
    if width is None or spacing is None:
        raise PlanError(f"{path} gives no width or spacing for {layer}")
    return width, max([spacing] + table)


class Floorplan:
    def __init__(self, top, abstracts):
        self.layout = top.layout
        self.outlines = {}
        for cell, instances in PARTITIONS.items():
            width, height = abstracts[cell].size
            for instance in instances:
                if instance not in top.layout.components:
                    raise PlanError(f"the top layout has no partition {instance}")
                _, x, y, orientation = top.layout.components[instance]
                if orientation not in ("N", "FN", "S", "FS"):
                    raise PlanError(f"{instance} is placed {orientation}, which the plan does not read")
                x, y = top.layout.um(x), top.layout.um(y)
                self.outlines[instance] = (x, y, x + width, y + height)
        self.strip = min(box[1] for box in self.outlines.values())

    def region(self, x, y):
        if y < self.strip:
            return "strip"
        below = [name for name, box in self.outlines.items() if box[0] <= x <= box[2] and box[3] <= y]
        above = [name for name, box in self.outlines.items() if box[0] <= x <= box[2] and box[1] >= y]
        upper = min(above, key=lambda name: self.outlines[name][1]) if above else None
        if below and above:
            lower = max(below, key=lambda name: self.outlines[name][3])
            return f"channel {short(lower)} to {short(upper)}"
        if above:
            return f"below {short(upper)}"
        west = [name for name, box in self.outlines.items() if box[2] <= x and box[1] <= y <= box[3]]
        east = [name for name, box in self.outlines.items() if box[0] >= x and box[1] <= y <= box[3]]
        if west and east:
            left = max(west, key=lambda name: self.outlines[name][2])
            right = min(east, key=lambda name: self.outlines[name][0])
            return f"channel {short(left)} to {short(right)}"
        return "margin"


# M7 tracks over each partition
def track_use(top, floorplan, buses, tech_lef):
    layout = top.layout
    if FLYOVER_LAYER not in layout.tracks:
        raise PlanError(f"the top layout has no {FLYOVER_LAYER} tracks")
    origin, count, step = layout.tracks[FLYOVER_LAYER]
    width, spacing = spacing_rule(tech_lef, FLYOVER_LAYER)
    keep_out = (width / 2 + spacing) * layout.dbu
    owner = {}
    for bus in buses:
        for hop in bus.hops():
            if hop.level is top:
                for net in hop.nets:
                    owner.setdefault(net, bus.name)
    rows = []
    for instance, (x1, y1, x2, y2) in floorplan.outlines.items():
        x1, y1, x2, y2 = (value * layout.dbu for value in (x1, y1, x2, y2))
        first = max(0, int(-(-(x1 - origin) // step)))
        last = min(count - 1, int((x2 - origin) // step))
        tracks = set(range(first, last + 1))
        straps = set()
        for left, right, bottom, upper in layout.straps:
            if upper <= y1 or bottom >= y2 or right + keep_out <= x1 or left - keep_out >= x2:
                continue
            low = int(-(-(left - keep_out - origin) // step))
            high = int((right + keep_out - origin) // step)
            straps.update(index for index in range(low, high + 1) if index in tracks
                          and left - keep_out < origin + index * step < right + keep_out)
        used = defaultdict(set)
        for net, segments in layout.verticals.items():
            for x, bottom, upper in segments:
                if upper <= y1 or bottom >= y2 or not x1 <= x <= x2:
                    continue
                used[owner.get(net, "other signals")].add(round((x - origin) / step))
        taken = set().union(*used.values()) if used else set()
        rows.append((instance, len(tracks), len(straps), used, len(tracks - straps - taken)))
    return rows


# signs of a feedthrough
def abstract_rows(top, levels, abstracts, floorplan):
    rows = []
    for cell, instances in PARTITIONS.items():
        abstract = abstracts[cell]
        pins = abstract.signal_pins()
        ports = set(levels[cell].netlist.ports)
        width, height = abstract.size
        edges = Counter()
        for name, pin in pins.items():
            for layer, (px1, py1, px2, py2) in pin["rects"][:1]:
                edge = ("west" if px1 <= 0 else "east" if px2 >= width else
                        "south" if py1 <= 0 else "north" if py2 >= height else "inside")
                edges[(edge, layer)] += 1
        joined = 0
        for net in set(top.netlist.loads) | set(top.netlist.driver):
            if "'" in net:
                continue
            ends = [end for end in top.netlist.loads.get(net, []) + [top.netlist.driver.get(net, (None, None))]
                    if end[0] in instances]
            if len({end[0] for end in ends}) < len(ends):
                joined += 1
        inside = Counter()
        margin = 0.5 * top.layout.dbu
        for layer, sx1, sy1, sx2, sy2 in top.layout.segments:
            if layer not in PARTITION_LAYERS:
                continue
            for instance in instances:
                bx1, by1, bx2, by2 = (value * top.layout.dbu for value in floorplan.outlines[instance])
                if sx1 < bx2 - margin and sx2 > bx1 + margin and sy1 < by2 - margin and sy2 > by1 + margin:
                    inside[instance] += 1
        rows.append({
            "cell": cell, "size": abstract.size, "pins": len(pins), "ports": len(ports),
            "extra": sorted(set(pins) - ports), "missing": sorted(ports - set(pins)),
            "edges": edges, "covered": abstract.covered_layers(), "joined": joined,
            "inside": sum(inside.values()),
        })
    return rows


# tables

def ranges(names):
    groups = defaultdict(list)
    for name in names:
        groups[base_name(name)].append(bit_index(name) if "[" in name else None)
    parts = []
    for base, bits in sorted(groups.items()):
        bits = [bit for bit in bits if bit is not None]
        parts.append(f"``{base}[{max(bits)}:{min(bits)}]``" if len(bits) > 1 else
                     f"``{base}[{bits[0]}]``" if bits else f"``{base}``")
    return ", ".join(parts)


def copies_text(counts):
    slices = [copy for copy in counts if copy.startswith("S")]
    parts = []
    values = {counts[copy] for copy in slices}
    if len(slices) == len(SLICES) and len(values) == 1:
        parts.append(f"{values.pop()} for each slice")
    else:
        parts.extend(f"{counts[copy]} for {copy}" for copy in slices)
    if "crossbar" in counts:
        parts.append(f"{counts['crossbar']} for the crossbar")
    return ", ".join(parts)


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def cells_text(level, cells, shown=4):
    masters = Counter(re.sub(r"_ASAP7_75t_\w+$", "", level.netlist.cells[cell]) for cell in cells)
    ranked = sorted(masters.items(), key=lambda item: (-item[1], item[0]))
    if len(ranked) == shown + 1:
        shown += 1
    text = ", ".join(f"{master} {number}" for master, number in ranked[:shown])
    rest = sum(number for _, number in ranked[shown:])
    return text + (f", {len(ranked) - shown} other sizes {rest}" if rest else "")


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(value) if str(value) else ".."))
    return lines


def block(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def ordered_labels(bus):
    stations, hops = {}, {}
    for _, path in bus.paths:
        for distance, hop in enumerate(reversed(path)):
            stations.setdefault(hop.labels[1], (-distance, len(stations)))
            stations.setdefault(hop.labels[0], (-distance - 1, len(stations)))
            hops.setdefault((hop.level.name,) + hop.labels, (-distance, len(hops)))
    return sorted(stations, key=stations.get), sorted(hops, key=hops.get)


def registers_on(path):
    registers = []
    for hop in path:
        for endpoint in (hop.source, hop.sink):
            if hop.level.netlist.endpoint_kind(endpoint) == "register" and (hop.level.name, endpoint[0]) not in registers:
                registers.append((hop.level.name, endpoint[0]))
    return registers


def cycles(bus, path):
    count = len(registers_on(path)) - 1
    return count + 1 if bus.name == "egress" else count


def bus_summary(buses):
    rows = []
    for bus in buses:
        widths = Counter(copy for copy, _ in bus.paths)
        registers = [len(registers_on(path)) for _, path in bus.paths]
        timed = [cycles(bus, path) for _, path in bus.paths if bus.name != "ingress" or path[0].source[0] is None]
        repeaters = {(hop.level.name, cell) for hop in bus.hops() for cell in hop.cells
                     if kind(hop.level.netlist.cells[cell]) in ("buffer", "inverter")}
        bound = bus.bound or (f"{CORRECTION_BOUND} for the whole correction path"
                              if bus.name in ("corrections", "folds and flips") else "")
        rows.append([bus.name, copies_text(widths), span(registers), len(repeaters), span(timed), bound])
    return table(["bus", "bits", "registers on the way", "repeaters", "cycles", "bound"], rows,
                 [14, 34, 12, 10, 10, 20])


def owners_text(owners):
    if owners == [None]:
        return "top"
    names = [short(owner) for owner in owners]
    if names == ["S0", "S1", "S2", "S3"]:
        return "S0 to S3"
    return ", ".join(names)


def pins_text(endpoints):
    names = defaultdict(set)
    for owner, pin in endpoints:
        names[owner].add(re.sub(r"^s\d_", "sN_", pin.split("$")[0]))
    groups = defaultdict(list)
    for owner in sorted(names, key=lambda owner: owner or ""):
        groups[tuple(sorted(names[owner]))].append(owner)
    return "; ".join(f"{owners_text(owners)} {ranges(pins)}" for pins, owners in groups.items())


def pin_table(bus):
    rows = {}
    for copy, path in bus.paths:
        crossing = [hop for hop in path if hop.level.name == "hpcd_top"]
        first, last = crossing[0], crossing[-1]
        netlist = first.level.netlist
        source = first.source if netlist.endpoint_kind(first.source) in ("port", "pin") else None
        sink = last.sink if netlist.endpoint_kind(last.sink) in ("port", "pin") else (None, last.sink[0])
        key = (base_name(re.sub(r"^s\d_", "", source[1])), base_name(re.sub(r"^s\d_", "", sink[1]))) \
            if source else None
        entry = rows.setdefault(key, {"sources": set(), "sinks": set(), "copies": Counter()})
        if source:
            entry["sources"].add(source)
        entry["sinks"].add(sink)
        entry["copies"][copy] += 1
    lines = []
    for entry in rows.values():
        source = pins_text(entry["sources"]) if entry["sources"] else "scheduler events, from station 1"
        lines.append([source, pins_text(entry["sinks"]), copies_text(entry["copies"])])
    return table(["source pins", "sink pins", "bits"], lines, [36, 36, 28])


def station_table(bus, floorplan):
    labels, _ = ordered_labels(bus)
    found = defaultdict(set)
    for _, path in bus.paths:
        for hop in path:
            for endpoint, label in zip((hop.source, hop.sink), hop.labels):
                if hop.level.netlist.endpoint_kind(endpoint) == "register":
                    found[label].add((hop.level, endpoint[0]))
    rows = []
    for label in labels:
        if label not in found:
            continue
        members = sorted(found[label], key=lambda item: item[1])
        level = members[0][0]
        places = [level.place(instance) for _, instance in members]
        xs, ys = [x for x, _ in places], [y for _, y in places]
        if level.name == "hpcd_top":
            regions = Counter(floorplan.region(x, y) for x, y in places)
            where = ", ".join(f"{region} {number}" for region, number in regions.most_common())
        else:
            where = f"{level_text(level.name)}, in its own coordinates"
        names = sorted({re.sub(r"\[\d+\]", "[]", instance.split("$")[0]) for _, instance in members})
        rows.append([label, len(members), ", ".join(f"``{name}``" for name in names), where,
                     f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}"])
    return table(["station", "registers", "instances", "placed in", "x (um)", "y (um)"], rows, [16, 8, 30, 22, 12, 12])


def hop_rows(bus):
    _, keys = ordered_labels(bus)
    grouped = defaultdict(list)
    for hop in bus.hops():
        grouped[(hop.level.name,) + hop.labels].append(hop)
    return [(key, grouped[key]) for key in keys]


def level_text(name):
    return {"hpcd_top": "top", "hpcd_slice": "slice", "hpcd_xbar": "crossbar"}[name]


def repeater_table(bus):
    rows = []
    for (level_name, source, sink), hops in hop_rows(bus):
        level = hops[0].level
        repeaters = [cell for hop in hops for cell in hop.cells if kind(level.netlist.cells[cell]) in ("buffer", "inverter")]
        repeaters = list(dict.fromkeys(repeaters))
        gates_found = list(dict.fromkeys(cell for hop in hops for cell in hop.cells
                                         if kind(level.netlist.cells[cell]) == "logic"))
        hold = sum(cell.startswith("hold") for cell in repeaters)
        per_bit = [hop.count(("buffer", "inverter")) for hop in hops]
        rows.append([f"{source} to {sink}", level_text(level_name), len(hops), span(per_bit),
                     len(repeaters), hold, cells_text(level, repeaters), len(gates_found)])
    return table(["hop", "level", "bits", "repeaters per bit", "repeaters", "for hold", "cell types", "gates"], rows,
                 [26, 8, 6, 8, 8, 6, 30, 6])


def length_rows(entries):
    used = [layer for layer in LAYERS if any(lengths[layer] for _, _, lengths in entries)]
    rows = []
    for label, layout, lengths in entries:
        rows.append(label + [f"{layout.um(lengths[layer]):.0f}" for layer in used]
                    + [f"{layout.um(sum(lengths.values())):.0f}"])
    return used, rows


def net_lengths(layout, nets):
    lengths = Counter()
    for net in nets:
        lengths.update(layout.lengths.get(net, {}))
    return lengths


def layer_table(bus):
    entries = []
    for (level_name, source, sink), hops in hop_rows(bus):
        layout = hops[0].level.layout
        lengths = net_lengths(layout, {net for hop in hops for net in hop.nets})
        entries.append(([f"{source} to {sink}", level_text(level_name)], layout, lengths))
    used, rows = length_rows(entries)
    return table(["hop", "level"] + [f"{layer} (um)" for layer in used] + ["all (um)"], rows,
                 [26, 8] + [6] * len(used) + [7])


def bus_totals(buses, levels):
    entries = []
    for bus in buses:
        for level_name in ("hpcd_slice", "hpcd_xbar", "hpcd_top"):
            nets = {net for hop in bus.hops() if hop.level.name == level_name for net in hop.nets}
            if nets:
                layout = levels[level_name].layout
                entries.append(([bus.name, level_text(level_name)], layout, net_lengths(layout, nets)))
    used, rows = length_rows(entries)
    return table(["bus", "level"] + [f"{layer} (um)" for layer in used] + ["all (um)"], rows,
                 [14, 8] + [6] * len(used) + [7])


def track_table(rows, buses):
    names = [bus.name for bus in buses]
    header = ["partition", "tracks", "under straps"] + names + ["other signals", "free"]
    lines = []
    for instance, tracks, straps, used, free in rows:
        lines.append([short(instance), tracks, straps] + [len(used.get(name, ())) for name in names]
                     + [len(used.get("other signals", ())), free])
    return table(header, lines)


def abstract_table(rows):
    lines = []
    for row in rows:
        edges = ", ".join(f"{edge} {layer} {number}" for (edge, layer), number in sorted(row["edges"].items()))
        covered = row["covered"]
        covered_text = f"{covered[0]} to {covered[-1]}" if len(covered) > 1 else ", ".join(covered) or "none"
        lines.append([f"``{row['cell']}``", f"{row['size'][0]:.3f} x {row['size'][1]:.3f}",
                      row["pins"], row["ports"], len(row["extra"]) + len(row["missing"]), edges,
                      covered_text, row["joined"], row["inside"]])
    return table(["partition", "outline (um)", "signal pins", "netlist ports", "pins not matching a port",
                  "pins by edge and layer", "blocked over the outline", "top nets on two of its pins",
                  "top wires on M1 to M6 over it"], lines, [12, 12, 7, 7, 7, 20, 10, 8, 8])


def write_tables(path, build, buses, levels, floorplan, tracks, abstracts):
    digests = ", ".join(f"{name} {digest(level.def_path)}" for name, level in levels.items())
    lines = [f".. Generated by scripts/bus_plan.py (make bus-plan) from the routed netlists and DEFs of every level "
             f"in {build}/ (final.def sha256 {digests}) and the partitions' abstracts. Do not edit.", ""]
    lines += block("buses", bus_summary(buses))
    for bus in buses:
        tag = bus.name.replace(" ", "-")
        lines += block(f"{tag} pins", pin_table(bus))
        lines += block(f"{tag} stations", station_table(bus, floorplan))
        lines += block(f"{tag} repeaters", repeater_table(bus))
        lines += block(f"{tag} layers", layer_table(bus))
    lines += block("totals", bus_totals(buses, levels))
    lines += block("tracks", track_table(tracks, buses))
    lines += block("abstracts", abstract_table(abstracts))
    temporary = path + ".new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        abstracts = {}
        for cell in PARTITIONS:
            path = os.path.join(arguments.build, cell, "views", f"{cell}.lef")
            if not os.path.isfile(path):
                raise PlanError(f"{cell} has no abstract {path}")
            abstracts[cell] = Abstract(path)
        blocks = {cell: {name: pin["direction"] for name, pin in abstract.pins.items()}
                  for cell, abstract in abstracts.items()}
        levels = {name: Level(arguments.build, name, blocks) for name in ("hpcd_slice", "hpcd_xbar", "hpcd_top")}
        top = levels["hpcd_top"]
        buses = build_buses(top, levels, abstracts)
        for bus in buses:
            for hop in bus.hops():
                hop.level.check(hop, f"{bus.name} {hop.labels[0]} to {hop.labels[1]}".replace("``", ""))
        for bus in buses:
            if bus.bound is None:
                continue
            paths = [path for _, path in bus.paths if bus.name != "ingress" or path[0].source[0] is None]
            worst = max(cycles(bus, path) for path in paths)
            if worst > bus.bound:
                raise PlanError(f"{bus.name} takes {worst} cycles in the layout, bound {bus.bound}")
        floorplan = Floorplan(top, abstracts)
        tracks = track_use(top, floorplan, buses, arguments.tech_lef)
        feedthroughs = abstract_rows(top, levels, abstracts, floorplan)
        for row in feedthroughs:
            if row["extra"] or row["missing"] or row["joined"] or row["inside"] or row["covered"] != list(PARTITION_LAYERS):
                raise PlanError(f"{row['cell']} may carry a feedthrough: {len(row['extra']) + len(row['missing'])} pins "
                                f"not matching a port, {row['joined']} top nets on two of its pins, {row['inside']} top "
                                f"wires on M1 to M6 over it, blocked on {', '.join(row['covered']) or 'no layer'}")
        write_tables(arguments.out, arguments.build.rstrip("/"), buses, levels, floorplan, tracks, feedthroughs)
    except PlanError as error:
        print(f"FAIL bus plan: {error}")
        return 1
    print(f"PASS bus plan: {', '.join(f'{bus.name} {len(bus.paths)} ways' for bus in buses)}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
