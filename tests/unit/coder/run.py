#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit" / "coder"

VERILATOR = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1",
             "-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-INITIALDLY", "-Wno-LATCH"]

MQ_FILES = ["rtl/mq_table.sv", "rtl/mq_coder.sv", "rtl/mq_term.sv"]
GATE_FILES = ["rtl/clock_gate.sv", "tests/unit/coder/models/ICGx1_ASAP7_75t_R.v"]
BPC_FILES = ["rtl/coder_pkg.sv", "rtl/bpc_flags.sv", "rtl/bpc_fetch.sv", "rtl/bpc_engine.sv",
             "rtl/bpc_write.sv", "rtl/bpc_coder.sv", "rtl/sram_2p_64x64.sv", "rtl/sram_256x64.sv",
             "macros/fakeregfile_64x64.v", "tests/unit/coder/models/fakeram_256x64.v"]
PART_FILES = (["rtl/matane_pkg.sv", "rtl/rate_pkg.sv"] + MQ_FILES + BPC_FILES + GATE_FILES
              + ["rtl/coder_load.sv", "rtl/coder_control.sv", "rtl/coder_ring.sv",
                 "rtl/coder_lengths.sv", "rtl/coder_unit.sv", "rtl/coder_part.sv",
                 "rtl/estimator_count.sv", "rtl/estimator_beats.sv", "rtl/estimator.sv",
                 "rtl/sram_256x32.sv", "tests/unit/coder/models/fakeram7_256x32.v"])


def run(command, **kwargs):
    print("+", " ".join(str(part) for part in command), flush=True)
    return subprocess.run(command, cwd=ROOT, **kwargs)


def build(top, files):
    obj = BUILD / f"obj_{top}"
    result = run(VERILATOR + ["--top-module", top, "-Mdir", obj, "-o", top]
                 + [str(HERE / f"{top}.sv")] + files,
                 stdout=subprocess.DEVNULL)
    if result.returncode:
        sys.exit(f"build of {top} failed")
    return obj / top


def simulate(binary, plusargs):
    result = run([binary] + plusargs, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines()
             if not line.startswith("-") and not line.startswith("BLOCK")]
    print("\n".join(lines[-12:]))
    return result.returncode == 0 and any(line.startswith("PASS") for line in lines)


def test_mq():
    data = BUILD / "mq"
    if run([sys.executable, HERE / "gen_mq.py", data]).returncode:
        return False
    binary = build("tb_mq", MQ_FILES + GATE_FILES)
    passed = True
    for go, seed in ((100, 1), (70, 2), (35, 3)):
        passed &= simulate(binary, [f"+dir={data}", f"+go={go}", f"+seed={seed}"])
    return passed


def test_bpc():
    data = BUILD / "bpc"
    small = BUILD / "bpc_small"
    if (run([sys.executable, HERE / "gen_bpc.py", data]).returncode
            or run([sys.executable, HERE / "gen_bpc.py", small, "small"]).returncode):
        return False
    binary = build("tb_bpc", BPC_FILES + GATE_FILES)
    passed = True
    for go, seed in ((100, 1), (60, 2), (25, 3)):
        passed &= simulate(binary, [f"+dir={data}", f"+go={go}", f"+seed={seed}"])
    # Blocks of a few words a stripe keep one word in flight in two passes.
    for go, seed in ((100, 4), (80, 5), (40, 6)):
        passed &= simulate(binary, [f"+dir={small}", f"+go={go}", f"+seed={seed}"])
    return passed


def test_coder():
    data = {kind: BUILD / f"coder_{kind}" for kind in ("test", "small", "held")}
    for kind, folder in data.items():
        if run([sys.executable, HERE / "gen_coder.py", folder, kind]).returncode:
            return False
    binary = build("tb_coder", PART_FILES)
    passed = True
    for kind, plusargs in (("test", ["+seed=1"]), ("test", ["+gap=20", "+cut=20", "+seed=2"]),
                           ("test", ["+hold=50", "+seed=3"]),
                           ("test", ["+gap=40", "+hold=30", "+cut=30", "+seed=4"]),
                           ("small", ["+seed=5"]), ("small", ["+gap=30", "+hold=40", "+cut=20", "+seed=6"]),
                           # a coder finishes its next block while the packer still holds one
                           ("held", ["+wait=2500", "+seed=7"])):
        passed &= simulate(binary, [f"+dir={data[kind]}"] + plusargs)
    return passed


def test_icarus():
    # The four-state check simulates the lane in Icarus, which must take every coder file.
    result = run(["iverilog", "-g2012", "-o", str(BUILD / "coder_part.vvp"), "-s", "coder_part"] + PART_FILES,
                 capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "constant selects" not in line]
    print("\n".join(errors[:20]))
    return result.returncode == 0


TESTS = {"mq": test_mq, "bpc": test_bpc, "coder": test_coder, "icarus": test_icarus}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    parser.add_argument("--work", type=Path, help="build folder, default build/unit/coder")
    args = parser.parse_args()
    global BUILD
    if args.work:
        BUILD = args.work.resolve()
    failed = [name for name in args.tests if not TESTS[name]()]
    if failed:
        print("FAILED:", " ".join(failed))
        return 1
    print("all coder unit tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
