import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
PARTITIONS = ("coder_part", "rate_part")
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
    if check.get("status") not in ("pass", "fail"):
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


parser = argparse.ArgumentParser()
parser.add_argument("--report", action="append", default=[], help="LEVEL=PATH of a report.json")
arguments = parser.parse_args()
paths = {level: f"build/signoff/{level}/report.json" for level in PARTITIONS + (TOP,)}
paths.update(dict(item.split("=", 1) for item in arguments.report))
levels = {level: drops(level, path) for level, path in paths.items()}

# Partitions are fed through the top's grid, so the top's drop adds to the worst partition's.
misses = []
for rail in RAILS:
    worst_partition = max(PARTITIONS, key=lambda level: levels[level][rail])
    total = levels[TOP][rail] + levels[worst_partition][rail]
    print(f"FIGURE ir_drop_pct_{rail} {total:.3f}")
    print(f"  {rail}: top {levels[TOP][rail]:.3f}% + {worst_partition} {levels[worst_partition][rail]:.3f}%")
    if total > LIMIT_PCT:
        misses.append(f"{rail} {total:.3f}%")

if misses:
    fail(f"{', '.join(misses)} against at most {LIMIT_PCT:.0f}% per rail")
print(f"IR SUM PASS: every rail within {LIMIT_PCT:.0f}% over both levels")
