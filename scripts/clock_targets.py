import argparse
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
TAP_SPREAD_LIMIT_PS = 15.0
LEAF_WINDOW_LIMIT_PS = 50.0
TAPS = ("u_coder_nw", "u_coder_ne", "u_coder_sw", "u_coder_se", "u_rate")


def fail(reason):
    print(f"CLOCK TARGETS FAIL: {reason}")
    sys.exit(1)


def read_arrivals(path):
    if not path.is_file():
        fail(f"no clock arrivals at {path}; scripts/flat_timing.py writes them")
    port = None
    taps = {}
    leaves = []
    for line in path.read_text().splitlines():
        fields = line.split(" ", 4)
        try:
            if fields[0] == "port" and len(fields) == 3:
                port = float(fields[2])
            elif fields[0] == "tap" and len(fields) == 3:
                taps[fields[1]] = float(fields[2])
            elif fields[0] == "leaf" and len(fields) == 5:
                leaves.append((fields[1], fields[2], float(fields[3]), fields[4]))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}: cannot read '{line}'")
    if port is None or sorted(taps) != sorted(TAPS) or not leaves:
        fail(f"{path} lacks the port, a tap or the leaves")
    return port, taps, leaves


parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/checks/flat", help="folder of SS_clock.txt and FF_clock.txt")
parser.add_argument("--run", action="store_true", help="run scripts/flat_timing.py first, with its defaults")
arguments = parser.parse_args()
if arguments.run:
    subprocess.run([sys.executable, "scripts/flat_timing.py"])

misses = []
for corner in CORNERS:
    port, taps, leaves = read_arrivals(Path(arguments.reports) / f"{corner}_clock.txt")

    # The register port's flops on reg_clk are not part of the core tree.
    unclocked = [name for group, clocks, arrival, name in leaves if clocks == "-"]
    if unclocked:
        fail(f"{len(unclocked)} clock pins see no clock at {corner}, such as {unclocked[0]}")
    core = [(group, arrival, name) for group, clocks, arrival, name in leaves if "clk" in clocks.split(",")]
    if not core:
        fail(f"no clock pin on clk at {corner}")

    # INSERTION AND SKEW
    latest = max(core, key=lambda leaf: leaf[1])
    earliest = min(core, key=lambda leaf: leaf[1])
    insertion = latest[1] - port
    skew = latest[1] - earliest[1]
    print(f"FIGURE insertion_delay_{corner}_ps {insertion:.1f}")
    print(f"FIGURE clock_skew_{corner}_ps {skew:.1f}")
    print(f"  {corner}: latest {latest[2]}, earliest {earliest[2]}, {len(core)} clock pins")
    if insertion > INSERTION_LIMIT_PS:
        misses.append(f"insertion {insertion:.1f} ps at {corner}")
    if skew > SKEW_LIMIT_PS:
        misses.append(f"skew {skew:.1f} ps at {corner}")

    # H-TREE TAPS
    spread = max(taps.values()) - min(taps.values())
    print(f"FIGURE tap_spread_{corner}_ps {spread:.1f}")
    if spread > TAP_SPREAD_LIMIT_PS:
        misses.append(f"tap spread {spread:.1f} ps at {corner}")

    # TAP TO LEAF
    # Coder and rate partitions must share one window, so the window is taken over all five partitions.
    delays = {tap: [arrival - taps[tap] for group, arrival, name in core if group == tap] for tap in TAPS}
    for tap in TAPS:
        if not delays[tap]:
            fail(f"{tap} has no clock pin on clk at {corner}")
        print(f"  {corner}: {tap} tap {taps[tap] - port:.1f} ps, leaves {min(delays[tap]):.1f} to {max(delays[tap]):.1f} ps after it")
    low = min(min(values) for values in delays.values())
    high = max(max(values) for values in delays.values())
    print(f"FIGURE tap_to_leaf_window_{corner}_ps {high - low:.1f}")
    if high - low > LEAF_WINDOW_LIMIT_PS:
        misses.append(f"tap-to-leaf window {low:.1f} to {high:.1f} ps at {corner}")

if misses:
    fail(", ".join(misses))
print("CLOCK TARGETS PASS: insertion, skew, tap spread and tap-to-leaf window within limits at SS and FF")
