#!/usr/bin/env python3
"""Usage: check_ir_sum.py [--max PERCENT] [--top LEVEL] SIGNOFF_DIR"""

import argparse
import hashlib
import json
import os
import re
import sys

PARTITIONS = ["hpcd_slice", "hpcd_xbar"]
TOP = "hpcd_top"


class NoFigure(Exception):
    pass


def drops(folder, level, top):
    """{rail: drop in percent of the supply} from the level's whole sign-off run."""
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        raise NoFigure(f"{level}: no report at {path}")
    report = json.load(open(path))
    if report.get("early") or "ir" in report.get("not_run", []):
        raise NoFigure(f"{level}: no report of a whole run ({path} left the IR check out)")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise NoFigure(f"{level}: the report has no IR check")
    if check.get("status") in ("error", "n/a"):
        raise NoFigure(f"{level}: the IR check did not run: {'; '.join(check.get('notes', [])) or check.get('status')}")

    # A report is only as new as its inputs, so one whose inputs have changed since is refused.
    for name, digest in report.get("inputs", {}).items():
        if os.path.isfile(name) and hashlib.sha256(open(name, "rb").read()).hexdigest() != digest:
            raise NoFigure(f"{level}: the report is older than {name}")

    # The top counts a partition's current only when its levels check has taken the
    # partition's own run, and otherwise reads the partition's Liberty power alone.
    if level == top:
        levels_check = report.get("checks", {}).get("levels")
        if levels_check is None or levels_check.get("status") != "pass":
            raise NoFigure(f"{level}: the levels check did not pass, so the top's drop leaves the partitions' own power out")

    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"^([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise NoFigure(f"{level}: unreadable IR item {item['name']}: {item.get('text', '')[:80]}")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        raise NoFigure(f"{level}: the IR check gives no drop for any rail")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max", type=float, default=3.0)
    parser.add_argument("--top", default=TOP, help="the top's run, by the name of its folder")
    parser.add_argument("signoff")
    arguments = parser.parse_args()

    levels = {}
    problems = []
    top = arguments.top
    for level in PARTITIONS + [top]:
        try:
            levels[level] = drops(arguments.signoff, level, top)
        except (NoFigure, OSError, ValueError, KeyError) as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"MISS  {problem}")
        print("FAIL static IR drop: no report for every level, so partition and top cannot be added")
        sys.exit(1)

    misses = []
    print(f"{'rail':<8} {'partition':<12} {'partition %':>11} {'top %':>7} {'sum %':>7}")
    for rail, top_drop in sorted(levels[top].items()):
        for partition in PARTITIONS:
            if rail not in levels[partition]:
                misses.append(f"{partition} gives no drop for {rail}")
                continue
            total = levels[partition][rail] + top_drop
            print(f"{rail:<8} {partition:<12} {levels[partition][rail]:>11.3f} {top_drop:>7.3f} {total:>7.3f}")
            if total > arguments.max:
                misses.append(f"{rail} through {partition} drops {total:.3f}%")
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"FAIL static IR drop: {len(misses)} misses (limit {arguments.max:g}% per rail)")
        sys.exit(1)
    print(f"PASS static IR drop: partition and {top} within {arguments.max:g}% on every rail")


if __name__ == "__main__":
    main()
