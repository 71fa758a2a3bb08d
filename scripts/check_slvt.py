#!/usr/bin/env python3
"""Usage: check_slvt.py [--max PERCENT] [--stage latest|synth|placed|final] BUILD_DIR"""

import argparse
import os
import re
import sys

# level and how many copies the block holds
LEVELS = [("hpcd_slice", 4), ("hpcd_xbar", 1), ("hpcd_top", 1)]
STAGES = {"final": "final.def", "placed": "placed.def", "synth": "synth.v"}
CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps carry no logic, so they are left out of both counts.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# The latest netlist is the one written last, so a stale routed layout is not read
# after the level has been placed again.
def netlist(build, level, stage):
    names = list(STAGES) if stage == "latest" else [stage]
    found = [(os.path.getmtime(path), name, path) for name in names
             for path in [os.path.join(build, level, STAGES[name])] if os.path.isfile(path)]
    if not found:
        return None, None
    _, name, path = max(found)
    return name, path


def def_masters(path):
    masters = []
    declared = None
    inside = False
    pending = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            declared = int(words[1])
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        pending = f"{pending} {line.strip()}" if pending else line.strip()
        if not pending.endswith(";"):
            continue
        entry = pending.split()
        pending = ""
        if entry[0] != "-" or len(entry) < 3:
            raise ValueError(f"{path}: unreadable component {' '.join(entry)[:80]}")
        masters.append(entry[2])
    if declared is None or declared != len(masters):
        raise ValueError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def verilog_masters(path):
    masters = []
    for line in open(path):
        match = re.match(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", line)
        if match:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max", type=float, default=32.0)
    parser.add_argument("--stage", default="latest", choices=["latest", *STAGES])
    parser.add_argument("build")
    arguments = parser.parse_args()

    total_slvt = 0
    total_cells = 0
    misses = []
    print(f"{'level':<12} {'copies':>6} {'netlist':<22} {'cells':>8} {'SLVT':>8} {'share':>7}")
    for level, copies in LEVELS:
        stage, path = netlist(arguments.build, level, arguments.stage)
        if path is None:
            misses.append(f"{level} has no netlist")
            print(f"{level:<12} {copies:>6} {'none':<22}")
            continue
        try:
            masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
        except (OSError, ValueError) as error:
            misses.append(str(error))
            continue
        cells = [master for master in masters if CELL.match(master) and not PHYSICAL.match(master)]
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        if not cells:
            misses.append(f"{path} holds no standard cell")
            continue
        share = 100.0 * slvt / len(cells)
        print(f"{level:<12} {copies:>6} {os.path.relpath(path, arguments.build):<22} {len(cells):>8} {slvt:>8} {share:>6.1f}%")
        if share > arguments.max:
            misses.append(f"{level} SLVT share {share:.1f}%")
        total_slvt += copies * slvt
        total_cells += copies * len(cells)

    if total_cells and len(misses) == 0:
        share = 100.0 * total_slvt / total_cells
        print(f"{'all':<12} {'':>6} {'':<22} {total_cells:>8} {total_slvt:>8} {share:>6.1f}%")
        if share > arguments.max:
            misses.append(f"all levels SLVT share {share:.1f}%")
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"FAIL SLVT share: {len(misses)} misses (limit {arguments.max:g}% of cells)")
        sys.exit(1)
    print(f"PASS SLVT share: every level and all levels at most {arguments.max:g}% of cells")


if __name__ == "__main__":
    main()
