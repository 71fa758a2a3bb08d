#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "survivors.sh"
MODELS = [
    "rtl/macros/fakeregfile_128x64.sv",
    "tests/models/ICGx1_ASAP7_75t_R.sv",
    "tests/models/AND2x2_ASAP7_75t_R.sv",
    "tests/models/TIEHIx1_ASAP7_75t_R.sv",
    "tests/models/TIELOx1_ASAP7_75t_R.sv",
]
ENTRY_KEYS = {"number", "file", "line", "change", "original", "mutated", "reason", "instance", "proof"}
PROOF_KEYS = {"module", "parameters", "resets", "reset_edges", "ignore", "qualified", "assume", "skip", "depth"}


class CheckError(Exception):
    pass


def load_list(path):
    try:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("survivor", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not entries:
        raise CheckError(f"{path} lists no [[survivor]]")
    for entry in entries:
        unknown = set(entry) - ENTRY_KEYS
        missing = {"number", "file", "line", "change", "original", "mutated", "reason"} - set(entry)
        if unknown or missing:
            raise CheckError(f"survivor {entry.get('number', '?')}: unknown keys {sorted(unknown)}, missing {sorted(missing)}")
        if "proof" in entry:
            unknown = set(entry["proof"]) - PROOF_KEYS
            if unknown or "module" not in entry["proof"] or "resets" not in entry["proof"]:
                raise CheckError(f"survivor {entry['number']}: proof needs module and resets, unknown keys {sorted(unknown)}")
    return entries


def module_pattern(name):
    return re.compile(rf"^(\s*module\s+){re.escape(name)}\b", re.MULTILINE)


def instance_pattern(name):
    # a module name, an optional parameter list one level deep, then the instance name
    return re.compile(rf"\b(\w+)(\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+{re.escape(name)}\s*\(")


def find_module(texts, name):
    found = [path for path, text in texts.items() if module_pattern(name).search(text)]
    if len(found) != 1:
        raise CheckError(f"module {name} is defined in {len(found)} files of the copy")
    return found[0]


# the design's files in folder, with the entry's change if there is one, and the names that
# the modules on its instance path take there
def make_copy(design, folder, entry):
    if folder.exists():
        shutil.rmtree(folder)
    texts = {}
    for name in design["files"]:
        source = ROOT / name
        if not source.is_file():
            raise CheckError(f"missing design file {name}")
        texts[name] = source.read_text()
    renamed = {}
    if entry is not None:
        target = entry["file"]
        if target not in texts:
            raise CheckError(f"{target} is not a design file")
        text = texts[target]
        count = text.count(entry["original"])
        if count != 1:
            raise CheckError(f"the original text is found {count} times in {target}")
        line = text[: text.index(entry["original"])].count("\n") + 1
        if line != entry["line"]:
            raise CheckError(f"the original text is on line {line} of {target}, not {entry['line']}")
        mutated = text.replace(entry["original"], entry["mutated"])
        path = entry.get("instance")
        if path is None:
            texts[target] = mutated
        else:
            renamed = uniquify(design, texts, path, target, mutated, entry["number"])
    files = []
    for name, text in texts.items():
        destination = folder / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        destination.write_text(text)
        files.append(destination)
    return files, renamed


# Every module below the top on the instance path gets a copy of its own, so that the change
# reaches that one instance. The last copy carries the change.
def uniquify(design, texts, path, target, mutated, number):
    parent = find_module(texts, design["top"])
    parent_name = design["top"]
    renamed = {}
    names = path.split(".")
    for depth, instance in enumerate(names):
        matches = list(instance_pattern(instance).finditer(texts[parent]))
        if len(matches) != 1:
            raise CheckError(f"instance {instance} is found {len(matches)} times in module {parent_name}")
        child = matches[0].group(1)
        child_file = find_module(texts, child)
        if depth == len(names) - 1 and child_file != target:
            raise CheckError(f"{path} is a {child}, which {target} does not define")
        copy_name = f"{child}_survivor{number}"
        copy_file = str(Path(child_file).with_name(f"{copy_name}.sv"))
        body = mutated if depth == len(names) - 1 else texts[child_file]
        texts[copy_file] = module_pattern(child).sub(rf"\g<1>{copy_name}", body, count=1)
        start = matches[0].start(1)
        texts[parent] = texts[parent][:start] + copy_name + texts[parent][start + len(child):]
        renamed[child] = copy_name
        parent, parent_name = copy_file, copy_name
    return renamed


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# status 0 is a pass, 1 a failed run and 2 a run that gave no verdict
def bench(design, files, folder, jobs, limit):
    bench_files = [ROOT / name for name in design["bench"]["files"]]
    listed = [str(path) for path in files] + [str(ROOT / name) for name in MODELS] + [str(path) for path in bench_files]
    for path in listed:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    includes = [f"-I{ROOT / name}" for name in design.get("inc", []) + design["bench"].get("inc", [])]
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(includes + listed) + "\n")
    period = design["clocks"][0]["period_ns"]

    def one(plusargs):
        name = run_name(plusargs)
        log = folder / f"{name}.log"
        words = plusargs.split() + [f"+period_ns={period:g}"]
        result = subprocess.run(
            ["sh", str(SIMULATE), str(log), design["bench"]["top"], str(limit), str(file_list), *words],
            cwd=ROOT, capture_output=True, text=True,
        )
        status = result.returncode if result.returncode in (0, 1) else 2
        detail = " / ".join(result.stdout.strip().splitlines()[:2]) or result.stderr.strip()[-200:]
        return name, status, detail

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, design["bench"]["plusargs"]))


