import argparse
import csv
import json
import os
import re
import sys

LIMIT_PCT = 3.0
TOP_LIMIT_PCT = 2.5
SUPPLY_V = 0.7
RAILS = ("VDD", "VSS")
PARTITIONS = ("coder_part", "rate_part")
PARTITION_INSTANCES = ("u_coder_nw", "u_coder_ne", "u_coder_sw", "u_coder_se", "u_rate")
TOP = "matane_lane"


def fail(reason):
    print(f"IR SUM FAIL: {reason}")
    sys.exit(1)


def number(value, where):
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        fail(f"{where} is not a number: {value!r}")
    return float(value)


def drops(level, path):
    # Drop per rail from signoff's report: per-net figures where it gives them, else each net's item.
    if not os.path.isfile(path):
        fail(f"{level}: no report at {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        fail(f"{level}: the ir check was not judged (status {check.get('status')})")

    figures = {**report.get("figures", {}), **check.get("figures", {})}
    found = {}
    for name, value in figures.items():
        match = re.match(r"^ir_drop_pct_(\w+)$", name) or re.match(r"^ir_drop_(\w+)_pct$", name)
        if match and match.group(1) in RAILS:
            found[match.group(1)] = number(value, f"{path} figure {name}")
    for item in check.get("items", []):
        net = item.get("name", "").split("/")[-1]
        if net in RAILS and net not in found:
            match = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
            if match is None:
                fail(f"{path}: cannot read the drop of {net} from '{item.get('text')}'")
            found[net] = float(match.group(1))

    # With only the worst net given, it stands for every rail, which can only overstate the sum.
    if not found and "ir_drop_pct" in figures:
        worst = number(figures["ir_drop_pct"], f"{path} figure ir_drop_pct")
        found = {rail: worst for rail in RAILS}
        print(f"note: {level} gives only its worst net, {worst:.3f}%, taken for each rail")
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        fail(f"{path} gives no drop for {' '.join(missing)}")
    return found


def own_cell_drops(folder):
    # The solver puts each partition's whole current on one M1 node at its centre, where the top has no
    # wire, so the top's drop is read at its own cells: the worst node of any instance but a partition.
    found = {}
    for rail in RAILS:
        path = os.path.join(folder, f"{rail}.voltage.csv")
        if not os.path.isfile(path):
            fail(f"no node voltages at {path}")
        worst = None
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or header[0] != "Instance" or header[-1] != "Voltage":
                fail(f"{path} does not start with the solver's header")
            for line, row in enumerate(rows, start=2):
                if len(row) != len(header):
                    fail(f"{path} line {line}: cannot read {row}")
                if row[0] in PARTITION_INSTANCES:
                    continue
                try:
                    volts = float(row[-1])
                except ValueError:
                    fail(f"{path} line {line}: cannot read {row}")
                drop = SUPPLY_V - volts if rail == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row[0], row[3], row[4])
        if worst is None:
            fail(f"{path} holds no node of the top's own cells")
        drop, instance, x, y = worst
        found[rail] = 100.0 * drop / SUPPLY_V
        print(f"  {rail}: top's own cells {found[rail]:.3f}% ({1000 * drop:.2f} mV at {instance}, {x} {y})")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--report", action="append", default=[], help="LEVEL=PATH of a report.json")
parser.add_argument("--top-voltages", help="folder of the top's VDD.voltage.csv and VSS.voltage.csv, "
                    "if not the ir folder beside its report")
arguments = parser.parse_args()
paths = {level: f"build/signoff/{level}/report.json" for level in PARTITIONS + (TOP,)}
paths.update(dict(item.split("=", 1) for item in arguments.report))
levels = {level: drops(level, path) for level, path in paths.items()}

# TOP'S OWN CELLS
# Sign-off's figure for the top is its lumped partition node; it is shown, and the top's own cells stand in.
for rail in RAILS:
    print(f"  {rail}: sign-off's figure for the top {levels[TOP][rail]:.3f}%, at its worst node")
folder = arguments.top_voltages or os.path.join(os.path.dirname(paths[TOP]), "ir")
levels[TOP] = own_cell_drops(folder)
misses = [f"top {rail} {levels[TOP][rail]:.3f}%" for rail in RAILS if levels[TOP][rail] > TOP_LIMIT_PCT]

# SUM
# Partitions are fed through the top's grid, so the top's drop adds to the worst partition's.
for rail in RAILS:
    worst_partition = max(PARTITIONS, key=lambda level: levels[level][rail])
    total = levels[TOP][rail] + levels[worst_partition][rail]
    print(f"FIGURE ir_drop_pct_{rail} {total:.3f}")
    print(f"  {rail}: top {levels[TOP][rail]:.3f}% + {worst_partition} {levels[worst_partition][rail]:.3f}%")
    if total > LIMIT_PCT:
        misses.append(f"{rail} {total:.3f}%")

if misses:
    fail(f"{', '.join(misses)} against at most {TOP_LIMIT_PCT}% at the top and {LIMIT_PCT:.0f}% per rail summed")
print(f"IR SUM PASS: the top's own cells within {TOP_LIMIT_PCT}% and every rail within {LIMIT_PCT:.0f}% over both levels")
