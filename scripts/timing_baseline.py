#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LEVELS = ("hpcd_slice", "hpcd_xbar", "hpcd_top")
PARTITIONS = ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_xbar")
PERIOD = None
INPUT_BUDGET = 560.0
OUTPUT_BUDGET = 600.0
EGRESS_BUDGET = 700.0
UNCERTAINTY = 28.0

# LVT and SLVT against RVT cell delay at the slow corner, from the kit's Liberty tables (0.75 to
# 0.81 and 0.61 to 0.68 over the cells of these paths). LVT is not limited by the
# specification, SLVT is held to 32% of the cells.
LVT_FACTOR = 0.77
SLVT_FACTOR = 0.63


class ReportError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    return path.read_text()


def register(pin):
    name = re.sub(r"/[A-Z][A-Z0-9]*$", "", pin)
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def family(pin):
    return re.sub(r"\[\d+\]", "[*]", register(pin))


def cell_class(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    return "logic"


# worst setup slack of every endpoint, with the startpoint of its path
def endpoint_slacks(tsv):
    text = read(tsv)
    ends = []
    worst = None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and fields[1] == "max":
            worst = float(fields[2]) * 1000
        if fields[:2] != ["slack", "max"]:
            continue
        try:
            slack, end, start = float(fields[-3]) * 1000, fields[-2], fields[-1]
        except (ValueError, IndexError):
            raise ReportError(f"{tsv}:{number}: slack line not understood: {line[:120]}")
        ends.append((slack, start, end))
    if worst is None or not ends:
        raise ReportError(f"{tsv} has no setup slack section")
    ends.sort()
    if abs(ends[0][0] - worst) > 0.05:
        raise ReportError(f"{tsv}: worst setup slack {worst:.1f} ps is not the smallest endpoint slack {ends[0][0]:.1f} ps")
    return ends


# one path of a timing report in the timer's full_clock_expanded format
LINE = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
ROW = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(?:[\^v]\s+)?(.+?)\s*$")


def parse_path(text, scale, where):
    head = re.search(r"Startpoint: (\S+)", text)
    tail = re.search(r"Endpoint: (\S+)", text)
    slack = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", text)
    if not (head and tail and slack):
        raise ReportError(f"{where}: path without startpoint, endpoint or slack")
    arrival_at = text.find("data arrival time")
    if arrival_at < 0:
        raise ReportError(f"{where}: path without data arrival time")
    data_lines = text[:text.rfind("\n", 0, arrival_at) + 1].splitlines()
    required_lines = text[arrival_at:].splitlines()
    path = {"start": head.group(1), "end": tail.group(1), "slack": float(slack.group(1)) * scale,
            "points": [], "rows": {}}
    table_start = next((index for index, line in enumerate(data_lines) if line.startswith("Fanout")), None)
    if table_start is None:
        raise ReportError(f"{where}: path without its table of points")
    for line in data_lines[table_start + 1:]:
        if not line.strip() or line.startswith("---"):
            continue
        match = LINE.match(line)
        if match:
            fanout, _, _, delay, time, _, pin, cell = match.groups()
            path["points"].append((pin, cell or "", float(delay) * scale, float(time) * scale, fanout is not None))
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{where}: line not understood: {line.strip()[:100]}")
        path["rows"][match.group(3)] = (float(match.group(1)) * scale, float(match.group(2)) * scale)
    path["capture"] = None
    edge = None
    for line in required_lines:
        match = LINE.match(line)
        if match:
            path["capture"] = float(match.group(5)) * scale
            continue
        match = ROW.match(line)
        if not match:
            continue
        value, label = float(match.group(1)) * scale, match.group(3)
        if label.startswith("clock ") and label.endswith("(rise edge)"):
            edge = float(match.group(2)) * scale
        elif label in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                       "max_delay", "output external delay"):
            path[label] = value
    path["edge"] = edge
    if not path["points"]:
        raise ReportError(f"{where}: path with no timing points")
    return path


def split_paths(text, where):
    unit = re.search(r"^time unit (\S+)$", text, re.M)
    scale = {"ps": 1.0, "ns": 1000.0}.get(unit.group(1) if unit else "ns")
    if scale is None:
        raise ReportError(f"{where}: time unit {unit.group(1)} not understood")
    chunks = re.split(r"(?=^Startpoint: )", text, flags=re.M)[1:]
    if not chunks:
        raise ReportError(f"{where} holds no path")
    return [parse_path(chunk, scale, f"{where}, path {index}") for index, chunk in enumerate(chunks, 1)]


