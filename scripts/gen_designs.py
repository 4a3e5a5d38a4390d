#!/usr/bin/env python3
"""Writes designs/matane_lane.json, coder_part.json and rate_part.json from rtl/ and tb/.

The file lists follow the module and package references in the sources, in dependency order with
packages first. Only files that git tracks count, so that a checkout gives what CI gives. A level is
described once its top module exists, so that the flow's stand-ins serve until then. With --check
nothing is written, and the exit status is 1 when a committed file differs from what the sources give.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "scripts/gen_designs.py"

SRAMS = ["fakeram_256x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram7_2048x39"]
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_[A-Z]+$")

BENCH_TOP = "matane_lane_tb"
BENCH_FILE = "tb/matane_lane_tb.sv"
BENCH_SECONDS = 40
REFERENCE = "Parallel Heterogeneous Computing: A Case Study On Accelerating JPEG2000 Coder (R. Le, Brown University, 2013)"

LEVELS = {
    "matane_lane": {
        "spec": "doc/plan.rst",
        "model": "model/lane.py",
        "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
                   {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
        "goal": "bench_samples_per_cycle",
        "instance": None,
    },
    "coder_part": {
        "spec": "doc/coder.rst",
        "model": "model/coder.py",
        "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "more_resets": None,
        "goal": "cell_area_um2",
        "instance": "dut.u_coder_nw",
    },
    "rate_part": {
        "spec": "doc/rate.rst",
        "model": "model/rate.py",
        "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "more_resets": None,
        "goal": "cell_area_um2",
        "instance": "dut.u_rate",
    },
}


# SOURCE SCAN
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def sources(folder):
    """The folder's Verilog files that git tracks, or all of them outside a checkout."""
    found = sorted((ROOT / folder).glob("*.sv")) + sorted((ROOT / folder).glob("*.v"))
    if not (ROOT / ".git").exists():
        return found
    listing = subprocess.run(["git", "-C", str(ROOT), "ls-files", "--", folder], capture_output=True, text=True, check=True)
    tracked = set(listing.stdout.split())
    return [path for path in found if path.relative_to(ROOT).as_posix() in tracked]