def read_scope(files, module, parameters, role, folder):
    sources = " ".join(str(path) for path in files) + " " + " ".join(str(ROOT / name) for name in MODELS)
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    script = folder / f"{role}.ys"
    script.write_text(
        f"read_slang --top {module} {overrides} --ignore-timing --ignore-assertions {sources}\n"
        f"hierarchy -top {module}\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        f"rename {module} {role}\n"
        f"write_rtlil {role}.il\n"
        f"write_json {role}.json\n"
    )
    try:
        result = subprocess.run(["yosys", "-q", "-l", f"{role}.log", f"{role}.ys"], cwd=folder, capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"yosys did not start: {error}")
    if result.returncode != 0:
        raise CheckError(f"the {role} scope {module} was not read: {(result.stdout + result.stderr).strip()[-300:]}")
    ports = json.loads((folder / f"{role}.json").read_text())["modules"][role]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}


# Both scopes take the same inputs. Each reset is held for reset_edges edges of its clock at
# the start and is free after that, so later resets in mid-traffic are covered too.
def write_miter(spec, ports, folder):
    resets = spec["resets"]
    edges = spec.get("reset_edges", 1)
    ignore = set(spec.get("ignore", []))
    qualified = spec.get("qualified", {})
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    for name in list(resets) + list(resets.values()):
        if name not in inputs:
            raise CheckError(f"the scope has no input {name}")
    for name in list(ignore) + list(qualified) + list(qualified.values()):
        if name not in outputs:
            raise CheckError(f"the scope has no output {name}")

    def width(name):
        bits = ports[name][1]
        return f"[{bits - 1}:0] " if bits > 1 else ""

    lines = ["module survivor_miter ("]
    declarations = [f"  input logic {width(name)}{name}" for name in inputs]
    lines.extend(f"{line}," for line in declarations[:-1])
    lines.append(declarations[-1])
    lines.append(");")
    for name in outputs:
        lines.append(f"  logic {width(name)}gold_{name}, mutant_{name};")
    for role in ("gold", "mutant"):
        connections = [f".{name}({name})" for name in inputs] + [f".{name}({role}_{name})" for name in outputs]
        lines.append(f"  {role} u_{role} ({', '.join(connections)});")
    lines.append("")
    # held_RESET counts the edges of its clock with the reset low, and start_RESET only those
    # after every other reset has seen an edge, so that no clock runs its edges out alone
    clocks = sorted(set(resets.values()))
    for reset in resets:
        lines.append(f"  logic [3:0] held_{reset} = 4'd0;")
        lines.append(f"  logic [3:0] start_{reset} = 4'd0;")
    for clock in clocks:
        lines.append(f"  logic started_{clock} = 1'b0;")
    held = " && ".join(f"start_{reset} >= 4'd{edges}" for reset in resets)
    started = " || ".join(f"started_{clock}" for clock in clocks)
    lines.append(f"  wire started = {started};")
    lines.append(f"  wire ready = started || ({held});")
    for reset, clock in resets.items():
        others = " && ".join(f"held_{other} != 4'd0" for other in resets if other != reset) or "1'b1"
        lines.append(f"  always @(posedge {clock}) begin")
        lines.append(f"    held_{reset} <= {reset} ? 4'd0 : (held_{reset} == 4'd15 ? 4'd15 : held_{reset} + 4'd1);")
        lines.append(f"    if (!{reset} && {others} && start_{reset} != 4'd15)")
        lines.append(f"      start_{reset} <= start_{reset} + 4'd1;")
        lines.append("  end")
    for clock in clocks:
        lines.append(f"  always @(posedge {clock})")
        lines.append(f"    if (ready) started_{clock} <= 1'b1;")
    lines.append("")
    skip = spec.get("skip")
    compare = f"ready && !({skip})" if skip else "ready"
    checks = {}
    lines.append("  always @* begin")
    for reset in resets:
        lines.append(f"    if (!ready) assume(!{reset});")
    for expression in spec.get("assume", []):
        lines.append(f"    assume({expression});")
    for name in outputs:
        if name in ignore:
            continue
        condition = compare + (f" && gold_{qualified[name]}" if name in qualified else "")
        lines.append(f"    if ({condition}) assert(gold_{name} == mutant_{name});")
        checks[len(lines)] = name
    released = " && ".join(resets)
    lines.append(f"    cover(started && {released});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    (folder / "miter.sv").write_text("\n".join(lines) + "\n")
    return checks


def prove(design, entry, files, renamed, folder, limit):
    spec = entry["proof"]
    folder.mkdir(parents=True, exist_ok=True)
    module = spec["module"]
    parameters = spec.get("parameters", {})
    originals = [ROOT / name for name in design["files"]]
    try:
        ports = read_scope(originals, module, parameters, "gold", folder)
        mutant_ports = read_scope(files, renamed.get(module, module), parameters, "mutant", folder)
        if ports != mutant_ports:
            raise CheckError(f"the scopes of {module} have different ports")
        checks = write_miter(spec, ports, folder)
    except CheckError as error:
        return "error", str(error)
    depth = spec.get("depth", 20)
    multiclock = "on" if len(set(spec["resets"].values())) > 1 else "off"
    (folder / "proof.sby").write_text(
        "[tasks]\nprove\nbounded\ncover\n\n"
        "[options]\n"
        "prove: mode prove\nbounded: mode bmc\ncover: mode cover\n"
        f"depth {depth}\nmulticlock {multiclock}\ntimeout {limit}\n\n"
        "[engines]\nprove: abc pdr\nbounded: smtbmc yices\ncover: smtbmc yices\n\n"
        "[script]\nread_rtlil gold.il\nread_rtlil mutant.il\nread -formal miter.sv\nprep -top survivor_miter\n\n"
        "[files]\ngold.il\nmutant.il\nmiter.sv\n"
    )
    edges = spec.get("reset_edges", 1)
    scope = f"{module}, reset held {edges} edge{'s' if edges != 1 else ''}"
    steps = "steps" if multiclock == "on" else "cycles"

    # the cover shows that a trace leaves the reset, so that a proof is not empty
    status, seconds = run_sby(folder, "cover", limit)
    if status != "PASS":
        return ("error" if status == "ERROR" else "undecided"), f"{scope}: no trace leaves the reset ({status})"
    status, seconds = run_sby(folder, "prove", limit)
    if status == "PASS":
        return "proved", f"{scope}: equal in every cycle ({seconds:.0f} s)"
    if status == "FAIL":
        log = (folder / "proof_prove" / "logfile.txt").read_text()
        failed = re.findall(r"failed assertion \S+ at miter\.sv:(\d+)\S* step (\d+)", log)
        names = sorted({checks.get(int(line), f"line {line}") for line, _ in failed})
        at = f" at {steps[:-1]} {min(int(step) for _, step in failed)}" if failed else ""
        return "differs", f"{scope}: {', '.join(names) or 'an output'} differs{at}, trace in {folder.name}/proof_prove/engine_0"
    if status == "ERROR":
        return "error", f"{scope}: the proof ended in an error, see {folder.name}/proof_prove/logfile.txt"
    first = status
    status, seconds = run_sby(folder, "bounded", limit)
    if status == "PASS":
        return "bounded", f"{scope}: {first} from the proof, equal in the first {depth} {steps} (not a full proof)"
    if status == "FAIL":
        return "differs", f"{scope}: outputs differ within {depth} {steps}, trace in {folder.name}/proof_bounded/engine_0"
    return "undecided", f"{scope}: {first} from the proof, {status} from the bounded run"


def run_sby(folder, task, limit):
    start = time.time()
    try:
        subprocess.run(["sby", "-f", "proof.sby", task], cwd=folder, capture_output=True, text=True, timeout=limit + 60)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.time() - start
    except OSError:
        return "ERROR", 0
    status = sby_status(folder / f"proof_{task}" / "status")
    return status or "ERROR", time.time() - start


def sby_status(path):
    if not path.is_file():
        return None
    words = path.read_text().split()
    return words[0] if words else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/cases/top_survivors.toml")
    parser.add_argument("--out", default="build/own-checks/survivors")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run-seconds", type=int, default=300)
    parser.add_argument("--proof-seconds", type=int, default=900)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if not out.is_absolute():
        out = ROOT / out
    failures = []
    rows = []

    try:
        design = json.loads((ROOT / "design.json").read_text())
        entries = load_list(ROOT / arguments.list)
    except (OSError, json.JSONDecodeError, CheckError) as error:
        print(f"FAIL survivors: {error}")
        return 1
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # unchanged copy, on which every run must pass
    try:
        files, _ = make_copy(design, out / "unchanged" / "copy", None)
        runs = bench(design, files, out / "unchanged" / "runs", arguments.jobs, arguments.run_seconds)
    except CheckError as error:
        print(f"FAIL survivors: unchanged copy: {error}")
        return 1
    passed = sum(1 for _, status, _ in runs if status == 0)
    for name, status, detail in runs:
        if status != 0:
            print(f"  unchanged copy, run {name}: {detail}")
    print(f"unchanged copy: {passed} of {len(runs)} runs pass")
    if passed != len(runs):
        failures.append("unchanged copy")

    for entry in entries:
        number = entry["number"]
        place = f"{Path(entry['file']).name}:{entry['line']}"
        where = entry.get("instance", "every instance")
        folder = out / str(number)
        try:
            files, renamed = make_copy(design, folder / "copy", entry)
        except CheckError as error:
            print(f"FAIL survivor {number} ({place}): {error}")
            failures.append(str(number))
            rows.append((number, place, where, "not applied", "not run", "not tried"))
            continue
        try:
            runs = bench(design, files, folder / "runs", arguments.jobs, arguments.run_seconds)
        except CheckError as error:
            print(f"FAIL survivor {number} ({place}): {error}")
            failures.append(str(number))
            rows.append((number, place, where, "applied once", "not run", "not tried"))
            continue
        passed = [name for name, status, _ in runs if status == 0]
        caught = [name for name, status, _ in runs if status == 1]
        broken = [name for name, status, _ in runs if status == 2]
        for name, status, detail in runs:
            if status != 0:
                print(f"  survivor {number}, run {name}: {detail}")
        if "proof" in entry:
            outcome, text = prove(design, entry, files, renamed, folder / "proof", arguments.proof_seconds)
        else:
            outcome, text = "not tried", "no scope in the list"
        result = "PASS" if not caught and not broken and outcome == "proved" else "FAIL"
        if result == "FAIL":
            failures.append(str(number))
        summary = f"{len(passed)} of {len(runs)} runs pass"
        if caught:
            summary += f", caught by {', '.join(caught)}"
        if broken:
            summary += f", no verdict from {', '.join(broken)}"
        prefix = "FAIL " if result == "FAIL" else ""
        print(f"{prefix}survivor {number} ({place}, {where}): {summary}; proof {outcome}: {text}")
        rows.append((number, place, where, "applied once", f"{len(passed)} of {len(runs)} pass", outcome))

    header = ("survivor", "place", "applied to", "change", "bench runs", "proof")
    table = [header] + [(str(row[0]), row[1], row[2], row[3], row[4], row[5]) for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    print()
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    if failures:
        print(f"FAIL survivors: {', '.join(failures)}")
        return 1
    print(f"PASS survivors: {len(rows)} applied once, every bench run passes on each copy, and each is proved in its scope")
    return 0


if __name__ == "__main__":
    sys.exit(main())
