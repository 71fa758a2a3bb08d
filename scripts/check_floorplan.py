#!/usr/bin/env python3
"""Usage: check_floorplan.py LEVEL PLACED_DEF [--routed DEF] [--config TOML]"""

import argparse
import fnmatch
import functools
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# targets of the requirements, by level
TARGETS = {
    "hpcd_slice": {"utilization": 52.0, "max_layer": "M6", "supply_layer": "M6", "macros": 3, "scan_ports": [0, 1, 2, 3],
                   "feed_points": False},
    "hpcd_xbar": {"utilization": 50.0, "max_layer": "M6", "supply_layer": "M6", "macros": 0, "scan_ports": [0, 1, 2, 3],
                  "feed_points": False},
    "hpcd_top": {"utilization": None, "max_layer": "M7", "supply_layer": "M9", "macros": 5,
                 "scan_ports": [20, 21, 22, 23, 24], "feed_points": True,
                 "ingress": ["in_valid", "in_sof", "in_data*"], "egress": ["out_valid", "out_sof", "out_uncorrectable", "out_data*"]},
}
UTILIZATION_TOLERANCE = 0.5
EDGE_TOLERANCE_UM = 0.5
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
DEF_ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                   "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def settings(level):
    script = f"""
source flow/asap7.tcl
source flow/{level}.cfg
foreach name {{DIE_AREA CORE_MARGIN CORE_UTILIZATION CORE_ASPECT_RATIO EDGE_MARGIN MAX_ROUTING_LAYER
              MACRO_ORIENTATION MACRO_PLACE_HALO MACRO_PIN_CHANNEL PARTITION_CHANNEL PARTITION_HALO PLACE_SITE}} {{
  if {{[info exists $name]}} {{ puts "$name\\t[set $name]" }}
}}
if {{![info exists PARTITION_LEF_FILES]}} {{
  set PARTITION_LEF_FILES {{}}
  set PARTITION_PLACES {{}}
}}
puts "LEF\\t[join [concat $TECH_LEF $SC_LEF $MACRO_LEF_FILES $PARTITION_LEF_FILES] ,]"
foreach place $PARTITION_PLACES {{ puts "PARTITION\\t[join $place \\t]" }}
foreach group $PIN_GROUPS {{
  lassign $group edge from to order patterns
  puts "PIN_GROUP\\t$edge\\t$from\\t$to\\t$order\\t[join $patterns ,]"
}}
dict for {{clock ports}} $SCAN_CHAINS {{ puts "SCAN_CHAIN\\t$clock\\t[join $ports ,]" }}
if {{[info exists PIN_ORDER_FILE]}} {{ puts "PIN_ORDER_FILE\\t$PIN_ORDER_FILE" }}
puts "SCAN_SYNC_FIRST\\t[join $SCAN_SYNC_FIRST ,]"
puts "SPARE_MIX\\t[join $SPARE_MIX ,]"
puts "SPARE_TIE\\t$SPARE_TIE"
puts "SPARE_SEARCH\\t$SPARE_SEARCH"
puts "CELL_SUFFIX\\t$CELL_SUFFIX"
foreach region $SPARE_REGIONS {{ puts "SPARE_REGION\\t[join $region \\t]" }}
"""
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    found = {"PIN_GROUP": [], "SCAN_CHAIN": {}, "PARTITION": [], "SPARE_REGION": []}
    for line in text.splitlines():
        name, *values = line.split("\t")
        if name == "PARTITION":
            found[name].append(values)
        elif name == "SPARE_REGION":
            prefix, left, bottom, right, top, columns, rows, clock = values
            found[name].append((prefix, float(left), float(bottom), float(right), float(top), int(columns), int(rows), clock))
        elif name == "SPARE_MIX":
            words = values[0].split(",")
            found[name] = {cell: int(count) for cell, count in zip(words[0::2], words[1::2])}
        elif name == "PIN_GROUP":
            edge, start, end, order, patterns = values
            found[name].append((edge, float(start), float(end), order, patterns.split(",")))
        elif name == "SCAN_CHAIN":
            found[name][values[0]] = [int(port) for port in values[1].split(",")]
        elif name in ("LEF", "SCAN_SYNC_FIRST"):
            found[name] = [value for value in values[0].split(",") if value]
        else:
            found[name] = values[0]
    return found


