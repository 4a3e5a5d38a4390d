import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.coder import code_all_passes  # noqa: E402
from model.estimator import (MANTISSA, counts, decode, estimate, exp8, log8,  # noqa: E402
                             pass_list, stream)


def empty():
    return [[0] * 32 for _ in range(32)]


def laplacian(rng, scale, width=32, height=32):
    block = empty()
    for y in range(height):
        for x in range(width):
            block[y][x] = rng.choice((-1, 1)) * min(int(rng.expovariate(1.0 / scale)), 32767)
    return block


# INDEPENDENT COUNTS
def reference_counts(block, width, height):
    magnitude = np.abs(np.array(block, dtype=np.int64)) & 0x7FFF
    top = np.full((32, 32), -1)
    inside = np.zeros((32, 32), dtype=bool)
    inside[:height, :width] = True
    nonzero = (magnitude > 0) & inside
    top[nonzero] = np.floor(np.log2(magnitude[nonzero])).astype(int)
    padded = np.full((34, 34), -1)
    padded[1:33, 1:33] = top
    around = np.full((32, 32), -1)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dy or dx:
                around = np.maximum(around, padded[1 + dy:33 + dy, 1 + dx:33 + dx])
    result = []
    for p in range(15):
        result.append((
            int(np.sum(inside & (top > p))),
            int(np.sum(inside & (top == p))),
            int(np.sum(inside & (top <= p) & (around > p))),
            int(np.sum(inside & (top == p) & (around > p))),
        ))
    return [list(column) for column in zip(*result)]


# ARITHMETIC
def test_log8_and_exp8():
    assert [log8(v) for v in (1, 2, 3, 8, 9, 15, 16, 1023)] == [0, 8, 12, 24, 25, 31, 32, 79]
    assert MANTISSA == tuple(round(128 * 2 ** (f / 8)) for f in range(8))
    values = [exp8(x) for x in range(-3, 260)]
    assert values[:3] == [0, 0, 0]
    assert all(a < b for a, b in zip(values[3:], values[4:]))
    assert exp8(216) == 1 << 34


# COUNTS
def test_lone_sample():
    block = empty()
    block[6][5] = -100
    result = estimate(block)
    assert result.top == 6
    assert result.sig[6] == 1 and sum(result.sig) == 1
    assert result.ref == [1] * 6 + [0] * 9
    assert result.nbr == [8] * 6 + [0] * 9
    assert result.sign == [0] * 15
    lengths = [(p.length, p.logd, p.dv) for p in result.passes[:4]]
    assert lengths == [(69, 121, 1), (2, 0, 0), (1, 80, 1), (63, 0, 0)]
    assert len(result.passes) == 19
    assert len(result.beats) == 10


def test_edge_neighbours_stay_inside():
    block = empty()
    block[13][19] = 300
    for y in range(32):
        for x in range(32):
            if x >= 20 or y >= 14:
                block[y][x] = 7000
    result = estimate(block, 20, 14)
    assert result.top == 8
    assert result.nbr[0] == 3
    assert result.ref[0] == 1
    assert result.passes[0].length == ((20 * 14) >> 4) + 5


def test_counts_match_reference():
    rng = random.Random(11)
    for trial in range(40):
        width = rng.choice((32, 32, 17, 3, 1))
        height = rng.choice((32, 32, 24, 14, 7, 1))
        scale = rng.choice((0.6, 3, 40, 900))
        block = laplacian(rng, scale, 32, 32)
        assert list(counts(block, width, height)) == reference_counts(block, width, height)


def test_zero_block():
    result = estimate(empty(), 32, 32, weight=-5, frame_start=True)
    assert result.top == -1 and result.passes == []
    assert result.beats == [1 | (0x3FB << 1) | (1 << 21)]


# PASSES
def test_pass_order_matches_coder():
    rng = random.Random(5)
    for scale in (2, 30, 2000):
        block = laplacian(rng, scale)
        result = estimate(block)
        coded = code_all_passes(block)
        assert len(result.passes) == coded.pass_count
        assert [(p.kind, p.plane) for p in result.passes] == \
            [(r.kind, r.plane) for r in coded.records]


def test_pass_formulas():
    ref = [0] * 15
    sig = [0] * 15
    nbr = [0] * 15
    sign = [0] * 15
    sig[3], sig[2] = 10, 40
    ref[2], ref[1], ref[0] = 10, 50, 50
    nbr[2], sign[2] = 30, 12
    passes = pass_list(3, ref, sig, nbr, sign, 1024)
    assert (passes[0].length, passes[0].count) == (64 + 50, 90)
    assert (passes[1].length, passes[1].count) == ((18 >> 2) + 36, 108)
    assert (passes[2].length, passes[2].count) == (10, 10)
    assert (passes[3].length, passes[3].count) == (((1024 - 10 - 30) >> 4) + 5 * 28, 252)
    assert passes[1].logd == 32 + log8(108)


def test_lengths_track_coder():
    rng = random.Random(9)
    for scale in (4, 40, 400):
        block = laplacian(rng, scale)
        result = estimate(block)
        coded = code_all_passes(block)
        estimated = sum(p.length for p in result.passes) / 8
        actual = coded.pass_lengths[-1]
        assert 0.6 < estimated / actual < 1.6, (scale, estimated, actual)


# STREAM
@pytest.mark.parametrize('top', [-1, 0, 1, 5, 14])
def test_beats_round_trip(top):
    rng = random.Random(top + 100)
    block = empty()
    if top >= 0:
        block = laplacian(rng, 3)
        block[0][0] = (1 << top) | 1 if top else 1
        for y in range(32):
            for x in range(32):
                block[y][x] = max(min(block[y][x], (1 << (top + 1)) - 1), -((1 << (top + 1)) - 1))
    result = estimate(block, weight=-200, frame_start=True)
    assert result.top == top
    count = 3 * top + 1 if top >= 0 else 0
    assert len(result.passes) == count
    assert len(result.beats) == (count + 2) // 2 <= 22
    assert all(beat < (1 << 56) for beat in result.beats)
    info, passes = decode(result.beats)
    assert info == {'frame_start': True, 'weight': -200, 'pass_count': count,
                    'top': max(top, 0), 'all_zero': top < 0}
    assert passes == [(p.length, p.logd, p.dv) for p in result.passes]


def test_beat_layout():
    ref, sig, nbr, sign = [0] * 15, [0] * 15, [0] * 15, [0] * 15
    sig[1] = 4
    ref[0] = 4
    passes = pass_list(1, ref, sig, nbr, sign, 1024)
    beats = stream(passes, 1, 3, False)
    assert len(beats) == 3
    assert beats[0] & ((1 << 28) - 1) == (3 << 1) | (4 << 11) | (1 << 17)
    assert beats[0] >> 28 == passes[0].slot()
    assert beats[1] == passes[1].slot() | (passes[2].slot() << 28)
    assert beats[2] == passes[3].slot()
    assert passes[0].slot() == 84 | ((16 + log8(36)) << 13) | (1 << 22)