def add_gain(result, cell, delay):
    if cell.endswith("_R"):
        result["lvt_gain"] += (1 - LVT_FACTOR) * delay
        result["slvt_gain"] += (1 - SLVT_FACTOR) * delay
    elif cell.endswith("_L"):
        result["slvt_gain"] += (1 - SLVT_FACTOR / LVT_FACTOR) * delay


# stages, depth by cell class and the split of the data delay
def breakdown(path, where):
    points = path["points"]
    start = path["start"]
    launch_index = None
    for index, (pin, cell, delay, time, driven) in enumerate(points):
        if pin == start or pin.startswith(start + "/"):
            if pin == start or driven:
                launch_index = index
                break
    if launch_index is None:
        raise ReportError(f"{where}: startpoint {start} not found among the path's points")
    result = {"logic": 0.0, "buffer": 0.0, "inverter": 0.0, "wire": 0.0, "counts": {"logic": 0, "buffer": 0, "inverter": 0},
              "lvt_gain": 0.0, "slvt_gain": 0.0, "macro": False}
    external = path["rows"].get("input external delay")
    if "/" in points[launch_index][0]:
        launch_time = points[launch_index - 1][3]
        cell = points[launch_index][1]
        result["launch"] = points[launch_index][2]
        result["macro"] = cell.startswith("fakeregfile")
        add_gain(result, cell, result["launch"])
        result["launch_clock"] = launch_time
    else:
        if external is None:
            raise ReportError(f"{where}: port startpoint {start} without input external delay")
        launch_time = external[1] - external[0]
        result["launch"] = points[launch_index][3] - launch_time
        result["launch_clock"] = launch_time
    for pin, cell, delay, time, driven in points[launch_index + 1:]:
        if not driven:
            result["wire"] += delay
            continue
        kind = cell_class(cell)
        result[kind] += delay
        result["counts"][kind] += 1
        add_gain(result, cell, delay)
    result["launch_index"] = launch_index
    result["data"] = points[-1][3] - launch_time
    parts = result["launch"] + result["logic"] + result["buffer"] + result["inverter"] + result["wire"]
    if abs(parts - result["data"]) > 0.5:
        raise ReportError(f"{where}: the stages add up to {parts:.1f} ps of a {result['data']:.1f} ps data path")
    result["stages"] = sum(result["counts"].values()) + (1 if "/" in points[launch_index][0] else 0)
    result["setup"] = -path.get("library setup time", 0.0)
    result["skew"] = None
    if "max_delay" not in path and "output external delay" not in path:
        if path["capture"] is None or path["edge"] is None:
            raise ReportError(f"{where}: path without its capture clock")
        result["skew"] = path["capture"] - path["edge"] - result["launch_clock"] \
            + path.get("clock reconvergence pessimism", 0.0)
    return result


def ps(value, sign=False):
    if value is None:
        return "n/a"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


