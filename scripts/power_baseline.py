#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ("hpcd_slice", "hpcd_xbar", "hpcd_top")
COPIES = {"hpcd_slice": 4, "hpcd_xbar": 1}
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
TOLERANCE_MW = 0.002

# unit rules, first match wins
UNITS = {
    "hpcd_slice": [
        (r"^u_syndromes\.", "syndrome sets (u_syndromes)"),
        (r"^g_decoder\[\d+\]\.u_decoder\.", "decoders (u_decoder)"),
        (r"^g_decoder\[\d+\]\.u_lane\.|^credit\[", "correction lanes (u_lane)"),
        (r"^u_fold\.", "ingress fold (u_fold)"),
        (r"^u_flip\.|^fold_\w+_in(\[|$)|^flip_\w+_in(\[|$)|^decoding_(bank|loaded)(\[|$)",
         "fold and flip inputs, flip unit (u_flip)"),
        (r"^u_banks\..*\.u_macro$", "SRAMs, Liberty view"),
        (r"^u_banks\..*\.u_(read|write)_gate\.", "SRAM clock gates"),
        (r"^u_banks\.", "bank logic (u_banks)"),
        (r"^u_schedule\.", "component schedule (u_schedule)"),
        (r"^word_\w+(\[|$)", "ingress input registers (word_*)"),
        (r"^(reset_n|swap|decode|pass_limit|swap_bank|stop|quiet|discard|capture|unload|unload_addr|"
         r"unload_bank|busy|flag_loaded|stat_zero)(\[|$)", "frame control and status registers"),
    ],
    "hpcd_xbar": [
        (r"^g_lane\[\d+\]\.", "lane queues (g_lane)"),
        (r"^g_bank\[\d+\]\.", "bank arbiters and history (g_bank)"),
        (r"^g_port\[\d+\]\.", "fold and flip port registers (g_port)"),
        (r"^u_slots\.", "fold slots (u_slots)"),
        (r"^(reset_n|window|swap|flush|stat_\w+)(\[|$)", "window, control and status registers"),
    ],
    "hpcd_top": [
        (r"^u_ingress\.", "ingress stations (u_ingress)"),
        (r"^u_egress\.", "egress stations (u_egress)"),
        (r"^u_scheduler\.", "frame scheduler (u_scheduler)"),
        (r"^u_counters\.", "counters (u_counters)"),
        (r"^u_crossing\.", "ring crossing (u_crossing)"),
        (r"^u_ring_node\.", "ring node (u_ring_node)"),
        (r"^u_reset_control\.", "reset control (u_reset_control)"),
        (r"^u_slice\d$|^u_xbar$", "partition instances"),
    ],
}

# buffers that stand on a bus take the bus's row, whichever end of the chain shows it
STATION_BUS = {"ingress stations (u_ingress)": "ingress", "egress stations (u_egress)": "egress"}
BUS_PINS = [
    (r"^(in_data|in_valid|in_sof|ing_)", "ingress"),
    (r"^(out_data|out_valid|out_sof|out_uncorrectable|egr_)", "egress"),
    (r"^cor_", "corrections"),
    (r"^(fold_|flip_)", "folds and flips"),
    (r"^stat_", "status"),
]

CLOCK_TREE = r"^(clkbuf_|clkload|sram_clock_buffer)"
PHYSICAL = r"^(FILLER|TAP_|PHY_EDGE|DECAP|spare_)"
HOLD = r"^hold\d+$"
REPAIR = r"^(rebuffer|load_slew|max_length|wire|split)\d+$"
PORT_BUFFER = r"^port_buffer\d+$"
LOGIC = r"^(_\d+_|remap\d+)$"


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def close(a, b, tolerance=TOLERANCE_MW):
    return abs(a - b) <= tolerance + 1e-6 * max(abs(a), abs(b))


def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{path}: no power check ({error})")
    figures = {}
    for name in FIGURES:
        try:
            figures[name] = float(power["figures"][name]["value"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: power figure {name} missing")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total[0] if total else "")
    if not match:
        fail(f"{path}: power item 'total' missing or unparsed")
    parts = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw",
                                           "combinational_power_mw", "macro_power_mw"))
    if not close(parts, figures["power_mw"]):
        fail(f"{path}: clock, sequential, combinational and macro power give {parts:.4f} mW, "
             f"not power_mw {figures['power_mw']:.4f}")
    return {"figures": figures, "run": match.group(2), "mode": match.group(3), "corner": match.group(4),
            "notes": power.get("notes", []), "status": power.get("status")}


