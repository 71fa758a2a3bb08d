#!/usr/bin/env python3
"""Usage: scan_chains.py [--build DIR] [--spec FILE] [--cycles-over N] --out DIR LEVEL"""

import argparse
import os
import re
import sys

LEVELS = {"slice": "hpcd_slice", "crossbar": "hpcd_xbar", "top": "hpcd_top"}
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACRO_MODELS = {"fakeregfile_128x64": "rtl/macros/fakeregfile_128x64.sv"}
CLOCK_PORTS = ("clk", "ring_clk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "ring_rst_n")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")


class Failure(Exception):
    pass


# cell models
def read_models(directory):
    ports = {}
    for name in CELL_MODELS:
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            raise Failure(f"cell model {path} is missing")
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            module, order, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = (kind, 0, 0)
            ports[module] = {"order": [pin.strip() for pin in order.split(",")], "pins": directions}
    return ports


def read_sv_ports(path):
    directions = {}
    for kind, width, name in re.findall(r"\b(input|output)\s+logic\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", open(path).read()):
        msb, lsb = (int(bound) for bound in re.findall(r"\d+", width)) if width else (0, 0)
        directions[name] = (kind, msb, lsb)
    return {"pins": directions}


# netlist
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: ends too early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise Failure(f"{self.path}: '{expected}' expected, found '{token}' at token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        self.take("module")
        self.module = self.name()
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            else:
                self.instance()

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self):
        kind = self.take()
        bounds = self.range()
        while True:
            net = self.name()
            if bounds:
                self.widths[net] = bounds
            if kind != "wire":
                self.ports[net] = (kind, *(bounds or (0, 0)))
            if self.take() == ";":
                break

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if self.peek() == ")":
            return []
        token = self.take()
        if "'" in token:
            return [f"const:{token}"] * int(token.split("'")[0] or 1)
        net = token[1:] if token.startswith("\\") else token
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{net}[{index}]"]
        if net in self.widths:
            msb, lsb = self.widths[net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        return [net]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        for target, source in zip(left, right):
            self.instances[f"assign:{target}"] = {"master": "assign", "pins": {"A": source, "Y": target}}

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = {"master": master, "pins": pins}


# chain tracing
def kind_of(master):
    if master == "assign" or re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if re.match(r"SDF", master):
        return "flop"
    if re.match(r"(DHL|DLL)", master):
        return "latch"
    if master.startswith("ICG"):
        return "gate"
    return None


class Level:
    def __init__(self, netlist, libraries, partitions):
        self.netlist = netlist
        self.partitions = partitions
        self.driver = {}
        self.pins = {}
        for port, (kind, msb, lsb) in netlist.ports.items():
            if kind == "input":
                for bit in bits(port, msb, lsb, port in netlist.widths):
                    self.driver[bit] = ("port", bit)
        for name, instance in netlist.instances.items():
            master = instance["master"]
            library = libraries.get(master)
            if library is None and master != "assign":
                raise Failure(f"{netlist.path}: no model or netlist of {master} ({name})")
            mapped = {}
            for pin, nets in instance["pins"].items():
                if master == "assign":
                    mapped[pin] = nets if isinstance(nets, str) else nets[0]
                    continue
                if pin not in library["pins"]:
                    raise Failure(f"{netlist.path}: {master} has no pin {pin} ({name})")
                kind, msb, lsb = library["pins"][pin]
                names = bits(pin, msb, lsb, pin in library.get("buses", ()))
                if nets and len(nets) != len(names):
                    raise Failure(f"{netlist.path}: {name} pin {pin} takes {len(names)} bits, has {len(nets)}")
                for bit, net in zip(names, nets):
                    mapped[bit] = net
                    if kind == "output":
                        self.driver[net] = (name, bit)
            if master == "assign":
                self.driver[mapped["Y"]] = (name, "Y")
            self.pins[name] = mapped
        self.sources = {}

    def master(self, name):
        return self.netlist.instances[name]["master"]

    def source(self, net, through_gates):
        """the port that drives a net through buffers and inverters, and whether it arrives inverted"""
        key = (net, through_gates)
        if key in self.sources:
            return self.sources[key]
        inverted = 0
        seen = set()
        result = (f"undriven net {net}", 0)
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                break
            name, pin = driver
            if name == "port":
                result = (pin, inverted % 2)
                break
            kind = kind_of(self.master(name))
            if kind == "inverter":
                inverted += 1
            if kind in ("buffer", "inverter"):
                net = self.pins[name]["A"]
            elif kind == "gate" and through_gates:
                net = self.pins[name]["CLK"]
            else:
                result = (f"{self.master(name)} {name}", inverted % 2)
                break
        self.sources[key] = result
        return result

    def trace(self, port):
        """the chain that ends at scan_out[port], walked back from its end"""
        net = f"scan_out[{port}]"
        stages = []
        inversions = 0
        lockups = 0
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"scan_out[{port}] closes a loop at net {net}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise Failure(f"scan_out[{port}]: net {net} has no driver")
            name, pin = driver
            if name == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if not match:
                    raise Failure(f"scan_out[{port}] goes back to port {pin}, not to a scan input")
                start = int(match.group(1))
                break
            master = self.master(name)
            kind = kind_of(master)
            if master in self.partitions:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise Failure(f"scan_out[{port}] comes from pin {pin} of {name}, not a scan output")
                inner = self.partitions[master][int(match.group(1))]
                stages.append(("partition", name, inner))
                inversions += inner["inversions"]
                lockups += inner["lockups"]
                net = self.pins[name][f"scan_in[{inner['start']}]"]
            elif kind == "flop" and pin == "QN":
                stages.append(("flop", name, None))
                inversions += 1
                net = self.pins[name]["SI"]
            elif kind == "latch":
                lockups += 1
                net = self.pins[name]["D"]
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.pins[name]["A"]
            else:
                raise Failure(f"scan_out[{port}] runs through {master} {name} pin {pin}")
        stages.reverse()
        clocks = set()
        enables = set()
        flops = 0
        through = []
        for kind, name, inner in stages:
            if kind == "flop":
                flops += 1
                clocks.add(self.source(self.pins[name]["CLK"], True)[0])
                enables.add(self.source(self.pins[name]["SE"], False))
            else:
                flops += inner["flops"]
                through.append(f"{name} chain {inner['port']}")
                for clock in inner["clocks"]:
                    clocks.add(self.source(self.pins[name][clock], True)[0] if clock in self.pins[name] else clock)
                for enable, inverted in inner["enables"]:
                    found, more = self.source(self.pins[name][enable], False) if enable in self.pins[name] else (enable, 0)
                    enables.add((found, (inverted + more) % 2))
        members = [name for kind, name, _ in stages if kind == "flop"]
        return {"port": port, "start": start, "flops": flops, "members": members, "inversions": inversions,
                "lockups": lockups, "clocks": sorted(clocks), "enables": sorted(enables), "through": through}

    def scan_flops(self):
        return {name for name, instance in self.netlist.instances.items() if kind_of(instance["master"]) == "flop"}


def bits(name, msb, lsb, bus):
    if not bus:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def scan_ports(netlist):
    kind, msb, lsb = netlist.ports.get("scan_out", (None, 0, 0))
    if kind != "output":
        raise Failure(f"{netlist.path} has no scan_out port")
    return list(range(min(msb, lsb), max(msb, lsb) + 1))


def trace_level(module, build, libraries, done):
    path = os.path.join(build, module, "final.v")
    if not os.path.isfile(path):
        raise Failure(f"{module} has no netlist {path}")
    netlist = Netlist(path)
    if netlist.module != module:
        raise Failure(f"{path} holds module {netlist.module}, not {module}")
    partitions = {}
    for instance in netlist.instances.values():
        master = instance["master"]
        if master in LEVELS.values() and master not in done:
            done[master] = trace_level(master, build, libraries, done)
        if master in done:
            partitions[master] = {chain["port"]: chain for chain in done[master]["chains"]}
            libraries[master] = {"pins": done[master]["netlist"].ports,
                                 "buses": set(done[master]["netlist"].widths)}
    level = Level(netlist, libraries, partitions)
    chains = [level.trace(port) for port in scan_ports(netlist)]
    return {"netlist": netlist, "level": level, "chains": chains, "partitions": partitions}


# the table of the specification
def read_specification(path):
    text = open(path).read()
    section = re.search(r"^Scan and clock gating\n=+\n(.*?)(?=^\S[^\n]*\n=+\n)", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no section 'Scan and clock gating'")
    rows = []
    in_table = 0
    for line in section.group(1).splitlines():
        if re.fullmatch(r"=+( +=+)+", line.strip()):
            in_table += 1
            continue
        if in_table == 2 and line.strip():
            cells = re.split(r"\s{2,}", line.strip())
            if len(cells) != 5:
                raise Failure(f"unparsed row of the scan table: {line.strip()}")
            level, count, clock, ports, flops = cells
            bounds = re.fullmatch(r"(\d+)(?: to (\d+))?", flops)
            if level not in LEVELS or not count.isdigit() or not bounds:
                raise Failure(f"unparsed row of the scan table: {line.strip()}")
            low = int(bounds.group(1))
            rows.append({"level": LEVELS[level], "chains": int(count), "clock": clock.strip("`"),
                         "ports": ports, "low": low, "high": int(bounds.group(2) or low)})
    if not rows:
        raise Failure(f"no scan table in the section 'Scan and clock gating' of {path}")
    return rows


def top_ports(row, instance):
    """the top-level scan ports of a row, for one instance of a partition or for the top itself"""
    text = row["ports"]
    match = re.fullmatch(r"``scan_in\[(\d+)s\+c\]`` for \w+ s, chain c", text)
    if match:
        index = int(re.search(r"(\d+)$", instance).group(1))
        return [int(match.group(1)) * index + chain for chain in range(row["chains"])]
    match = re.fullmatch(r"``scan_in\[(\d+)(?::(\d+))?\]``", text)
    if match:
        high = int(match.group(1))
        low = int(match.group(2) or high)
        return list(range(low, high + 1))
    raise Failure(f"unparsed ports of the scan table: {text}")


def compare(module, traced, rows):
    misses = []
    chains = traced["chains"]
    if module != "hpcd_top":
        groups = [(row, [chain for chain in chains if not chain["through"]], None) for row in rows
                  if row["level"] == module]
    else:
        groups = []
        for row in rows:
            if row["level"] == module:
                members = [chain for chain in chains if not chain["through"] and row["clock"] in chain["clocks"]]
                groups.append((row, members, top_ports(row, "")))
                continue
            for name, instance in traced["netlist"].instances.items():
                if instance["master"] == row["level"]:
                    members = [chain for chain in chains if chain["through"] and chain["through"][0].startswith(name + " ")]
                    groups.append((row, members, top_ports(row, name)))
    if not groups:
        misses.append(f"the specification has no scan row for {module}")
    grouped = set()
    for row, members, ports in groups:
        label = f"{row['level']} on {row['clock']}" + (f", ports {ports}" if ports else "")
        if len(members) != row["chains"]:
            misses.append(f"{label}: {len(members)} chains found, {row['chains']} specified")
        if ports is not None and sorted(chain["port"] for chain in members) != ports:
            misses.append(f"{label}: chains on ports {sorted(chain['port'] for chain in members)}")
        for chain in members:
            grouped.add(chain["port"])
            if not row["low"] <= chain["flops"] <= row["high"]:
                span = str(row["low"]) if row["low"] == row["high"] else f"{row['low']} to {row['high']}"
                misses.append(f"chain {chain['port']}: {chain['flops']} flops, {span} specified")
            if chain["clocks"] != [row["clock"]]:
                misses.append(f"chain {chain['port']}: clocked by {', '.join(chain['clocks'])}, not {row['clock']} alone")
    for chain in chains:
        if chain["start"] != chain["port"]:
            misses.append(f"chain {chain['port']}: scan_out[{chain['port']}] is fed from scan_in[{chain['start']}]")
        if chain["enables"] != [("scan_en", 0)]:
            misses.append(f"chain {chain['port']}: enabled by {chain['enables']}, not by scan_en alone")
        if len(chain["through"]) > 1 or (chain["through"] and chain["members"]):
            misses.append(f"chain {chain['port']}: mixes flops of {module} with {', '.join(chain['through'])}")
        if chain["port"] not in grouped:
            misses.append(f"chain {chain['port']}: matches no row of the specification")
    return misses


# testbench
def write_bench(path, netlist, chains, cycles):
    ports = sorted(chain["port"] for chain in chains)
    by_port = {chain["port"]: chain for chain in chains}
    width = max(ports) + 1
    clocks = [port for port in CLOCK_PORTS if port in netlist.ports]
    lines = ["`timescale 1ns/1ps", "", "module scan_bench;", ""]
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(by_port[port]["flops"]) for port in range(width)) + "};")
    lines.append("  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(by_port[port]["inversions"] % 2) for port in range(width)) + "};")
    lines.append("")
    for port in clocks:
        lines.append(f"  logic {port} = 1'b0;")
    for port in HELD_HIGH:
        if port in netlist.ports:
            lines.append(f"  logic {port} = 1'b1;")
    lines.append(f"  logic [{width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append("  logic pattern [CHAINS][CYCLES];")
    lines.append("  logic seen [CHAINS][CYCLES];")
    lines.append("  int failed = 0;")
    lines.append("")
    lines.append("  // shift mode, both clocks at 100 MHz")
    lines.append("  always #5 begin")
    for port in clocks:
        lines.append(f"    {port} = ~{port};")
    lines.append("  end")
    lines.append("")
    connections = []
    for port, (kind, msb, lsb) in netlist.ports.items():
        if port in clocks or port in HELD_HIGH or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("""
  // a different pseudo-random pattern for every chain, so that crossed chains show
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'ha300_0001 : 32'h0);
      end
    end
  end

  // Inputs change and outputs are sampled at the falling edge, half a period from the
  // shift edge, so the zero-delay netlist has no race with the bench.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      check(chain);
    if (failed)
      $display("FAIL scan shift MODULE: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("PASS scan shift MODULE: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    $finish;
  end

  function automatic bit agrees(int chain, int delay, bit inverted, int from, int upto);
    for (int cycle = from; cycle < upto; cycle++)
      if (seen[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted))
        return 0;
    return 1;
  endfunction

  task automatic check(int chain);
    int length = LENGTH[chain];
    int unknown = 0;
    int wrong = 0;
    int first = -1;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if ($isunknown(seen[chain][cycle]))
        unknown++;
      else if (seen[chain][cycle] !== (pattern[chain][cycle - length] ^ INVERTED[chain]))
        wrong++;
      if (first < 0 && seen[chain][cycle] !== (pattern[chain][cycle - length] ^ INVERTED[chain]))
        first = cycle;
    end
    if (unknown == 0 && wrong == 0) begin
      $display("PASS chain %0d: %0d bits back after %0d cycles%s", chain, CYCLES - length, length,
               INVERTED[chain] ? ", inverted" : "");
      return;
    end
    failed++;
    $display("FAIL chain %0d: %0d unknown and %0d wrong of %0d bits after %0d cycles, first at cycle %0d",
             chain, unknown, wrong, CYCLES - length, length, first);
    for (int delay = 0; delay < CYCLES - 64; delay++)
      for (int inverted = 0; inverted < 2; inverted++)
        if (agrees(chain, delay, inverted, delay, delay + 64) && agrees(chain, delay, inverted, delay, CYCLES)) begin
          $display("     chain %0d gives the pattern back after %0d cycles%s", chain, delay, inverted ? ", inverted" : "");
          return;
        end
    $display("     chain %0d never gives the pattern back", chain);
  endtask

endmodule""".replace("MODULE", netlist.module))
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def write_aliases(path, used, models):
    """the low- and super-low-threshold twins of the kit's cells, which have models for one threshold only"""
    with open(path, "w") as aliases:
        for master in sorted(used):
            twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
            if twin == master or master in models:
                continue
            if twin not in models:
                raise Failure(f"no cell model for {master}")
            order = models[twin]["order"]
            pins = models[twin]["pins"]
            aliases.write(f"module {master} ({', '.join(order)});\n")
            for pin in order:
                aliases.write(f"  {pins[pin][0]} {pin};\n")
            aliases.write(f"  {twin} base ({', '.join(f'.{pin}({pin})' for pin in order)});\n")
            aliases.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS.values()))
    parser.add_argument("--build", default="build")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles-over", type=int, default=128,
                        help="pattern bits beyond the longest chain")
    arguments = parser.parse_args()
    module = arguments.level
    os.makedirs(arguments.out, exist_ok=True)

    try:
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
        models = read_models(kit)
        libraries = {master: {"pins": model["pins"]} for master, model in models.items()}
        for master, model in models.items():
            if master.endswith("_ASAP7_75t_R"):
                for threshold in ("L", "SL"):
                    libraries.setdefault(master[:-1] + threshold, {"pins": model["pins"]})
        for master, path in MACRO_MODELS.items():
            libraries[master] = read_sv_ports(path)
            libraries[master]["buses"] = {pin for pin, (_, msb, lsb) in libraries[master]["pins"].items() if msb != lsb}
        done = {}
        traced = trace_level(module, arguments.build, libraries, done)
        rows = read_specification(arguments.spec)
    except Failure as failure:
        print(f"FAIL scan chains {module}: {failure}")
        return 1

    misses = compare(module, traced, rows)
    level = traced["level"]
    gates = [name for name, instance in traced["netlist"].instances.items() if kind_of(instance["master"]) == "gate"]
    for name in gates:
        enable = level.source(level.pins[name]["SE"], False)
        if enable != ("scan_en", 0):
            misses.append(f"clock gate {name} takes its test enable from {enable[0]}, not scan_en")
    flops = level.scan_flops()
    stitched = {name for chain in traced["chains"] for name in chain["members"]}
    if sum(len(chain["members"]) for chain in traced["chains"]) != len(stitched):
        misses.append("some scan flops are on more than one chain")
    if stitched != flops:
        misses.append(f"{len(flops - stitched)} of {len(flops)} scan flops of {module} are on no chain")

    report = os.path.join(arguments.out, "chains.txt")
    with open(report, "w") as table:
        table.write("chain\tclock\tflops\tinversions\tlockups\tthrough\n")
        for chain in traced["chains"]:
            table.write(f"{chain['port']}\t{','.join(chain['clocks'])}\t{chain['flops']}\t{chain['inversions']}\t"
                        f"{chain['lockups']}\t{' '.join(chain['through']) or '-'}\n")
    for chain in traced["chains"]:
        through = f" through {chain['through'][0]}" if chain["through"] else ""
        print(f"chain {chain['port']:2d} on {','.join(chain['clocks'])}: {chain['flops']} flops, "
              f"{chain['inversions']} inversions, {chain['lockups']} lockups{through}")
    print(f"{len(stitched)} of {len(flops)} scan flops of {module} on its chains")
    print(f"{len(gates)} clock gates of {module}, their test enable traced")

    # bench and sources
    # Every chain shifts until it has given back cycles-over bits more than the longest chain holds.
    longest = max(chain["flops"] for chain in traced["chains"])
    write_bench(os.path.join(arguments.out, "bench.sv"), traced["netlist"], traced["chains"],
                2 * longest + arguments.cycles_over)
    used = set()
    netlists = [done[name]["netlist"].path for name in sorted(done)] + [traced["netlist"].path]
    for item in list(done.values()) + [traced]:
        used |= {instance["master"] for instance in item["netlist"].instances.values()}
    try:
        write_aliases(os.path.join(arguments.out, "cells.v"), used, models)
    except Failure as failure:
        print(f"FAIL scan chains {module}: {failure}")
        return 1
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        for path in [os.path.join(kit, name) for name in CELL_MODELS] + [os.path.join(arguments.out, "cells.v")]:
            files.write(os.path.abspath(path) + "\n")
        for master, path in MACRO_MODELS.items():
            if master in used:
                files.write(os.path.abspath(path) + "\n")
        for path in netlists + [os.path.join(arguments.out, "bench.sv")]:
            files.write(os.path.abspath(path) + "\n")

    if misses:
        for miss in misses:
            print(f"FAIL {miss}")
        print(f"FAIL scan chains {module}: {len(misses)} {'difference' if len(misses) == 1 else 'differences'} "
              "from the specification or within the netlist")
        return 1
    print(f"PASS scan chains {module}: {len(traced['chains'])} chains as specified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