def level_tables(signoff, paths_dir, level, count):
    timing = signoff / level / "timing" / "func" / "SS"
    ends = endpoint_slacks(timing / "sta.tsv")
    setup_text = read(timing / "setup.rpt")
    if "Path Group:" not in setup_text or "slack (" not in setup_text:
        raise ReportError(f"{timing / 'setup.rpt'} has no path group section")
    signoff_paths = {(register(p["start"]), register(p["end"])): p
                     for p in split_paths(setup_text, str(timing / "setup.rpt"))}
    worst = ends[:count]

    router = {}
    if paths_dir is not None:
        report = paths_dir / f"{level}.paths.rpt"
        for path in split_paths(read(report), str(report)):
            router[(register(path["start"]), register(path["end"]))] = path

    # endpoint families from the sign-off's slack of every endpoint
    families = {}
    for slack, start, end in ends:
        key = family(end)
        if key not in families:
            families[key] = [slack, family(start), 0]
        if slack < ends[0][0] + 100:
            families[key][2] += 1
    ranked = sorted(families.items(), key=lambda item: item[1][0])[:6]
    letters = {name: chr(ord("A") + index) for index, (name, _) in enumerate(ranked)}

    rows = []
    results = []
    for rank, (slack, start, end) in enumerate(worst, 1):
        key = (register(start), register(end))
        path = router.get(key)
        if path is None and "/" in start:
            # the router names a partition's output pin by its instance, as the launching register
            path = router.get((start.split("/", 1)[0], register(end)))
        if path is None:
            raise ReportError(f"{level}: no path detail for {start} to {end}; run the session on the path list first")
        where = f"{level} path {rank}"
        listed = "no"
        detail = breakdown(path, where)
        signed = signoff_paths.get(key)
        if signed is not None:
            # a path from a port starts its data at the port; the clock path before it ends at
            # whichever register each session takes for the mean arrival
            cells = [c for _, c, _, _, d in data_points(signed) if d and c]
            mine = [c for _, c, _, _, d in data_points(path) if d and c]
            if cells[-len(mine):] != mine[-len(cells):]:
                raise ReportError(f"{where}: the router's path differs in its cells from the sign-off report's")
            listed = "yes"
        counts = detail["counts"]
        results.append((slack, path["slack"], detail))
        rows.append([str(rank), ps(slack, True), ps(path["slack"], True), literal(key[0]), literal(key[1]),
                     letters.get(family(end), "-"),
                     str(detail["stages"]),
                     f"{counts['logic']} + {counts['buffer']} + {counts['inverter']}",
                     ps(detail["launch"]) + (" (est.)" if detail["macro"] else ""),
                     ps(detail["logic"]), ps(detail["buffer"] + detail["inverter"]), ps(detail["wire"]),
                     ps(detail["setup"]), ps(detail["skew"], True), listed])
    header = ["#", "slack", "router", "startpoint", "endpoint", "family", "stages", "logic + buf + inv",
              "clock to output", "logic", "buf, inv", "wire", "setup", "skew", "in setup.rpt"]
    text = table(f"{level}, ten worst setup endpoints, func, SS (ps)", header, rows)
    text += "\n" + table(f"{level}, endpoint families by worst setup slack, func, SS",
                         ["family", "endpoints", "worst slack (ps)", "period needed (ps)", "worst from",
                          "endpoints within 100 ps of the worst"],
                         [[letters[name], literal(name), ps(slack, True), ps(PERIOD - slack), literal(start), str(number)]
                          for name, (slack, start, number) in ranked])

    # shortest period with the RTL as it is
    needed = PERIOD - worst[0][0]
    summary = {"level": level, "worst": worst[0][0], "needed": needed,
               "with_lvt": max(PERIOD - slack - detail["lvt_gain"] for slack, _, detail in results),
               "with_slvt": max(PERIOD - slack - detail["slvt_gain"] for slack, _, detail in results),
               "lvt_gain": results[0][2]["lvt_gain"], "slvt_gain": results[0][2]["slvt_gain"]}
    return text, summary


def flat_tables(flat_dir, paths_dir, count):
    text = ""
    result = read(flat_dir / "func_slow.txt").strip().splitlines()
    last = result[-1] if result else ""
    if not re.match(r"^(PASS|FAIL) flat timing func slow: ", last):
        raise ReportError(f"{flat_dir / 'func_slow.txt'} ends without a PASS or FAIL line")
    margins = []
    for line in result:
        match = re.match(r"^\s+(u_\w+)\s+(in|out)\s+clk\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([-+\d.]+)\s+(\S+)\s+([-+\d.]+)\s+(\S+)\s+(.+)$", line)
        if match:
            margins.append(match.groups())
    if not margins:
        raise ReportError(f"{flat_dir / 'func_slow.txt'} has no port budget section")

    if paths_dir is None:
        return text, last
    report = paths_dir / "flat.paths.rpt"
    rows = []
    for rank, path in enumerate(split_paths(read(report), str(report))[:count], 1):
        where = f"flat path {rank}"
        detail = breakdown(path, where)
        points = path["points"]

        def owner(pin):
            head = pin.split("/", 1)[0]
            return head if head in PARTITIONS and "/" in pin else "top"

        segments = []
        start_time = detail["launch_clock"]
        launch_index = detail["launch_index"]
        current = owner(points[launch_index][0])
        boundary = start_time
        previous_time = start_time
        for pin, cell, delay, time, driven in points[launch_index:]:
            side = owner(pin)
            if side != current:
                # the net that crosses counts with the top between two partitions
                if current != "top" and side != "top":
                    segments.append((current, previous_time - boundary))
                    segments.append(("top", time - previous_time))
                    boundary = time
                elif current != "top":
                    segments.append((current, previous_time - boundary))
                    boundary = previous_time
                else:
                    segments.append((current, time - boundary))
                    boundary = time
                current = side
            previous_time = time
        segments.append((current, points[-1][3] - boundary + detail["setup"]))
        output_budget = EGRESS_BUDGET if "egr_data" in path["start"] else OUTPUT_BUDGET
        cells = []
        for index, (side, used) in enumerate(segments):
            partition_side = side != "top"
            if partition_side:
                budget = PERIOD - (output_budget if index == 0 else INPUT_BUDGET) - UNCERTAINTY
            elif 0 < index < len(segments) - 1:
                budget = output_budget + INPUT_BUDGET - PERIOD + UNCERTAINTY
            else:
                budget = output_budget if index > 0 else INPUT_BUDGET
            cells.append(f"{side} {used:.0f} of {budget:.0f}")
        rows.append([str(rank), ps(path["slack"], True), literal(register(path["start"])), literal(register(path["end"])),
                     ", ".join(cells), ps(detail["skew"], True)])
    text += table("worst setup paths across a partition pin, flat, func, SS (ps)",
                  ["#", "slack", "startpoint", "endpoint", "use of each side's budget", "skew"], rows)

    worst_rows = sorted(margins, key=lambda group: float(group[5]))[:6]
    text += "\n" + table("port groups with the least late margin, flat, func, SS (ps)",
                         ["instance", "direction", "ports", "late margin", "at", "group"],
                         [[group[0], group[1], group[2], group[5], literal(group[6]), literal(group[9])]
                          for group in worst_rows])
    return text, last


