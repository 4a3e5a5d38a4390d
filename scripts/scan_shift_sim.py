import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["coder_part", "rate_part", "matane_lane"]
# The lane's scan ports carry the partitions' chains in this order, then the top's own.
LANE_PARTITIONS = ["coder_part"] * 4 + ["rate_part"]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
PATTERN_BITS = 96
CHAIN_LINE = re.compile(r"^chain (\d+) (\w+) (\d+) flops (\S+) -> (\S+)$")

# The Liberty reader leaves the integrated clock gates out, so they get this model.
ICG_MODEL = """
module {name}(CLK, ENA, SE, GCLK);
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
    print(f"SCAN SHIFT FAIL: {reason}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-8:]
        fail(f"{command[0]} stopped ({log}): " + " | ".join(tail))


# CELL MODELS
def cell_models():
    models = OUT / "cells.v"
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ"):
            found = sorted(Path(LIB_DIR).glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                fail(f"no TT Liberty for {group} {flavour} in {LIB_DIR}")
            libraries.append(str(found[-1]))
    macros = [str(path) for path in Path(LIB_DIR).glob("fake*.lib")]
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += [f"read_liberty -lib {path}" for path in macros]
    # Only the macros are black boxes, and write_verilog takes those alone when asked for them.
    script.append(f"write_verilog -noattr {models}")
    script.append(f"write_verilog -noattr -blackboxes {OUT / 'macros.v'}")
    (OUT / "cells.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(OUT / "cells.ys")], OUT / "cells.log")
    text = models.read_text() + (OUT / "macros.v").read_text()
    gates = sorted(set(re.findall(r"cell \((ICG\w+)\)", "".join(read_text(path) for path in libraries if "SEQ" in path))))
    text += "".join(ICG_MODEL.format(name=name) for name in gates)
    # Taps, fill and decap have no pins and no Liberty.
    for flavour in ("L", "R", "SL"):
        for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5"):
            text += f"module {cell}_ASAP7_75t_{flavour}();\nendmodule\n"
        for size in ("1", "2", "2b", "4", "6", "10"):
            text += f"module DECAPx{size}_ASAP7_75t_{flavour}();\nendmodule\n"
    models.write_text(text)
    return models


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


# NETLISTS
def netlist_of(level, path):
    if not os.path.isfile(path):
        fail(f"{level}: no netlist at {path}")
    if not path.endswith(".odb"):
        return path
    written = OUT / f"{level}.v"
    script = OUT / f"{level}_write.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {written}\n")
    run(["openroad", "-no_splash", "-exit", "-threads", "4", str(script)], OUT / f"{level}_write.log")
    return str(written)


def ports(netlist, module):
    text = Path(netlist).read_text()
    body = re.search(rf"^module {module}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if body is None:
        fail(f"{netlist} defines no module {module}")
    found = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body.group(1), re.M):
        found[name] = (direction, int(width) + 1 if width else 1)
    return found, body.group(1)


def flop_count(body):
    # Plain flops count too, since a flop that was never swapped is a flop off every chain.
    return len(re.findall(r"^\s*(?:DFF|SDF)\w+_ASAP7_75t_\w+\s", body, re.M))


# CHAIN LISTS
def chains_of(level, path):
    if not os.path.isfile(path):
        fail(f"{level}: no chain list at {path}")
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line.strip())
        if match is None:
            fail(f"{path}: cannot read '{line}'")
        chains[int(match.group(1))] = int(match.group(3))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def lane_chains(chain_lists):
    # Partition chains sit on the lane's ports in instance order, and the top's own list gives their numbers.
    chains = {}
    for partition in LANE_PARTITIONS:
        own = chain_lists[partition]
        base = len(chains)
        for number in sorted(own):
            chains[base + number] = own[number]
    for number, length in chain_lists["matane_lane"].items():
        if number in chains:
            fail(f"top chain {number} falls on a partition's chain")
        chains[number] = length
    return chains


# BENCH
def bench(level, top_ports, width, cycles):
    connections = []
    for name, (direction, bits) in top_ports.items():
        if direction == "output":
            connections.append(f".{name}({name})" if name == "scan_out" else f".{name}()")
        elif name in ("clk", "reg_clk"):
            connections.append(f".{name}(clk)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name in ("scan_en", "test_mode", "rst_n", "reg_rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({bits}'d0)")
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {level} dut ({", ".join(connections)});

  always #5 clk = ~clk;

  initial begin
    $readmemb("{OUT}/{level}_pattern.txt", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
    end
    $finish;
  end
endmodule
"""
    path = OUT / f"{level}_tb.v"
    path.write_text(text)
    return path


