#!/usr/bin/env python3
"""Runs the rate unit tests under Verilator and exits non-zero on any mismatch."""

import argparse
import os
import random
import subprocess
import sys

import blocks

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, ROOT)

from model import estimator as estimator_model  # noqa: E402
import rate_cases  # noqa: E402


def build(work, name, top, sources):
    """Compiles one testbench under Verilator and returns its command."""
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '--assert', '-j', '4', '--threads', '1',
               '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', top, '--Mdir', os.path.join(folder, 'obj'), '-o', top]
    command += [os.path.join(ROOT, s) for s in sources]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit(f'{name}: build failed')
    return [os.path.join(folder, 'obj', top)]


def build_icarus(work, name, top, sources):
    """Compiles one testbench under Icarus, as the lane's four-state check does, and returns its command."""
    folder = os.path.join(work, 'icarus', name)
    os.makedirs(folder, exist_ok=True)
    image = os.path.join(folder, top + '.vvp')
    command = ['iverilog', '-g2012', '-o', image, '-s', top] + [os.path.join(ROOT, s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True, env={**os.environ, 'TMPDIR': '/tmp'})
    if result.returncode != 0:
        return None, result.stdout + result.stderr
    return ['vvp', '-n', image], ''


def simulate(command, plusargs):
    result = subprocess.run(command + plusargs, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == 0 and any(line.startswith('PASS') for line in output.splitlines())
    return passed, output


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write(f'{value:0{digits}x}\n')


def column_lines(rng, cases, gaps):
    """One stimulus line per cycle: valid, first, last, height-1, width-1, data."""
    lines = []
    for width, height, block in cases:
        for c, word in enumerate(blocks.columns(block)):
            while rng.random() < gaps:
                lines.append(0)
            line = 1 << 76
            line |= (c == 0) << 75
            line |= (c == 255) << 74
            line |= (height - 1) << 69
            line |= (width - 1) << 64
            line |= word
            lines.append(line)
        for _ in range(rng.choice([25, 26, 40])):
            lines.append(0)
    return lines


COUNT_SOURCES = ['rtl/matane_pkg.sv', 'rtl/estimator_count.sv', 'tests/unit/rate/estimator_count_tb.sv']
STREAM_SOURCES = ['rtl/matane_pkg.sv', 'rtl/rate_pkg.sv', 'rtl/estimator_count.sv', 'rtl/estimator_beats.sv',
                  'rtl/estimator.sv', 'tests/unit/rate/estimator_tb.sv']


def test_counts(work, seed):
    rng = random.Random(seed)
    cases = blocks.suite(rng, 120)
    lines = column_lines(rng, cases, 0.0) + column_lines(rng, cases[:40], 0.15)
    expected = []
    for width, height, block in cases + cases[:40]:
        ref, sig, nbr, sgn = blocks.counts(block, width, height)
        # Counters are ten bits: only SIG of the top plane can reach 1,024, which reads as 0.
        packed = 0
        for p in range(15):
            packed |= (sig[p] % 1024) << (10 * p)
        for p in range(14):
            packed |= nbr[p] << (150 + 10 * p)
            packed |= sgn[p] << (290 + 10 * p)
        expected.append(packed)
    folder = os.path.join(work, 'counts')
    binary = build(work, 'counts', 'estimator_count_tb', COUNT_SOURCES)
    write_hex(os.path.join(folder, 'stimulus.hex'), lines, 20)
    write_hex(os.path.join(folder, 'expected.hex'), expected, 120)
    return simulate(binary, [f'+lines={len(lines)}', f'+blocks={len(expected)}',
                             f'+stimulus={folder}/stimulus.hex', f'+expected={folder}/expected.hex'])


def stream_lines(rng, cases, gaps, resets):
    """Stimulus with tag fields; some blocks are cut short by a reset or a new first column."""
    lines = []
    beats = []
    for width, height, block, weight, frame_start in cases:
        cut = None
        roll = rng.random()
        if roll < resets:
            cut = ('reset', rng.randrange(1, 256))
        elif roll < 2 * resets:
            cut = ('first', rng.randrange(1, 256))
        for c, word in enumerate(blocks.columns(block)):
            if cut and c == cut[1]:
                break
            while rng.random() < gaps:
                lines.append(0)
            line = 1 << 87
            line |= (c == 0) << 86
            line |= (c == 255) << 85
            line |= (height - 1) << 80
            line |= (width - 1) << 75
            line |= (weight & 0x3FF) << 65
            line |= frame_start << 64
            line |= word
            lines.append(line)
        if cut and cut[0] == 'reset':
            lines.extend([1 << 88] * rng.randint(1, 4))
            continue
        if cut:
            continue
        result = estimator_model.estimate(block, width, height, weight, frame_start)
        for k, beat in enumerate(result.beats):
            beats.append(((k == 0) << 57) | ((k == len(result.beats) - 1) << 56) | beat)
        for _ in range(rng.choice([25, 26, 40, 256])):
            lines.append(0)
    return lines, beats


def test_stream(work, seed):
    rng = random.Random(seed + 1)
    cases = [(w, h, b, rng.randint(-512, 511), int(rng.random() < 0.2)) for w, h, b in blocks.suite(rng, 150)]
    lines, beats = stream_lines(rng, cases, 0.0, 0.0)
    more_lines, more_beats = stream_lines(rng, cases[:60], 0.1, 0.08)
    lines += more_lines
    beats += more_beats
    folder = os.path.join(work, 'stream')
    binary = build(work, 'stream', 'estimator_tb', STREAM_SOURCES)
    write_hex(os.path.join(folder, 'stimulus.hex'), lines, 24)
    write_hex(os.path.join(folder, 'expected.hex'), beats, 15)
    return simulate(binary, [f'+lines={len(lines)}', f'+beats={len(beats)}',
                             f'+stimulus={folder}/stimulus.hex', f'+expected={folder}/expected.hex'])


RATE_SOURCES = ['rtl/matane_pkg.sv', 'rtl/rate_pkg.sv', 'rtl/rate_divider.sv', 'rtl/rate_multiplier.sv',
                'rtl/rate_search.sv', 'rtl/rate_histogram.sv', 'rtl/rate_control.sv', 'rtl/rate_part.sv']
RATE_BENCH = RATE_SOURCES + ['rtl/sram_256x64.sv', 'tests/unit/rate/fakeram_256x64.v', 'tests/unit/rate/rate_part_tb.sv']


def run_scenarios(work, seed, command):
    """Every scenario of rate_cases, each its own run of one testbench."""
    outputs = []
    passed = True
    for offset, (name, make) in enumerate(rate_cases.SCENARIOS.items()):
        scenario = make(random.Random(seed * 100 + offset))
        lines = scenario.lines()
        folder = os.path.join(work, 'rate', name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, 'stimulus.hex'), lines, 32)
        write_hex(os.path.join(folder, 'expected.hex'), scenario.points, 3)
        ok, output = simulate(command, [f'+lines={len(lines)}', f'+points={len(scenario.points)}',
                                        f'+stimulus={folder}/stimulus.hex', f'+expected={folder}/expected.hex'])
        summary = [line for line in output.splitlines() if line.startswith(('PASS', 'FAIL', 'latency'))]
        outputs.append(f'  {name}: {"pass" if ok else "FAIL"} ' + '; '.join(summary))
        if not ok:
            outputs.extend(output.strip().splitlines()[:12])
        passed = passed and ok
    return passed, 'PASS\n' + '\n'.join(outputs) if passed else '\n'.join(outputs)


def test_rate(work, seed):
    return run_scenarios(work, seed, build(work, 'rate', 'rate_part_tb', RATE_BENCH))


def test_icarus(work, seed):
    """Icarus compiles the three testbenches with the RTL, and runs the rate scenarios.

    The estimator benches take minutes in Icarus, so they are compiled here and run only under Verilator.
    """
    failures = []
    commands = {}
    for name, top, sources in [('counts', 'estimator_count_tb', COUNT_SOURCES),
                               ('stream', 'estimator_tb', STREAM_SOURCES),
                               ('rate', 'rate_part_tb', RATE_BENCH)]:
        command, log = build_icarus(work, name, top, sources)
        if command is None:
            failures.append(f'{name}: Icarus rejects the sources')
            failures.extend([line for line in log.splitlines() if 'error' in line][:20])
        commands[name] = command
    if failures:
        return False, '\n'.join(failures)
    return run_scenarios(os.path.join(work, 'icarus'), seed, commands['rate'])


TESTS = {
    'counts': test_counts,
    'stream': test_stream,
    'rate': test_rate,
    'icarus': test_icarus,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'unit', 'rate'))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('tests', nargs='*', default=list(TESTS))
    args = parser.parse_args()
    failed = []
    for name in args.tests:
        passed, output = TESTS[name](os.path.abspath(args.work), args.seed)
        lines = output.strip().splitlines()
        print(f'{name}: {"pass" if passed else "FAIL"}')
        if name in ('rate', 'icarus') or not passed:
            print('\n'.join(lines[-30:]))
        if not passed:
            failed.append(name)
    if failed:
        print(f'failed: {" ".join(failed)}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
