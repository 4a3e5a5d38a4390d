#!/usr/bin/env python3
"""Build and run the coder unit tests; exits non-zero on any mismatch."""
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "coder_rtl" / "unit"

VERILATOR = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1",
             "-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-INITIALDLY"]

MQ_FILES = ["rtl/mq_table.sv", "rtl/mq_coder.sv", "rtl/mq_term.sv"]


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
    lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
    print("\n".join(lines[-12:]))
    return result.returncode == 0 and any(line.startswith("PASS") for line in lines)


def test_mq():
    data = BUILD / "mq"
    if run([sys.executable, HERE / "gen_mq.py", data]).returncode:
        return False
    binary = build("tb_mq", MQ_FILES)
    passed = True
    for go, seed in ((100, 1), (70, 2), (35, 3)):
        passed &= simulate(binary, [f"+dir={data}", f"+go={go}", f"+seed={seed}"])
    return passed


TESTS = {"mq": test_mq}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    args = parser.parse_args()
    failed = [name for name in args.tests if not TESTS[name]()]
    if failed:
        print("FAILED:", " ".join(failed))
        return 1
    print("all coder unit tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
