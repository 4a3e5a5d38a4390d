import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
# Every slack must be at least zero at both corners.
JUDGED = ("setup_wns", "hold_wns", "inter_partition_hold_wns")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", default=[], help="LEVEL=PATH")
parser.add_argument("--spef", action="append", default=[], help="LEVEL=PATH, with {corner} for SS or FF")
parser.add_argument("--sdc", help="the lane's func SDC, if not constraints/matane_lane.func.sdc")
parser.add_argument("--out", default="build/checks/flat", help="folder of the logs and clock arrivals")
arguments = parser.parse_args()
OUT = Path(arguments.out)
OUT.mkdir(parents=True, exist_ok=True)

# The clock arrivals of an earlier session must not outlive one that stops.
for corner in CORNERS:
    (OUT / f"{corner}_clock.txt").unlink(missing_ok=True)

figures = {}
misses = []
for corner in CORNERS:
    environment = {**os.environ, "FLAT_CORNER": corner, "FLAT_OUT": str(OUT)}
    for kind, items in (("NETLIST", arguments.netlist), ("SPEF", arguments.spef)):
        for item in items:
            level, path = item.split("=", 1)
            environment[f"FLAT_{level.upper()}_{kind}"] = path.format(corner=corner)
    if arguments.sdc:
        environment["FLAT_SDC"] = arguments.sdc

    log = OUT / f"{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", "scripts/flat_timing.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    verdict = re.search(r"^FLAT TIMING FAIL: .*$", text, re.M)
    if verdict:
        print(verdict.group(0))
        sys.exit(1)
    if result.returncode != 0:
        print(f"FLAT TIMING FAIL: sta stopped at {corner} with status {result.returncode} ({log})")
        sys.exit(1)

    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        figures[name] = float(value)
        print(f"FIGURE {name} {value}")
    for line in re.findall(r"^  hold .*$", text, re.M):
        print(line)
    for name in JUDGED:
        key = f"{name}_{corner}_ps"
        if key not in figures:
            print(f"FLAT TIMING FAIL: {log} gives no {key}")
            sys.exit(1)
        if figures[key] < 0:
            misses.append(f"{key} {figures[key]:.1f}")

if misses:
    print("FLAT TIMING FAIL: " + ", ".join(misses))
    sys.exit(1)
print("FLAT TIMING PASS: setup, hold and inter-partition hold met at SS and FF")