def write_lists(signoff, list_dir, count):
    list_dir.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        ends = endpoint_slacks(signoff / level / "timing" / "func" / "SS" / "sta.tsv")
        lines = [f"{start}\t{end}" for _, start, end in ends[:count]]
        (list_dir / f"{level}.list").write_text("\n".join(lines) + "\n")


def data_points(path):
    points = path["points"]
    for index, point in enumerate(points):
        if point[0] == path["start"]:
            return points[index:]
    return points


def core_period(signoff):
    path = signoff / "hpcd_top" / "timing" / "func" / "SS" / "sta.tsv"
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[:4] == ["sdc", "create_clock", "-name", "clk"] and len(fields) > 5 and fields[4] == "-period":
            return 1000.0 * float(fields[5])
    raise ReportError(f"{path} has no period of clk")


def main():
    parser = argparse.ArgumentParser(description="timing baseline tables from the sign-off timing reports")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    parser.add_argument("--flat", type=Path, help="folder of the flat timing outputs")
    parser.add_argument("--paths", type=Path, help="folder of the path reports of flow/timing_baseline.tcl")
    parser.add_argument("--lists", type=Path, help="write the worst paths of each level as lists for the path reports")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    global PERIOD
    try:
        PERIOD = core_period(arguments.signoff)
        if arguments.lists:
            write_lists(arguments.signoff, arguments.lists, arguments.count)
            print(f"wrote the path lists to {arguments.lists}")
            return 0
        parts = []
        summaries = []
        for level in LEVELS:
            text, summary = level_tables(arguments.signoff, arguments.paths, level, arguments.count)
            parts.append(text)
            summaries.append(summary)
        rows = [[s["level"], ps(s["worst"], True), f"{PERIOD:g} {'-' if s['worst'] >= 0 else '+'} {abs(s['worst']):.1f} = {s['needed']:.1f}",
                 ps(s["lvt_gain"]), ps(s["with_lvt"]), ps(s["slvt_gain"]), ps(s["with_slvt"])] for s in summaries]
        parts.append(table("shortest period of each level with the RTL as it is (ps)",
                           ["level", "worst slack", "period as routed", "LVT gain, worst path",
                            "period, ten worst in LVT", "SLVT gain, worst path", "period, ten worst in SLVT"], rows))
        if arguments.flat:
            text, last = flat_tables(arguments.flat, arguments.paths, arguments.count)
            parts.append(text)
            parts.append(f"Flat timing: ``{last}``\n")
    except ReportError as error:
        print(f"FAIL timing baseline: {error}", file=sys.stderr)
        return 1

    output = "\n".join(parts)
    if arguments.out:
        arguments.out.write_text(output)
        print(f"wrote {arguments.out}")
    else:
        print(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