def read_lef(paths):
    masters = {}
    layers = []
    directions = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and master is None and pin is None:
                layers.append(words[1])
                layer = words[1]
            elif words[0] == "DIRECTION" and master is None and layer is not None:
                directions[layer] = words[1]
            elif words[0] == "SITE" and len(words) == 2 and master is None:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and words[0] == "END":
                site = None
            elif words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set(), "pin_shapes": [],
                          "supplies": set()}
                masters[words[1]] = master
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                master["supplies"].add(pin)
            elif pin is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                master["pin_shapes"].append((pin, layer, (x1 + x2) / 2, (y1 + y2) / 2))
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "CLASS" and not master["class"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "PIN":
                pin = words[1]
            elif pin is not None and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif pin is not None and words[0] == "DIRECTION" and words[1] == "INPUT":
                master["inputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    routing = [layer for layer in dict.fromkeys(layers) if re.fullmatch(r"M\d+", layer)]
    return masters, routing, directions, sites


def unescape(name):
    return name.replace("\\", "")


def die_area(words):
    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
    return (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))


def read_outline(path):
    for line in open(path):
        words = line.split()
        if words and words[0] == "DIEAREA":
            return die_area(words)
    return None


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "special_layers": set(),
              "tracks": {}, "special_wires": defaultdict(list)}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = die_area(words)
            elif words[0] == "TRACKS":
                design["tracks"].setdefault((words[1], words[-2]), []).append((float(words[2]), float(words[6])))
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
            design["components"][unescape(match.group(1))] = {
                "master": match.group(2),
                "place": (float(place.group(2)), float(place.group(3)), place.group(4)) if place else None,
                "halo": tuple(float(value) for value in halo.groups()) if halo else None,
                "fixed": place is not None and place.group(1) in ("FIXED", "FIRM"),
            }
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][unescape(match.group(1))] = {
                "net": unescape(match.group(2)),
                "layer": layer.group(1) if layer else None,
                "place": (float(place.group(2)), float(place.group(3))) if place else None,
                "special": "+ SPECIAL" in text,
            }
        elif section == "BLOCKAGES":
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if text.startswith("- PLACEMENT") and rect:
                design["blockages"].append(tuple(float(value) for value in rect.groups()))
        elif section == "NETS":
            match = re.match(r"- (\S+)", text)
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            design["nets"][unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in pins]
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:\+ ROUTED|NEW) (M\d+)", text))
            net = unescape(text.split()[1])
            for wire in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", text)[1:]:
                layer, width = wire.split()[:2]
                corners = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire):
                    last = corners[-1] if corners else (0.0, 0.0)
                    corners.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                # Ends are taken without extension, so that a point past the end of a strap counts as off it.
                half = float(width) / 2
                for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
                    across = (half, 0.0) if x1 == x2 else (0.0, half)
                    design["special_wires"][(net, layer)].append((min(x1, x2) - across[0], min(y1, y2) - across[1],
                                                                  max(x1, x2) + across[0], max(y1, y2) + across[1]))
    return design


def power_sources(path):
    config = tomllib.load(open(path, "rb"))
    includes = config.get("include", [])
    sources = {}
    for include in [includes] if isinstance(includes, str) else includes:
        for net, points in power_sources(include).items():
            sources.setdefault(net, []).extend(points)
    for net, points in config.get("power", {}).get("sources", {}).items():
        sources.setdefault(net, []).extend(points)
    return sources


def read_pin_order(path):
    listed = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            name, edge, layer, position = words
            listed.append((name, edge, layer, float(position)))
    return listed


def core_box(design):
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def area_um2(design, masters, include, spares=False):
    total = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if include(master) and is_spare(name) == spares:
            total += master["size"][0] * master["size"][1]
    return total


SPARE = re.compile(r"spare_([a-z]+)(\d+)_")


def is_spare(name):
    return SPARE.match(name) is not None