def read_instances(path):
    need(path)
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed power value")
            if not close(internal + switching + leakage, total, 1e-9):
                fail(f"{path}:{number}: parts do not add up to total_w")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    need(path)
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text().splitlines()
    tail = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), None)
    if tail is None or not any("set_power_pin_activity" in line for line in lines[tail:]):
        fail(f"{path}: the annotation loop at the end is missing")
    for number, line in enumerate(lines[:tail], start=1):
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line[:60]!r}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: unparsed activity value")
    if any("::so::activity(" in line and line.startswith("set ") for line in lines[tail:]):
        fail(f"{path}: activity entries after the annotation loop")
    if "clk" not in activity or activity["clk"][0] <= 0:
        fail(f"{path}: no activity on clk")
    return activity


def read_liberty(power_tcl):
    text = need(power_tcl).read_text()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        fail(f"{power_tcl}: no Liberty list")
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus|pg_pin)\s*\(\s*"?([^")]+?)"?\s*\)')
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        path = need(Path(name))
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "(" in line:
                    found = cell_pattern.match(line)
                    if found:
                        cell = cells.setdefault(found.group(1), {"pins": {}, "clocks": set(),
                                                                 "sequential": False, "gate": False})
                        pin = None
                        continue
                    found = pin_pattern.match(line)
                    if found and cell is not None:
                        pin = None if found.group(1) == "pg_pin" else found.group(2)
                        continue
                    if cell is not None and re.match(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                        cell["sequential"] = True
                if cell is None:
                    continue
                if "direction" in line and pin is not None:
                    found = re.match(r'^\s*direction\s*:\s*"?(\w+)', line)
                    if found:
                        cell["pins"][pin] = found.group(1)
                        cell["pins"][re.sub(r"\[\d+\]$", "", pin)] = found.group(1)
                elif "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                elif pin is not None and re.match(r"^\s*clock\s*:\s*true", line):
                    cell["clocks"].add(pin)
    for cell in cells.values():
        if cell["gate"]:
            cell["sequential"] = False
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$\[\]:']*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|[.(){},;\[\]:]")


def read_netlist(path, cells):
    need(path)
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances, ports = {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            continue
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                fail(f"{path}: unparsed port declaration {statement[:60]!r}")
            name = match.group(4)
            if match.group(2):
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = head
            else:
                ports[name] = head
            continue
        if head == "wire":
            continue
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{path}: unparsed statement {statement[:60]!r}")
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = []
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                fail(f"{path}: unparsed connection in {name}")
            pin = tokens[index + 1]
            index += 3
            nets = []
            if tokens[index] == "{":
                index += 1
                while tokens[index] != "}":
                    if tokens[index] != ",":
                        nets.append(tokens[index].lstrip("\\"))
                    index += 1
                index += 1
            elif tokens[index] != ")":
                nets.append(tokens[index].lstrip("\\"))
                index += 1
            if tokens[index] != ")":
                fail(f"{path}: unparsed connection {pin} in {name}")
            index += 1
            for position, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                pins.append((bit, pin, net))
        if pins and cell not in cells:
            fail(f"{path}: cell {cell} of {name} is in no Liberty of the power check")
        connected = []
        for bit, pin, net in pins:
            direction = cells[cell]["pins"].get(bit) or cells[cell]["pins"].get(pin)
            if direction is None:
                fail(f"{path}: pin {pin} of {cell} has no direction")
            connected.append((bit, net, direction))
        instances[name] = (cell, connected)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


class Graph:
    def __init__(self, instances, ports):
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in instances.items():
            for pin, net, direction in pins:
                if re.match(r"^\d+'", net):
                    continue
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def outputs(self, name):
        return [net for pin, net, direction in self.instances[name][1] if direction == "output"]

    def inputs(self, name):
        return [net for pin, net, direction in self.instances[name][1] if direction != "output"]


def bus_of_pin(pin):
    pin = re.sub(r"^s\d_", "", pin)
    for pattern, bus in BUS_PINS:
        if re.match(pattern, pin):
            return bus
    return None


def named_unit(level, name):
    base = name.split("$")[0]
    for pattern, unit in UNITS[level]:
        if re.search(pattern, base):
            return unit
    return None


def classify(level, rows, graph, cells):
    floating = {}
    unit_of = {}
    for name, cell, *_ in rows:
        if re.match(CLOCK_TREE, name):
            unit_of[name] = "clock tree buffers"
        elif re.match(PHYSICAL, name) or cell.startswith(("TIEHI", "TIELO", "FILLER", "TAPCELL", "DECAP")):
            unit_of[name] = "tie, spare, filler and tap cells"
        elif re.match(HOLD, name) or re.match(REPAIR, name) or re.match(PORT_BUFFER, name):
            floating[name] = "buffer"
        elif re.match(LOGIC, name):
            floating[name] = "logic"
        else:
            unit_of[name] = named_unit(level, name) or "other"
    for name in floating:
        if name not in graph.instances:
            fail(f"{level}: {name} is in the power table but not in the netlist")

    def endpoint(node):
        kind, pin = node
        if kind == "port":
            bus = bus_of_pin(pin)
            return f"{bus} bus buffers" if bus else None
        if kind in floating:
            return None
        if graph.instances[kind][0] in COPIES:
            bus = bus_of_pin(pin)
            return f"{bus} bus buffers" if bus else None
        unit = unit_of.get(kind) or named_unit(level, kind)
        if unit in ("clock tree buffers", "tie, spare, filler and tap cells"):
            return None
        # logic in front of an SRAM belongs to the bank logic, not to the macro's own row
        if unit == "SRAMs, Liberty view":
            return "bank logic (u_banks)"
        return unit

    def walk(start, downstream, through):
        found = Counter()
        seen = {start}
        queue = [start]
        while queue:
            name = queue.pop()
            nets = graph.outputs(name) if downstream else graph.inputs(name)
            for net in nets:
                nodes = graph.loads.get(net, []) if downstream else [graph.driver.get(net)]
                for node in nodes:
                    if node is None:
                        continue
                    if node[0] in floating and floating[node[0]] in through:
                        if node[0] not in seen:
                            seen.add(node[0])
                            queue.append(node[0])
                        continue
                    unit = endpoint(node)
                    if unit:
                        found[unit] += 1
        return found

    for name, kind in floating.items():
        if kind == "buffer":
            ends = walk(name, True, ("buffer",)) + walk(name, False, ("buffer",))
            buses = sorted(unit for unit in ends if unit.endswith("bus buffers"))
            stations = sorted(STATION_BUS[unit] + " bus buffers" for unit in ends if unit in STATION_BUS)
            if buses or stations:
                unit_of[name] = (buses or stations)[0]
            elif re.match(HOLD, name):
                unit_of[name] = "hold buffers"
            elif re.match(PORT_BUFFER, name):
                unit_of[name] = "port buffers, other ports"
            else:
                unit_of[name] = "repair buffers"
        else:
            ends = walk(name, True, ("logic", "buffer"))
            if not ends:
                ends = walk(name, False, ("logic", "buffer"))
            unit_of[name] = ends.most_common(1)[0][0] if ends else "other"
    return unit_of, floating


def clock_roots(graph, cells):
    cache = {}

    def root(net):
        path = []
        while net not in cache:
            path.append(net)
            node = graph.driver.get(net)
            if node is None:
                result = ("none", net)
                break
            if node[0] == "port":
                result = ("port", node[1])
                break
            cell = cells[graph.instances[node[0]][0]]
            if cell["gate"]:
                result = ("gate", node[0])
                break
            inputs = graph.inputs(node[0])
            if len(inputs) != 1 or len(graph.outputs(node[0])) != 1 or cell["sequential"]:
                result = ("cell", node[0])
                break
            net = inputs[0]
        else:
            result = cache[net]
        for visited in path:
            cache[visited] = result
        return result

    registers = {}
    for name, (cell_name, pins) in graph.instances.items():
        cell = cells.get(cell_name)
        if not cell or not cell["sequential"]:
            continue
        clock_nets = [net for pin, net, direction in pins if pin in cell["clocks"]]
        if len(clock_nets) != 1:
            continue
        registers[name] = root(clock_nets[0])
    return registers


def table(headers, rows, align=None):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) if rows else len(headers[column])
              for column in range(len(headers))]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def macro_adder(config, level):
    path = need(config / f"{level}.toml")
    adder = {}
    pending = [path]
    while pending:
        current = pending.pop()
        data = tomllib.loads(need(current).read_text())
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            adder[cell] = float(value)
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(config.parent / include)
    return adder


