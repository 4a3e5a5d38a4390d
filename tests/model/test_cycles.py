import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import cycles  # noqa: E402
from model.coder import SAMPLES_PER_BLOCK, code_block  # noqa: E402


@pytest.fixture(scope="module")
def results():
    return cycles.workloads()


def test_patch_block_needs_skipping():
    # the design review's sparse case: one 4x4 patch, top plane 10, 31 passes
    code = code_block(cycles.patch_block(random.Random(3)), 32, 32, 0, 43)
    assert (code.top_plane, code.passes) == (10, 31)
    assert 3300 <= code.decisions <= 3500
    assert 3100 <= cycles.block_cycles(code) <= 3600
    assert cycles.block_cycles(code, skip_empty=False) > 4500
    assert cycles.block_cycles(code) < cycles.budget(2) < cycles.block_cycles(code, skip_empty=False)


def test_lone_sample_needs_skipping():
    code = code_block(cycles.lone_block(), 32, 32, 0, 43)
    assert code.passes == 31
    assert cycles.block_cycles(code) < cycles.budget(2) < cycles.block_cycles(code, skip_empty=False)


def test_one_coder_never_sustains(results):
    for codes in results.values():
        block_cycles = [cycles.block_cycles(code) for code in codes]
        assert cycles.lane_rate(block_cycles, 1) < 2.0


def test_two_coders_sustain(results):
    for name, codes in results.items():
        block_cycles = [cycles.block_cycles(code) for code in codes]
        mean = sum(block_cycles) / len(block_cycles)
        assert cycles.margin(mean, 2) > 0.05, name
        assert cycles.lane_rate(block_cycles, 2) >= 2.0, name


def test_workload_rates(results):
    dense = results["dense, 3.5 decisions/sample"]
    mixed = results["mixed workload"]
    for codes in (dense, mixed):
        per_sample = sum(code.decisions for code in codes) / (SAMPLES_PER_BLOCK * len(codes))
        assert 3.3 <= per_sample <= 3.5


def test_lane_rate_tracks_coder_time():
    # equal blocks: eight coders at 4,096 cycles take exactly 2 samples a cycle
    assert cycles.lane_rate([4096], 2, blocks=4096) == pytest.approx(2.0, rel=0.01)
    assert cycles.lane_rate([100], 2) == pytest.approx(4.0, rel=0.01)


def test_table(results):
    text = cycles.table(results)
    assert len(text.splitlines()) == 2 + len(results)