@functools.cache
def partition_outline(level):
    return tuple(float(value) for value in settings(level)["DIE_AREA"].split())


# The top's outline follows from the partitions' stated outlines as its floorplan script
# derives it, in the same order of operations, so that the rounding to rows agrees.
def top_outline(flow, placed, masters, row_height, dbu, check):
    widths = {"west": 0.0, "centre": 0.0, "east": 0.0}
    for name, column, row, orientation in flow["PARTITION"]:
        if name not in placed["components"]:
            check(False, f"partition {name} is in the layout")
            continue
        master = placed["components"][name]["master"]
        left, bottom, right, top = partition_outline(master)
        width, height = masters[master]["size"]
        check(round(width * dbu) == round((right - left) * dbu) and round(height * dbu) == round((top - bottom) * dbu),
              f"{name} abstract {width:.3f} x {height:.3f} um, stated {right - left:.3f} x {top - bottom:.3f} um"
              f" in flow/{master}.cfg")
        widths[column] = max(widths[column], right - left)
    columns = widths["west"] + widths["centre"] + widths["east"] + 2 * float(flow["PARTITION_CHANNEL"])
    ratio = float(flow["CORE_ASPECT_RATIO"])
    height = math.ceil((columns + 2 * float(flow["EDGE_MARGIN"])) * ratio / row_height) * row_height
    return 0.0, 0.0, height / ratio, height


def is_cell(master):
    return master["class"].startswith("CORE") and "WELLTAP" not in master["class"] and "SPACER" not in master["class"]


