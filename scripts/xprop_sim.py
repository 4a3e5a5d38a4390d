import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = Path(f"{FLOW_HOME}/platforms/asap7/verilog")
BENCH = "tb/xprop_tb.sv"
TIMEOUT_SECONDS = 1800

# The same latch and gate as the kit's Liberty, since the kit's Verilog model only works with specify delays.
ICG_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(reason):
    print(f"XPROP FAIL: {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("design", nargs="?", default="designs/matane_lane.json")
parser.add_argument("--out", default="build/checks/xprop", help="folder of the models, image and logs")
arguments = parser.parse_args()
OUT = Path(arguments.out)
OUT.mkdir(parents=True, exist_ok=True)

# SOURCES
if not os.path.isfile(arguments.design):
    fail(f"no design description at {arguments.design}")
with open(arguments.design) as handle:
    design = json.load(handle)
files = design.get("files") or []
missing = [name for name in files if not os.path.isfile(name)]
if not files or missing:
    fail(f"{arguments.design} names no sources or missing ones: {' '.join(missing)}")
text = "".join(Path(name).read_text() for name in files)

# MODELS
# SRAMs take the project's own model where it has one, else the kit's with its write corrected: the kit's
# ORs new data into the old word, which leaves an unwritten word unknown forever. Its specify block, which
# Icarus cannot parse, goes too.
models = []
for macro in sorted(set(re.findall(r"^\s*(fake(?:ram|regfile)\w*)\s+(?:#|\w)", text, re.M))):
    own = Path(f"macros/{macro}.v")
    if own.is_file():
        models.append(str(own))
        continue
    kit = KIT_MODELS / f"{macro}.v"
    if not kit.is_file():
        fail(f"no model for {macro}")
    corrected = OUT / f"{macro}.v"
    model = kit.read_text().replace("(wd_in) | (mem[addr_in])", "(wd_in)")
    corrected.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", model, flags=re.S))
    models.append(str(corrected))

cells = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", text)))
others = [cell for cell in cells if not cell.startswith("ICG")]
if others:
    fail(f"no model for the kit cells {' '.join(others)}")
gates = OUT / "cells.v"
gates.write_text("".join(ICG_MODEL.format(name=cell) for cell in cells))
models.append(str(gates))

# COMPILE
# Icarus may reject SystemVerilog that the RTL uses: that is a failure, and the constructs are listed.
image = OUT / "xprop.vvp"
command = ["iverilog", "-g2012", "-o", str(image), "-s", "xprop_tb"] + files + models + [BENCH]
compiled = subprocess.run(command, capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
(OUT / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    # Each place Icarus stops at is shown with its message and source line, which name the construct. Its
    # "sorry" notes are only shown when no error explains the stop, since most of them are warnings.
    places = {"error": {}, "sorry": {}}
    for line in (compiled.stdout + compiled.stderr).splitlines():
        match = re.match(r"^([^:\s]+):(\d+): (error|sorry|syntax error):?\s*(.*)$", line)
        if match:
            kind = "sorry" if match.group(3) == "sorry" else "error"
            places[kind].setdefault(match.group(1, 2), match.group(4) or match.group(3))
    places = places["error"] or places["sorry"]
    print(f"FIGURE xprop_compile_errors {len(places)}")
    for (name, number), message in list(places.items())[:30]:
        source = Path(name).read_text().splitlines()[int(number) - 1].strip() if Path(name).is_file() else ""
        print(f"  {name}:{number}: {message} | {source}")
    fail(f"Icarus does not compile the lane ({len(places)} places, {OUT / 'compile.log'})")

# SIMULATE
try:
    simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran past {TIMEOUT_SECONDS} s")
output = simulated.stdout + simulated.stderr
(OUT / "sim.log").write_text(output)
if "XPROP DONE" not in output:
    fail(f"the simulation stopped early ({OUT / 'sim.log'})")

figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", output, re.M)}
for name in ("xprop_block_columns", "xprop_packets", "xprop_unknown_samples", "xprop_core_samples",
             "xprop_status_reads"):
    if name not in figures:
        fail(f"the simulation printed no {name}")
for name, value in figures.items():
    print(f"FIGURE {name} {value}")
for line in re.findall(r"^XPROP unknown .*$", output, re.M):
    print(f"  {line}")

if figures["xprop_block_columns"] != 256:
    fail(f"the lane took {figures['xprop_block_columns']} of the block's 256 columns")
if figures["xprop_status_reads"] != 9:
    fail(f"{figures['xprop_status_reads']} of the 9 status reads were answered")
if figures["xprop_unknown_samples"] > 0:
    fail(f"{figures['xprop_unknown_samples']} unknown samples on the control outputs after reset")

# A run in which the block never leaves has not shown the coder and output path free of unknowns.
if figures["xprop_packets"] == 0:
    fail("the lane took the block but sent no packet")
print(f"XPROP PASS: no control output unknown in {figures['xprop_core_samples']} cycles after reset, "
      f"idle and with one block in and its packet out")