def toggles(activity, names, cycle_rate):
    values = [activity[name][0] / cycle_rate for name in names]
    return sum(values) / len(values), max(values)


def analyse(args):
    out = []
    reports = {level: read_report(args.signoff / level) for level in LEVELS}
    corners = {(report["corner"], report["mode"], report["run"]) for report in reports.values()}
    if len(corners) != 1:
        fail(f"the levels' power checks differ in corner, mode or run: {sorted(corners)}")
    corner, mode, run = corners.pop()

    units, gates, registers_total, sram_ports = {}, {}, {}, []
    activities = {}
    for level in LEVELS:
        folder = args.signoff / level
        rows = read_instances(folder / "power" / "instances.tsv")
        activity = read_activity(folder / "activity" / "activity.tcl")
        activities[level] = activity
        cells = read_liberty(folder / "power" / "power.tcl")
        instances, ports = read_netlist(args.build / level / "final.v", cells)
        graph = Graph(instances, ports)
        unit_of, floating = classify(level, rows, graph, cells)
        figures = reports[level]["figures"]

        # power by unit
        power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, cell, internal, switching, leakage, total in rows:
            entry = power[unit_of[name]]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
        for column, figure in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
            listed = sum(entry[column] for entry in power.values())
            if not close(listed, figures[figure]):
                fail(f"{level}: instances give {listed:.4f} mW where {figure} is {figures[figure]:.4f}")
        listed = sum(entry[4] for entry in power.values())
        residual = figures["power_mw"] - listed
        if level == "hpcd_top":
            partitions = Counter(cell for name, cell, *_ in rows if cell in COPIES)
            expected = 0.0
            for partition, count in sorted(partitions.items()):
                if count != COPIES[partition]:
                    fail(f"hpcd_top: {count} instances of {partition}, expected {COPIES[partition]}")
                own = reports[partition]["figures"]["power_mw"]
                # the note gives the figure to four digits, without trailing zeros
                stated = [float(match.group(1)) for note in reports[level]["notes"]
                          for match in [re.search(rf"{partition} counts with the ([0-9.]+) mW", note)] if match]
                if not any(abs(value - own) <= 0.0005 * own for value in stated):
                    fail(f"hpcd_top: no note says that {partition} counts with its own run's {own:.2f} mW")
                power[f"{count} x {partition}, own runs"] = [count, 0.0, 0.0, 0.0, own * count]
                expected += own * count
            if not close(residual, expected) or not close(figures["macro_power_mw"], expected):
                fail(f"hpcd_top: power_mw less the top's cells is {residual:.4f} mW, "
                     f"macro_power_mw {figures['macro_power_mw']:.4f}, partitions {expected:.4f}")
        else:
            adder = macro_adder(args.config, level)
            macros = Counter(cell for name, cell, *_ in rows if cell in adder)
            expected = sum(adder[cell] * count for cell, count in macros.items())
            if not close(residual, expected):
                fail(f"{level}: power_mw exceeds the instances by {residual:.4f} mW, "
                     f"power.macro_mw accounts for {expected:.4f}")
            for cell, count in macros.items():
                power["SRAMs, power.macro_mw"] = [count, 0.0, 0.0, 0.0, adder[cell] * count]
        total = sum(entry[4] for entry in power.values())
        if not close(total, figures["power_mw"]):
            fail(f"{level}: units add up to {total:.4f} mW, not {figures['power_mw']:.4f}")
        units[level] = dict(power)

        # clock gating
        roots = clock_roots(graph, cells)
        registers_total[level] = roots
        for name, (cell_name, pins) in instances.items():
            if cells[cell_name]["gate"]:
                clocked = sorted(register for register, root in roots.items() if root == ("gate", name))
                try:
                    enable = activity[f"{name}.ENA"][1]
                    opened = activity[f"{name}.GCLK"][0] / activity[f"{name}.CLK"][0]
                except KeyError as error:
                    fail(f"{level}: no activity on {error} of clock gate {name}")
                gates.setdefault(level, []).append((name, clocked, enable, opened))
            elif not cells[cell_name]["sequential"] and cells[cell_name]["clocks"] and cell_name not in COPIES:
                for pin in sorted(cells[cell_name]["clocks"]):
                    key = f"{name}.{pin}"
                    if key not in activity:
                        fail(f"{level}: no activity on {key}")
                    sram_ports.append((level, name, pin, activity[key][0] / activity["clk"][0]))
        for name, (cell_name, pins) in instances.items():
            if cell_name.startswith("fakeregfile"):
                for pin in ("ren_in", "wen_in"):
                    key = f"{name}.{pin}"
                    if key not in activity:
                        fail(f"{level}: no activity on {key}")
                    sram_ports.append((level, name, pin, activity[key][1]))
        floating_count = Counter(unit_of[name] for name in floating)
        units[level]["_floating"] = floating_count

    # power tables
    out.append(f".. power of run {run}, mode {mode}, corner {corner}, "
               f"from {args.signoff}\n")
    summary = []
    for level in LEVELS:
        figures = reports[level]["figures"]
        summary.append([level] + [f"{figures[name]:.2f}" for name in FIGURES])
    out.append(table(["level", "total", "clock", "sequential", "combinational", "macro",
                      "internal", "switching", "leakage"], summary))
    out.append("")

    whole = []
    for level in LEVELS:
        total = reports[level]["figures"]["power_mw"]
        own = total - sum(entry[4] for unit, entry in units[level].items()
                          if unit != "_floating" and " x hpcd_" in unit)
        rows = []
        for unit, entry in sorted(((unit, entry) for unit, entry in units[level].items() if unit != "_floating"),
                                  key=lambda item: -item[1][4]):
            if entry[4] == 0 and unit != "other":
                continue
            rows.append([unit, entry[0], f"{entry[4]:.3f}", f"{100 * entry[4] / total:.1f}",
                         units[level]["_floating"].get(unit, 0)])
            if " x hpcd_" not in unit:
                whole.append((level, unit, entry[4] * COPIES.get(level, 1)))
        rows.append(["total", sum(entry[0] for unit, entry in units[level].items() if unit != "_floating"),
                     f"{total:.3f}", "100.0", ""])
        out.append(f"{level} ({own:.2f} mW in its own cells)\n")
        out.append(table(["unit", "cells", "mW", "%", "placed by rule"], rows))
        out.append("")

    block = reports["hpcd_top"]["figures"]["power_mw"]
    if not close(sum(power for _, _, power in whole), block):
        fail(f"the whole block's units add up to {sum(p for _, _, p in whole):.4f} mW, not {block:.4f}")
    rows = [[level.replace("hpcd_", "") + (" x4" if level == "hpcd_slice" else ""), unit, f"{power:.2f}",
             f"{100 * power / block:.1f}"] for level, unit, power in sorted(whole, key=lambda item: -item[2])[:12]]
    rest = sum(power for _, _, power in sorted(whole, key=lambda item: -item[2])[12:])
    rows.append(["all", "other rows", f"{rest:.2f}", f"{100 * rest / block:.1f}"])
    rows.append(["all", "block", f"{block:.2f}", "100.0"])
    out.append("whole block (4 slices, crossbar, top cells)\n")
    out.append(table(["level", "unit", "mW", "%"], rows, ["<", "<", ">", ">"]))
    out.append("")

    # whole block by function
    functions = [
        ("SRAMs (Liberty view and power.macro_mw)", r"^SRAMs"),
        ("ingress broadcast", r"^ingress"),
        ("clock tree buffers", r"^clock tree"),
        ("syndrome sets", r"^syndrome"),
        ("egress returns", r"^egress"),
        ("ingress fold", r"^ingress fold"),
    ]
    grouped = defaultdict(float)
    for level, unit, power in whole:
        label = next((name for name, pattern in functions
                      if re.match(pattern, unit) and not (name == "ingress broadcast" and "fold" in unit)),
                     "everything else")
        grouped[label] += power
    rows = [[label, f"{power:.2f}", f"{100 * power / block:.1f}"]
            for label, power in sorted(grouped.items(), key=lambda item: -item[1])]
    rows.append(["block", f"{block:.2f}", "100.0"])
    out.append("whole block by function, all levels\n")
    out.append(table(["function", "mW", "%"], rows))
    out.append("")

    # gating
    rows = []
    for level in LEVELS:
        roots = registers_total[level]
        gated = sum(1 for root in roots.values() if root[0] == "gate")
        ungated = Counter(root[1] for root in roots.values() if root[0] == "port")
        odd = sum(1 for root in roots.values() if root[0] not in ("gate", "port"))
        rows.append([level, len(roots), gated, f"{100 * gated / max(len(roots), 1):.1f}",
                     len(gates.get(level, [])), ", ".join(f"{port} {count}" for port, count in sorted(ungated.items())),
                     odd])
    out.append(table(["level", "registers", "behind a gate", "%", "gates", "straight from port", "other root"],
                     rows))
    out.append("")

    groups = defaultdict(list)
    for level in LEVELS:
        for name, clocked, enable, opened in gates.get(level, []):
            groups[(level, re.sub(r"\[\d+\]", "[*]", name))].append((len(clocked), enable, opened))
    rows = []
    for (level, pattern), members in sorted(groups.items()):
        counts = sorted({count for count, _, _ in members})
        opens = [opened for _, _, opened in members]
        enables = [enable for _, enable, _ in members]
        rows.append([level, pattern.replace(".u_cell", ""), len(members), "/".join(map(str, counts)),
                     f"{sum(enables) / len(enables):.3f}", f"{min(opens):.3f}", f"{sum(opens) / len(opens):.3f}",
                     f"{max(opens):.3f}"])
    out.append(table(["level", "gates", "count", "registers each", "enable high", "open min", "open mean",
                      "open max"], rows, ["<", "<", ">", ">", ">", ">", ">", ">"]))
    out.append("")

    if args.gates:
        rows = []
        for level in LEVELS:
            for name, clocked, enable, opened in gates.get(level, []):
                common = re.sub(r"\[\d+\](?=[^\[]*$)", "[*]", clocked[0]) if clocked else "none"
                rows.append([level, name.replace(".u_cell", ""), len(clocked), common, f"{enable:.3f}",
                             f"{opened:.3f}"])
        out.append(table(["level", "gate", "registers", "first register", "enable high", "open"], rows,
                         ["<", "<", ">", "<", ">", ">"]))
        out.append("")

    rows = []
    for level, name, pin, value in sram_ports:
        rows.append([name.replace(".u_sram.u_macro", ""), pin, f"{value:.3f}"])
    out.append(table(["SRAM (hpcd_slice)", "pin", "clock rate or duty"], rows, ["<", "<", ">"]))
    out.append("")

    # bus toggles
    top = activities["hpcd_top"]
    cycle_rate = top["clk"][0] / 2
    buses = [
        ("``in_data`` (top port)", r"^in_data\[\d+\]$"),
        ("``ing_data`` (slice pins)", r"^u_slice\d\.ing_data\[\d+\]$"),
        ("``ing_`` control (slice and crossbar pins)", r"^u_(slice\d|xbar)\.ing_(?!data)\w+(\[\d+\])?$"),
        ("``egr_data`` (slice pins)", r"^u_slice\d\.egr_data\[\d+\]$"),
        ("``out_data`` (top port)", r"^out_data\[\d+\]$"),
        ("``cor_`` lanes (slice pins)", r"^u_slice\d\.cor_(valid|component|position|time)(\[\d+\])?$"),
        ("``cor_credit`` (slice pins)", r"^u_slice\d\.cor_credit(\[\d+\])?$"),
        ("``fold_`` (slice pins)", r"^u_slice\d\.fold_\w+(\[\d+\])?$"),
        ("``flip_`` (slice pins)", r"^u_slice\d\.flip_\w+(\[\d+\])?$"),
    ]
    rows = []
    for label, pattern in buses:
        names = [name for name in top if re.match(pattern, name)]
        if not names:
            fail(f"hpcd_top: no activity for the bus {label}")
        mean, peak = toggles(top, names, cycle_rate)
        duty = sum(top[name][1] for name in names) / len(names)
        rows.append([label, len(names), f"{mean:.3f}", f"{peak:.3f}", f"{duty:.3f}"])
    out.append(table(["bus", "bits", "toggles per bit and cycle, mean", "max", "high"], rows))
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power baseline tables from the sign-off reports.")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--config", type=Path, default=Path("signoff"))
    parser.add_argument("--gates", action="store_true", help="list every clock gate")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        text = analyse(args)
    except Failure as error:
        print(f"FAIL power baseline: {error}", file=sys.stderr)
        return 1
    if args.out:
        args.out.write_text(text)
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