def is_macro(master):
    return master["class"].startswith("BLOCK")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("placed")
    parser.add_argument("--routed", help="routed DEF, by default final.def beside the placed one")
    parser.add_argument("--config", help="sign-off configuration, by default signoff/LEVEL.toml")
    arguments = parser.parse_args()
    level, placed_path = arguments.level, arguments.placed
    routed_path = arguments.routed or os.path.join(os.path.dirname(placed_path), "final.def")
    config_path = arguments.config or f"signoff/{level}.toml"
    target = TARGETS[level]
    flow = settings(level)
    masters, routing_layers, directions, sites = read_lef(flow["LEF"])
    placed = read_def(placed_path)
    floorplan_path = os.path.join(os.path.dirname(placed_path), "floorplan.def")
    floorplan = read_def(floorplan_path)
    dbu = placed["dbu"]
    misses = []

    def check(condition, text):
        print(("ok    " if condition else "MISS  ") + text)
        if not condition:
            misses.append(text)

    # routed layout, for the pin order and the feed points
    routed = None
    if target["feed_points"] or "PIN_ORDER_FILE" in flow:
        present = os.path.isfile(routed_path)
        check(present, f"routed layout {routed_path}" + ("" if present else " is missing"))
        routed = read_def(routed_path) if present else None

    # utilization
    core = core_box(placed)
    core_um2 = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    start = 100 * (area_um2(floorplan, masters, is_cell) + area_um2(floorplan, masters, is_macro)) / core_um2
    now = 100 * (area_um2(placed, masters, is_cell) + area_um2(placed, masters, is_macro)) / core_um2
    if target["utilization"] is not None:
        check(float(flow["CORE_UTILIZATION"]) == target["utilization"],
              f"utilization setting {flow['CORE_UTILIZATION']}% against the target {target['utilization']}%")
        check(abs(start - target["utilization"]) <= UTILIZATION_TOLERANCE,
              f"starting utilization {start:.2f}% of a {core_um2:.0f} um2 core")
    print(f"      placed utilization {now:.2f}% with the placer's buffers, spare cells aside")
    spare_share = 100 * area_um2(floorplan, masters, is_cell, spares=True) / core_um2
    print(f"      spare cells take {spare_share:.2f}% of the core on top of that")

    # outline
    site_width, row_height = sites[flow["PLACE_SITE"]]
    if "DIE_AREA" in flow:
        stated = tuple(float(value) for value in flow["DIE_AREA"].split())
        source = f"stated by DIE_AREA of flow/{level}.cfg"
    else:
        stated = top_outline(flow, placed, masters, row_height, dbu, check)
        source = "derived from the partitions' stated outlines"
    stated = tuple(round(value * dbu) for value in stated)
    for path in dict.fromkeys((floorplan_path, placed_path, routed_path)):
        if not os.path.isfile(path):
            continue
        die = read_outline(path) or (0, 0, 0, 0)
        check(die == stated, f"{os.path.basename(path)} outline {(die[2] - die[0]) / dbu:.3f} x "
              f"{(die[3] - die[1]) / dbu:.3f} um, {(stated[2] - stated[0]) / dbu:.3f} x "
              f"{(stated[3] - stated[1]) / dbu:.3f} um {source}")
    margin_x = round(round(float(flow["CORE_MARGIN"]) / site_width) * site_width * dbu)
    margin_y = round(round(float(flow["CORE_MARGIN"]) / row_height) * row_height * dbu)
    wanted = (stated[0] + margin_x, stated[1] + margin_y, stated[2] - margin_x, stated[3] - margin_y)
    site_x = round(site_width * dbu)
    site_y = round(row_height * dbu)
    check(core == wanted, f"core {(core[3] - core[1]) / site_y:.0f} rows of {(core[2] - core[0]) / site_x:.0f} sites"
          f" at {core[0] / dbu:.3f} {core[1] / dbu:.3f} um, {(wanted[3] - wanted[1]) / site_y:.0f} of"
          f" {(wanted[2] - wanted[0]) / site_x:.0f} inside CORE_MARGIN")

    # macros
    macros = {name: component for name, component in placed["components"].items() if is_macro(masters[component["master"]])}
    check(len(macros) == target["macros"], f"{len(macros)} macros, {target['macros']} planned")
    if macros and level != "hpcd_top":
        halo = float(flow["MACRO_PLACE_HALO"]) * dbu
        channel = float(flow["MACRO_PIN_CHANNEL"]) * dbu
        bottoms = set()
        for name, macro in sorted(macros.items()):
            x, y, orientation = macro["place"]
            width, height_um = masters[macro["master"]]["size"]
            right = x + width * dbu
            top = y + height_um * dbu
            bottoms.add(y)
            check(DEF_ORIENTATION[orientation] == flow["MACRO_ORIENTATION"],
                  f"{name} orientation {DEF_ORIENTATION[orientation]}, planned {flow['MACRO_ORIENTATION']}")
            check(macro["halo"] is not None and min(macro["halo"]) >= halo - 1,
                  f"{name} halo {macro['halo']} of at least {halo:.0f}")
            check(core[0] <= x and right <= core[2] and core[1] <= y and y - core[1] < 1 * dbu,
                  f"{name} inside the core on its south edge")
            check(any(block[0] >= right and block[0] - right <= halo + 1 and block[2] - block[0] >= channel - 1
                      and block[1] <= y and block[3] >= top - 1 for block in placed["blockages"]),
                  f"{name} pin channel east of its pins")
            keepout = (x - halo, y - halo, right + halo, top + halo)
            intruders = [other for other, component in placed["components"].items()
                         if other != name and component["place"] and is_cell(masters[component["master"]])
                         and keepout[0] < component["place"][0] < keepout[2]
                         and keepout[1] < component["place"][1] < keepout[3]]
            check(not intruders, f"{name} keep-out free of cells ({len(intruders)} inside)")
        check(len(bottoms) == 1, "macros in one row")

    # partitions of the top
    if flow["PARTITION"]:
        die = placed["die"]
        width = (die[2] - die[0]) / dbu
        height = (die[3] - die[1]) / dbu
        check(width > height and abs(height / width - float(flow["CORE_ASPECT_RATIO"])) < 0.001,
              f"outline {width:.2f} x {height:.2f} um, {width / height:.3f}:1 with its long edge south")
        halo = float(flow["PARTITION_HALO"]) * dbu
        channel = float(flow["PARTITION_CHANNEL"]) * dbu
        boxes = {}
        for name, column, row, orientation in flow["PARTITION"]:
            component = placed["components"].get(name)
            if component is None or component["place"] is None:
                check(False, f"partition {name} is placed")
                continue
            x, y, placed_orientation = component["place"]
            size = masters[component["master"]]["size"]
            boxes[name] = (column, row, (x, y, x + size[0] * dbu, y + size[1] * dbu))
            check(DEF_ORIENTATION[placed_orientation] == orientation,
                  f"{name} orientation {DEF_ORIENTATION[placed_orientation]}, planned {orientation}")
            check(component["halo"] is not None and min(component["halo"]) >= halo - 1,
                  f"{name} halo {component['halo']} of at least {halo:.0f}")
            box = boxes[name][2]
            keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            intruders = [other for other, part in placed["components"].items()
                         if part["place"] and is_cell(masters[part["master"]])
                         and keepout[0] < part["place"][0] < keepout[2] and keepout[1] < part["place"][1] < keepout[3]]
            check(not intruders, f"{name} keep-out free of cells ({len(intruders)} inside)")
        # A partition pin on a vertical layer must lie on one of the top's X tracks of that
        # layer, and one on a horizontal layer on a Y track, once placed and mirrored.
        for name, (column, row, box) in boxes.items():
            component = placed["components"][name]
            x, y, placed_orientation = component["place"]
            width, height = masters[component["master"]]["size"]
            off_track = []
            for pin, layer, pin_x, pin_y in masters[component["master"]]["pin_shapes"]:
                if pin in masters[component["master"]]["supplies"]:
                    continue
                if placed_orientation in ("FN", "S"):
                    pin_x = width - pin_x
                if placed_orientation in ("FS", "S"):
                    pin_y = height - pin_y
                if directions.get(layer) == "VERTICAL":
                    axis, position = "X", x + round(pin_x * dbu)
                else:
                    axis, position = "Y", y + round(pin_y * dbu)
                grids = placed["tracks"].get((axis, layer), [])
                if not any(round(position - start) % round(step) == 0 for start, step in grids):
                    off_track.append(pin)
            missed = f" ({len(off_track)} off, such as {', '.join(off_track[:3])})" if off_track else ""
            check(not off_track, f"{name} pins on the top's tracks{missed}")
        columns = {"west": 0, "centre": 1, "east": 2}
        rows = {"south": 0, "middle": 1, "north": 2}
        for name, (column, row, box) in boxes.items():
            nearest = {}
            for other, (other_column, other_row, other_box) in boxes.items():
                if other == name:
                    continue
                if columns[column] < columns[other_column]:
                    check(box[2] <= other_box[0], f"{name} lies west of {other}")
                elif column == other_column and rows[row] < rows[other_row]:
                    check(box[3] <= other_box[1], f"{name} lies south of {other}")
                gap_x = max(other_box[0] - box[2], box[0] - other_box[2])
                gap_y = max(other_box[1] - box[3], box[1] - other_box[3])
                if gap_x < 0 or gap_y < 0:
                    side = ("east" if other_box[0] > box[0] else "west") if gap_y < 0 else \
                        ("north" if other_box[1] > box[1] else "south")
                    nearest[side] = min(nearest.get(side, max(gap_x, gap_y)), max(gap_x, gap_y))
            for side, gap in sorted(nearest.items()):
                check(0 <= gap <= channel, f"channel {side} of {name} {gap / dbu:.3f} um, at most {channel / dbu:.1f}")

    # pins
    die = placed["die"]
    tolerance = EDGE_TOLERANCE_UM * dbu

    def edge_of(point):
        x, y = point
        for edge, distance in (("left", x - die[0]), ("right", die[2] - x), ("bottom", y - die[1]), ("top", die[3] - y)):
            if distance <= tolerance:
                return edge
        return None

    signal_pins = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}
    claimed = set()
    for edge, start_share, end_share, order, patterns in flow["PIN_GROUP"]:
        names = [name for pattern in patterns for name in sorted(signal_pins) if fnmatch.fnmatchcase(name, pattern)]
        names = [name for name in names if name not in claimed]
        claimed.update(names)
        along = 0 if edge in ("bottom", "top") else 1
        low = die[along] + start_share * (die[along + 2] - die[along]) - tolerance
        high = die[along] + end_share * (die[along + 2] - die[along]) + tolerance
        wrong = [name for name in names if signal_pins[name]["place"] is None
                 or edge_of(signal_pins[name]["place"]) != edge
                 or not low <= signal_pins[name]["place"][along] <= high]
        check(names and not wrong, f"{len(names)} pins {','.join(patterns)} on the {edge} edge"
              + (f" ({len(wrong)} elsewhere, first {wrong[0]})" if wrong else ""))
        if order == "ordered":
            ordered = sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", name)])
            ordered.sort(key=lambda name: next(index for index, pattern in enumerate(patterns)
                                               if fnmatch.fnmatchcase(name, pattern)))
            positions = [signal_pins[name]["place"][along] for name in ordered]
            check(positions == sorted(positions), f"pins {','.join(patterns)} ascend along the {edge} edge")

    # pin order
    if "PIN_ORDER_FILE" in flow:
        order_path = flow["PIN_ORDER_FILE"]
        listed = read_pin_order(order_path)
        places = {(edge, position) for _, edge, _, position in listed}
        check(listed and len({name for name, *_ in listed}) == len(listed) == len(places),
              f"{order_path} lists {len(listed)} pins, each once and at a place of its own")
        claimed.update(name for name, *_ in listed)

        # Ingress ascends across the western half of the south edge. Egress takes the
        # eastern half in the framer's order, which the file alone gives.
        half = (die[0] + die[2]) / 2
        for side, patterns in (("western", target.get("ingress", [])), ("eastern", target.get("egress", []))):
            group = [(name, position * dbu) for name, edge, _, position in listed if edge == "bottom"
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            inside = all(position < half if side == "western" else position > half for _, position in group)
            check(group and inside, f"{len(group)} pins {','.join(patterns)} in the {side} half of the south edge")
            if side == "western":
                ordered = sorted((name for name, _ in group), key=lambda name: (
                    next(index for index, pattern in enumerate(patterns) if fnmatch.fnmatchcase(name, pattern)),
                    [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]))
                check([name for name, _ in sorted(group, key=lambda pin: pin[1])] == ordered,
                      f"pins {','.join(patterns)} ascend west to east")
        if routed is not None:
            wrong = []
            for name, edge, layer, position in listed:
                pin = routed["pins"].get(name)
                if pin is None or pin["special"] or pin["place"] is None:
                    wrong.append(f"{name} is not placed")
                    continue
                along = pin["place"][0 if edge in ("bottom", "top") else 1]
                if pin["layer"] != layer or edge_of(pin["place"]) != edge or along != round(position * dbu):
                    wrong.append(f"{name} on {pin['layer']} at {along / dbu:.3f} um of the {edge_of(pin['place'])} "
                                 f"edge, listed on {layer} at {position:.3f} um of the {edge} edge")
            check(not wrong, f"{len(listed) - len(wrong)} of {len(listed)} pins of {order_path} at their places "
                  f"in the routed layout" + (f" ({len(wrong)} elsewhere, first {wrong[0]})" if wrong else ""))
    check(claimed == set(signal_pins), f"every pin has a planned side ({len(set(signal_pins) - claimed)} without)")
    for name, macro in macros.items():
        if level == "hpcd_top":
            break
        x = macro["place"][0]
        width = masters[macro["master"]]["size"][0] * dbu
        under = [pin for pin, value in signal_pins.items() if edge_of(value["place"]) == "bottom"
                 and x <= value["place"][0] <= x + width]
        check(not under, f"no pin under {name}")

    # routing layers
    maximum = target["max_layer"]
    check(flow["MAX_ROUTING_LAYER"] == maximum, f"routing up to {flow['MAX_ROUTING_LAYER']}, planned {maximum}")
    allowed = routing_layers[:routing_layers.index(maximum) + 1]
    check(all(pin["layer"] in allowed for pin in signal_pins.values() if pin["layer"]),
          f"signal pins on {'..'.join([allowed[0], allowed[-1]])}")
    supply = routing_layers[:routing_layers.index(target["supply_layer"]) + 1]
    supply_pins = [pin for pin in placed["pins"].values() if pin["special"]]
    check(supply_pins and all(pin["layer"] in supply for pin in supply_pins),
          f"{len(supply_pins)} supply pins on {'..'.join([supply[0], supply[-1]])}")
    straps = ",".join(sorted(placed["special_layers"]))
    if flow["PARTITION"]:
        check({"M7", "M9"} <= placed["special_layers"], f"supply straps on {straps}, M7 over the partitions and M9 on top")
    else:
        check(placed["special_layers"] and placed["special_layers"] <= set(allowed), f"supply straps on {straps}")

    # feed points of the sign-off configuration, each on a top supply strap of its own net
    if target["feed_points"]:
        sources = power_sources(config_path)
        supplies = {pin["net"] for pin in placed["pins"].values() if pin["special"]}
        check(sources and set(sources) <= supplies,
              f"feed points in {config_path} for {','.join(sorted(sources)) or 'no net'}, "
              f"supplies {','.join(sorted(supplies))}")
        for net in sorted(supplies) if routed is not None else []:
            points = sources.get(net, [])
            wires = routed["special_wires"].get((net, target["supply_layer"]), [])
            off = [(layer, x, y) for layer, x, y in points
                   if layer != target["supply_layer"] or not any(
                       box[0] <= x * dbu <= box[2] and box[1] <= y * dbu <= box[3] for box in wires)]
            check(points and not off, f"{len(points) - len(off)} of {len(points)} {net} feed points on "
                  f"{target['supply_layer']} straps of {net} in the routed layout"
                  + (f" ({len(off)} off, first {off[0][0]} {off[0][1]}, {off[0][2]})" if off else ""))

    # scan chains
    by_pin = defaultdict(list)
    for net, pins in placed["nets"].items():
        for instance, pin in pins:
            by_pin[net].append((instance, pin))
    net_of = {}
    for net, pins in placed["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def driver(net):
        for instance, pin in by_pin[net]:
            if instance == "PIN":
                if placed["pins"].get(pin, {}).get("net") == net and not pin.startswith("scan_out"):
                    return ("PIN", pin)
            elif pin in masters[placed["components"][instance]["master"]]["outputs"]:
                return (instance, pin)
        return None

    def source_port(net):
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            upstream = source[0]
            net = net_of.get((upstream, "CLK" if (upstream, "CLK") in net_of else "A"))
        return None

    def is_repeater(instance):
        return re.match(r"(BUF|INV|HB)", placed["components"][instance]["master"]) is not None

    def next_in_chain(net, end_net, seen):
        reach = [net]
        for net in reach:
            if net == end_net:
                return "end"
            for instance, pin in by_pin[net]:
                if pin == "SI" and instance in scan_flops and instance not in seen:
                    return instance
                if pin == "A" and instance != "PIN" and is_repeater(instance) and (instance, "Y") in net_of:
                    reach.append(net_of[(instance, "Y")])
        return None

    scan_flops = {name for name, component in placed["components"].items() if component["master"].startswith("SDFH")}
    stitched = set()
    chain_ports = sorted(port for ports in flow["SCAN_CHAIN"].values() for port in ports)
    check(chain_ports == target["scan_ports"], f"chains on scan ports {chain_ports}")
    for clock, ports in flow["SCAN_CHAIN"].items():
        for port in ports:
            net = placed["pins"].get(f"scan_in[{port}]", {}).get("net")
            end_net = placed["pins"].get(f"scan_out[{port}]", {}).get("net")
            chain = []
            seen = set()
            step = next_in_chain(net, end_net, seen) if net else None
            while step not in (None, "end"):
                chain.append(step)
                seen.add(step)
                step = next_in_chain(net_of.get((step, "QN")), end_net, seen)
            clocks = {source_port(net_of.get((instance, "CLK"))) for instance in chain}
            enables = {source_port(net_of.get((instance, "SE"))) for instance in chain}
            last = chain[-1] if chain else ""
            check(step == "end" and chain,
                  f"chain {port} runs from scan_in[{port}] to scan_out[{port}] through {len(chain)} flops")
            check(clocks == {clock}, f"chain {port} clocked by {clock} alone ({','.join(sorted(str(c) for c in clocks))})")
            check(enables == {"scan_en"}, f"chain {port} shifts on scan_en")
            check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in flow["SCAN_SYNC_FIRST"]),
                  f"chain {port} ends on no synchronizer first stage")
            stitched.update(chain)
    check(stitched == scan_flops, f"{len(stitched)} of {len(scan_flops)} scan flops in chains")

    # spare clusters: count, mix and spread against the plan, inputs tied, outputs open
    suffix = flow["CELL_SUFFIX"]
    mix = dict(flow["SPARE_MIX"])
    mix[flow["SPARE_TIE"]] = mix.get(flow["SPARE_TIE"], 0) + 2
    search = float(flow["SPARE_SEARCH"])
    clusters = defaultdict(list)
    for name, component in placed["components"].items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1) + match.group(2)].append(name)
    planned = {}
    for prefix, left, bottom, right, top, columns, rows, clock in flow["SPARE_REGION"]:
        for row in range(rows):
            for column in range(columns):
                planned[f"{prefix}{row * columns + column}"] = (
                    left + (column + 0.5) * (right - left) / columns, bottom + (row + 0.5) * (top - bottom) / rows, clock)
    logic_cells = sum(1 for name, component in placed["components"].items()
                      if is_cell(masters[component["master"]]) and not is_spare(name))
    spare_cells = sum(len(names) for names in clusters.values())
    planned_cells = len(planned) * sum(mix.values())
    check(spare_cells == planned_cells and set(clusters) == set(planned),
          f"{spare_cells} spare cells in {len(clusters)} clusters, {planned_cells} in {len(planned)} planned"
          f" ({100 * spare_cells / max(logic_cells, 1):.2f}% of {logic_cells} cells)")
    for cluster, (grid_x, grid_y, clock) in sorted(planned.items()):
        names = clusters.get(cluster, [])
        if not names:
            check(False, f"spare cluster {cluster} is missing")
            continue
        found = defaultdict(int)
        boxes = []
        faults = []
        for name in names:
            component = placed["components"][name]
            cell = component["master"].removesuffix(suffix)
            found[cell] += 1
            master = masters[component["master"]]
            x, y, _ = component["place"]
            boxes.append((x / dbu, y / dbu, x / dbu + master["size"][0], y / dbu + master["size"][1]))
            if not component["fixed"]:
                faults.append(f"{name} is not fixed")
            for pin in master["inputs"]:
                net = net_of.get((name, pin))
                if cell.startswith("SDFH") and pin in ("CLK", "SE", "SI"):
                    wanted = {"CLK": clock, "SE": "scan_en"}.get(pin)
                    if wanted and source_port(net) != wanted:
                        faults.append(f"{name}/{pin} is not on {wanted}")
                    continue
                source = driver(net) if net else None
                if source is None or source[0] == "PIN" or not source[0].startswith(f"spare_{cluster}_") \
                        or not placed["components"][source[0]]["master"].startswith(flow["SPARE_TIE"]):
                    faults.append(f"{name}/{pin} is not tied by its cluster")
            for pin in master["outputs"]:
                net = net_of.get((name, pin))
                loads = [item for item in by_pin.get(net, []) if item != (name, pin)] if net else []
                if cell.startswith(flow["SPARE_TIE"]) or cell.startswith("SDFH"):
                    continue
                if loads:
                    faults.append(f"{name}/{pin} drives {len(loads)} pins")
        centre_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        centre_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        off = max(abs(centre_x - grid_x), abs(centre_y - grid_y))
        check(dict(found) == mix and off <= search and not faults,
              f"spare cluster {cluster}: {len(names)} cells at {centre_x:.1f} {centre_y:.1f}, {off:.1f} um from its"
              f" grid point" + ("" if dict(found) == mix else f", mix {dict(sorted(found.items()))}")
              + (f", {faults[0]} and {len(faults) - 1} more" if faults else ""))

    if misses:
        print(f"{level}: {len(misses)} misses")
        sys.exit(1)
    print(f"{level}: floorplan and scan targets met")


if __name__ == "__main__":
    main()