def scan(folder):
    """Units defined in each file of a folder, with the names each file refers to."""
    units = {}
    for path in sources(folder):
        text = strip_comments(path.read_text())
        name = path.relative_to(ROOT).as_posix()
        for kind, unit in re.findall(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", text, re.M):
            units[unit] = {"file": name, "kind": kind, "text": text}
    return units


KEYWORDS = {
    "always", "assert", "assign", "assume", "automatic", "begin", "case", "casez", "cover", "default",
    "disable", "else", "end", "endcase", "endfunction", "endgenerate", "endmodule", "endtask", "for", "foreach", "forever", "function", "if", "initial", "input", "int",
    "localparam", "logic", "module", "output", "parameter", "priority", "repeat", "return", "task",
    "typedef", "unique", "wait", "while", "wire",
}


def references(text, known):
    """Packages and modules that a source text uses: those among the known names, and any other
    instantiated name that is no macro, kit cell or keyword (a module that no source defines yet)."""
    found = set(re.findall(r"\b(\w+)\s*::", text)) & known
    for identifier in set(re.findall(r"^[ \t]*(\w+)(?:\s*#\s*\(|[ \t]+\w+\s*(?:\[[^\]]*\]\s*)?\()", text, re.M)):
        if identifier in known or not (identifier in KEYWORDS or identifier in SRAMS or KIT_CELL.match(identifier)):
            found.add(identifier)
    return found


def cells(text):
    """Instantiated names that are neither keywords nor sources: macros and kit cells."""
    names = set(re.findall(r"^[ \t]*(\w+)(?:\s*#\s*\([^;]*?\)\s*|[ \t]+)\w+\s*(?:\[[^\]]*\]\s*)?\(", text, re.M))
    return {name for name in names if name in SRAMS or KIT_CELL.match(name)}


def closure(top, units, stop=()):
    """Files from top down, each after the files it depends on, with packages first."""
    known = set(units)
    order, seen, missing = [], set(), set()

    def visit(unit):
        if unit in seen or unit in stop:
            return
        seen.add(unit)
        if unit not in units:
            missing.add(unit)
            return
        for dependency in sorted(references(units[unit]["text"], known - {unit})):
            visit(dependency)
        order.append(unit)

    visit(top)
    packages = [unit for unit in order if units.get(unit, {}).get("kind") == "package"]
    modules = [unit for unit in order if unit not in packages]
    files = []
    for unit in packages + modules:
        if units[unit]["file"] not in files:
            files.append(units[unit]["file"])
    return files, set(order) - missing, missing


def macros_of(units_used, units):
    found = set()
    for unit in units_used:
        found |= {name for name in cells(units[unit]["text"]) if name in SRAMS}
    return sorted(found)


# BENCH
def bench_runs(bench):
    """One run for each test that the bench's case statement over test_name names."""
    if BENCH_TOP not in bench:
        return []
    text = bench[BENCH_TOP]["text"]
    block = re.search(r"\bcase\s*\(\s*test_name\s*\)(.*?)\bendcase\b", text, re.S)
    if not block:
        return []
    runs = []
    for labels in re.findall(r'^\s*("[^"\n]+"(?:\s*,\s*"[^"\n]+")*)\s*:', block.group(1), re.M):
        runs += [f"+test={name}" for name in re.findall(r'"([^"]+)"', labels)]
    return runs


def bench_data():
    return ["tests/cases"] if (ROOT / "tests" / "cases").is_dir() else []


# DESIGNS
def design(level, rtl, bench):
    settings = LEVELS[level]
    files, used, missing = closure(level, rtl)
    if missing:
        print(f"{level}: no source defines {', '.join(sorted(missing))} yet", file=sys.stderr)

    bench_files = closure(BENCH_TOP, bench)[0] if BENCH_TOP in bench else [BENCH_FILE]
    hardened = [name for name in ("coder_part", "rate_part") if name in used | missing and name != level]
    entry = {
        "top": BENCH_TOP,
        "files": bench_files,
        "inc": [],
        "data": bench_data(),
        "seconds": BENCH_SECONDS,
        "plusargs": bench_runs(bench),
        "timescale": "1ns/1ps",
    }
    if settings["instance"]:
        lane_files = closure("matane_lane", rtl)[0]
        entry["files"] = [name for name in lane_files if name not in files] + bench_files
        entry["instance"] = settings["instance"]

    described = {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": settings["clocks"],
        "reset": settings["reset"],
        "bench": entry,
        "spec": settings["spec"],
        "model": settings["model"],
        "macros": macros_of(used, rtl) + hardened,
        "platform": "asap7",
        "flow": {"config": f"flow/{level}.mk",
                 "sdc": [f"constraints/{level}.func.sdc"]},
        "goal": {"figure": settings["goal"], "claimed": None},
        "lineage": {"kind": "own", "documents": [REFERENCE]},
        "generated_by": f"{GENERATOR} from rtl/ and tb/; do not edit by hand",
    }
    if settings["more_resets"]:
        described["more_resets"] = settings["more_resets"]
    return described


def main():
    global ROOT
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    parser.add_argument("--root", type=Path, help="the project's checkout, if not this one")
    arguments = parser.parse_args()
    if arguments.root:
        ROOT = arguments.root.resolve()

    rtl = scan("rtl")
    bench = scan("tb")
    stale = []
    for level in LEVELS:
        if level not in rtl:
            print(f"{level}: no source defines it yet, so designs/{level}.json is not written", file=sys.stderr)
            continue
        text = json.dumps(design(level, rtl, bench), indent=2) + "\n"
        path = ROOT / "designs" / f"{level}.json"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.relative_to(ROOT).as_posix())
        else:
            path.parent.mkdir(exist_ok=True)
            path.write_text(text)

    if stale:
        print(f"out of date with rtl/ and tb/: {' '.join(stale)} (run {GENERATOR})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