# SIMULATION
def shift(level, netlists, chains, models):
    top_ports, body = ports(netlists[level], level)
    if "scan_in" not in top_ports or "scan_out" not in top_ports:
        fail(f"{level} has no scan_in or scan_out port")
    width = top_ports["scan_in"][1]
    if top_ports["scan_out"][1] != width:
        fail(f"{level}: scan_in and scan_out differ in width")
    if sorted(chains) != list(range(width)):
        fail(f"{level}: chains {sorted(chains)} do not cover the {width} scan ports")

    # Every flop of the level must sit on one of its chains.
    flops = flop_count(body)
    if level == "matane_lane":
        flops += sum(LANE_PARTITIONS.count(name) * flop_count(ports(netlists[name], name)[1])
                                       for name in set(LANE_PARTITIONS))
    if flops != sum(chains.values()):
        fail(f"{level}: {flops} flops, but the chains hold {sum(chains.values())}")

    cycles = max(chains.values()) + PATTERN_BITS
    generator = random.Random(level)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    # Bit 0 of the vector is chain 0, written rightmost.
    (OUT / f"{level}_pattern.txt").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in pattern))

    testbench = bench(level, top_ports, width, cycles)
    image = OUT / f"{level}.vvp"
    sources = [str(testbench), str(models)] + [netlists[name] for name in netlists]
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"] + sources, OUT / f"{level}_compile.log")
    run(["vvp", "-n", str(image)], OUT / f"{level}_sim.log")

    outputs = {}
    for line in (OUT / f"{level}_sim.log").read_text().splitlines():
        match = re.match(r"^OUT (\d+) ([01xz]+)$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if len(outputs) != cycles:
        fail(f"{level}: the simulation printed {len(outputs)} of {cycles} cycles")

    # A chain of L flops returns bit c+1-L after cycle c, inverted once per flop because SDFH has only QN.
    broken = []
    for chain, length in sorted(chains.items()):
        for cycle in range(length - 1, cycles):
            expected = pattern[cycle + 1 - length][chain] ^ (length & 1)
            if outputs[cycle][chain] != str(expected):
                broken.append(f"{chain} (length {length}, cycle {cycle} gave {outputs[cycle][chain]})")
                break
    return width, sum(chains.values()), broken


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="*", default=LEVELS)
parser.add_argument("--netlist", action="append", default=[], help="LEVEL=PATH, a .v or an .odb")
parser.add_argument("--chains", action="append", default=[], help="LEVEL=PATH of the flow's chain list")
parser.add_argument("--out", default="build/checks/scan", help="folder of the models, benches and logs")
arguments = parser.parse_args()
OUT = Path(arguments.out)
OUT.mkdir(parents=True, exist_ok=True)

netlist_paths = {level: f"build/signoff/{level}/layout/final.v" for level in LEVELS}
netlist_paths.update(dict(item.split("=", 1) for item in arguments.netlist))
chain_paths = {level: f"build/{level}/reports/scan_chains.txt" for level in LEVELS}
chain_paths.update(dict(item.split("=", 1) for item in arguments.chains))

models = cell_models()
total_chains = 0
total_flops = 0
misses = []
for level in arguments.levels:
    if level not in LEVELS:
        fail(f"unknown level {level}")
    needed = [level] + (sorted(set(LANE_PARTITIONS)) if level == "matane_lane" else [])
    netlists = {name: netlist_of(name, netlist_paths[name]) for name in needed}
    chain_lists = {name: chains_of(name, chain_paths[name]) for name in needed}
    chains = lane_chains(chain_lists) if level == "matane_lane" else chain_lists[level]
    count, flops, broken = shift(level, netlists, chains, models)
    print(f"FIGURE {level}_scan_chains {count}")
    print(f"FIGURE {level}_scan_flops {flops}")
    print(f"FIGURE {level}_scan_chains_broken {len(broken)}")
    total_chains += count
    total_flops += flops
    misses += [f"{level} chain {item}" for item in broken]

print(f"FIGURE scan_chains_broken {len(misses)}")
if misses:
    fail("; ".join(misses[:8]) + (f" and {len(misses) - 8} more" if len(misses) > 8 else ""))
print(f"SCAN SHIFT PASS: {total_chains} chains of {total_flops} flops over {' '.join(arguments.levels)} shift through")
