#!/usr/bin/env python3
"""Before-and-after table of two power baselines, unit by unit."""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ["hpcd_slice", "hpcd_xbar", "hpcd_top"]
HEADING = re.compile(r"^(hpcd_\w+) \(([0-9.]+) mW in its own cells\)$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def columns(rule):
    spans = [match.span() for match in re.finditer(r"=+", rule)]
    return spans[:-1] + [(spans[-1][0], None)]


def read_units(path):
    if not path.is_file():
        fail(f"missing file {path}")
    lines = path.read_text().splitlines()
    levels = {}
    number = 0
    while number < len(lines):
        match = HEADING.match(lines[number])
        if not match or match.group(1) not in LEVELS:
            number += 1
            continue
        level = match.group(1)
        start = number + 2
        if start + 2 >= len(lines) or not lines[start].startswith("="):
            fail(f"{path}:{start + 1}: no table below the heading of {level}")
        spans = columns(lines[start])
        header = [lines[start + 1][a:b].strip() for a, b in spans]
        if header[:3] != ["unit", "cells", "mW"]:
            fail(f"{path}:{start + 2}: unexpected columns {header}")
        units = {}
        total = None
        number = start + 3
        while True:
            if number >= len(lines):
                fail(f"{path}: the table of {level} does not end")
            line = lines[number]
            if line.startswith("="):
                break
            fields = [line[a:b].strip() for a, b in spans]
            try:
                value = float(fields[2])
            except (IndexError, ValueError):
                fail(f"{path}:{number + 1}: cannot read '{line}'")
            if fields[0] == "total":
                total = value
            elif fields[0] in units:
                fail(f"{path}:{number + 1}: unit '{fields[0]}' listed twice")
            else:
                units[fields[0]] = value
            number += 1
        if total is None:
            fail(f"{path}: the table of {level} has no total")
        if abs(sum(units.values()) - total) > 0.002 * len(units):
            fail(f"{path}: the units of {level} add up to {sum(units.values()):.3f} mW, not {total:.3f}")
        if level in levels:
            fail(f"{path}: {level} has two tables")
        levels[level] = (units, total)
    missing = [level for level in LEVELS if level not in levels]
    if missing:
        fail(f"{path}: no unit table for {', '.join(missing)}")
    return levels


def table(headers, rows, align):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def change(before, after):
    if before == 0:
        return "" if after == 0 else "new"
    return f"{100 * (after - before) / before:+.1f}"


def compare(before, after, names):
    out = []
    for level in LEVELS:
        units_before, total_before = before[level]
        units_after, total_after = after[level]
        rows = []
        for unit in sorted(set(units_before) | set(units_after),
                           key=lambda name: (-max(units_before.get(name, 0), units_after.get(name, 0)), name)):
            old, new = units_before.get(unit), units_after.get(unit)
            if not old and not new:
                continue
            rows.append([unit, "-" if old is None else f"{old:.3f}", "-" if new is None else f"{new:.3f}",
                         f"{(new or 0) - (old or 0):+.3f}", change(old or 0, new or 0)])
        rows.append(["total", f"{total_before:.3f}", f"{total_after:.3f}", f"{total_after - total_before:+.3f}",
                     change(total_before, total_after)])
        out.append(f"{level}, mW\n")
        out.append(table(["unit", names[0], names[1], "change", "%"], rows, ["<", ">", ">", ">", ">"]))
        out.append("")
    rows = []
    for level in LEVELS:
        _, total_before = before[level]
        _, total_after = after[level]
        rows.append([level, f"{total_before:.2f}", f"{total_after:.2f}", f"{total_after - total_before:+.2f}",
                     change(total_before, total_after)])
    out.append("levels, mW (the top's total is the whole block)\n")
    out.append(table(["level", names[0], names[1], "change", "%"], rows, ["<", ">", ">", ">", ">"]))
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Compare two power baselines unit by unit.")
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        text = compare(read_units(args.before), read_units(args.after), args.names)
    except Failure as error:
        print(f"FAIL power comparison: {error}", file=sys.stderr)
        return 1
    if args.out:
        args.out.write_text(text)
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
