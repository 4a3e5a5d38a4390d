import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.coder import SEG_MAX, code_all_passes, code_block  # noqa: E402
from model.mq import MQEncoder, terminated_length  # noqa: E402
from t1_decoder import MQDecoder, decode_block  # noqa: E402


# BLOCK MAKERS
def laplacian_block(seed, scale, width=32, height=32, padding=0):
    rng = random.Random(seed)
    block = [[padding] * 32 for _ in range(32)]
    for y in range(height):
        for x in range(width):
            magnitude = min(int(rng.expovariate(1.0 / scale)), (1 << 15) - 1)
            block[y][x] = -magnitude if rng.random() < 0.5 else magnitude
    return block


def patch_block(seed, left=12, top=12, low=1 << 10, high=(1 << 11) - 1):
    rng = random.Random(seed)
    block = [[0] * 32 for _ in range(32)]
    for y in range(top, top + 4):
        for x in range(left, left + 4):
            block[y][x] = rng.choice((-1, 1)) * rng.randint(low, high)
    return block


def lone_block(x=17, y=9, value=-1500):
    block = [[0] * 32 for _ in range(32)]
    block[y][x] = value
    return block


def fitting_passes(lengths, limit):
    fit = 0
    while fit < len(lengths) and lengths[fit] <= limit:
        fit += 1
    return fit


def check_decode(samples, width, height, band, code):
    """Decode the segment and compare every decoded bit with the samples."""
    segment = code.segment
    assert not segment.endswith(b"\xff")
    assert all(segment[n + 1] <= 0x8F for n in range(len(segment) - 1) if segment[n] == 0xFF)
    decoded = decode_block(segment, width, height, band, code.zero_planes, code.passes)
    assert decoded.pass_decisions == code.pass_decisions
    for y in range(height):
        for x in range(width):
            lowest = decoded.known[y][x]
            value = decoded.values[y][x]
            truth = samples[y][x]
            assert abs(value) == (abs(truth) >> lowest) << lowest, (x, y, lowest)
            if value:
                assert (value < 0) == (truth < 0), (x, y)
    if code.passes and code.records[-1].kind == 2:
        assert all(min(row) == code.records[-1].plane for row in decoded.known)


# MQ CODER
# Test sequence of ITU-T Recommendation T.88, Annex H.2: 256 decisions in one
# context starting at index 0. The reference output ends with the marker FF AC,
# which a JPEG 2000 codeword does not carry.
T88_DATA = "00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF"
T88_CODE = "84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADF"


def t88_bits():
    data = bytes.fromhex(T88_DATA)
    return [(byte >> k) & 1 for byte in data for k in range(7, -1, -1)]


def test_mq_encoder_sequence():
    encoder = MQEncoder((0,) * 19)
    for bit in t88_bits():
        encoder.encode(1, bit)
    state = encoder.save()
    assert encoder.segment(state).hex().upper() == T88_CODE
    assert terminated_length(state) == len(T88_CODE) // 2


def test_mq_decoder_sequence():
    decoder = MQDecoder(bytes.fromhex(T88_CODE), initial={})
    assert [decoder.decode(1) for _ in range(256)] == t88_bits()


# WHOLE BLOCKS
@pytest.mark.parametrize("band", [0, 1, 2, 3])
@pytest.mark.parametrize("scale", [3, 40, 900])
def test_dense_block(band, scale):
    samples = laplacian_block(band * 100 + scale, scale)
    code = code_all_passes(samples, 32, 32, band)
    assert code.passes == code.pass_count == 3 * code.top_plane + 1
    check_decode(samples, 32, 32, band, code)


def test_all_zero_block():
    samples = [[0] * 32 for _ in range(32)]
    code = code_block(samples, 32, 32, 0, 43)
    assert (code.top_plane, code.zero_planes, code.pass_count, code.passes) == (-1, 15, 0, 0)
    assert code.segment == b"" and code.pass_lengths == [] and not code.limit_flag
    assert code.decisions == 0


def test_lone_sample():
    samples = lone_block()
    code = code_all_passes(samples)
    assert code.top_plane == 10 and code.pass_count == 31
    check_decode(samples, 32, 32, 0, code)


def test_patch():
    samples = patch_block(5)
    code = code_all_passes(samples, 32, 32, 3)
    assert code.top_plane == 10 and code.pass_count == 31
    check_decode(samples, 32, 32, 3, code)


def test_top_plane_14():
    samples = laplacian_block(8, 40)
    samples[31][31] = -(1 << 15) + 1
    code = code_all_passes(samples, 32, 32, 2)
    assert code.zero_planes == 0 and code.pass_count == 43
    check_decode(samples, 32, 32, 2, code)


# EDGE BLOCKS
@pytest.mark.parametrize("width,height", [(32, 24), (32, 14), (32, 3), (7, 32), (1, 1), (5, 6)])
@pytest.mark.parametrize("band", [0, 1, 3])
def test_edge_block(width, height, band):
    samples = laplacian_block(width * 33 + height, 25, width, height)
    code = code_all_passes(samples, width, height, band)
    check_decode(samples, width, height, band, code)

    # the padding never reaches the segment
    padded = laplacian_block(width * 33 + height, 25, width, height, padding=-777)
    assert code_all_passes(padded, width, height, band).segment == code.segment


def test_short_stripe_has_no_run_mode():
    # all zero but one sample: a 3-row block codes every column sample by sample
    samples = [[0] * 32 for _ in range(32)]
    samples[0][0] = 1
    code = code_all_passes(samples, 32, 3, 0)
    assert code.pass_count == 1
    assert code.decisions == 32 * 3 + 1


# TRUNCATION
@pytest.mark.parametrize("maker", [
    lambda: (laplacian_block(21, 60), 32, 32, 0),
    lambda: (laplacian_block(22, 60, 32, 14), 32, 14, 1),
    lambda: (patch_block(23), 32, 32, 2),
])
def test_every_truncation_point(maker):
    samples, width, height, band = maker()
    full = code_all_passes(samples, width, height, band)
    fit = fitting_passes(full.pass_lengths, SEG_MAX)
    for n in range(full.pass_count + 2):
        code = code_block(samples, width, height, band, n)
        assert code.passes == min(n, fit)
        assert code.limit_flag == (min(n, full.pass_count) > fit)
        assert code.pass_lengths == full.pass_lengths[:code.passes]
        assert len(code.segment) == (code.pass_lengths[-1] if code.passes else 0)
        assert code.decisions == sum(full.pass_decisions[:code.passes])
        check_decode(samples, width, height, band, code)


# SEGMENT LIMIT
def test_segment_limit():
    samples = laplacian_block(31, 2000)
    full = code_all_passes(samples, 32, 32, 0)
    assert len(full.segment) > SEG_MAX
    fit = fitting_passes(full.pass_lengths, SEG_MAX)

    code = code_block(samples, 32, 32, 0, 43)
    assert code.limit_flag and code.passes == fit
    assert code.pass_lengths == full.pass_lengths[:fit]
    assert len(code.segment) == code.pass_lengths[-1] <= SEG_MAX
    check_decode(samples, 32, 32, 0, code)

    # a truncation point inside the limit leaves the flag clear
    code = code_block(samples, 32, 32, 0, fit)
    assert code.passes == fit and not code.limit_flag
    code = code_block(samples, 32, 32, 0, fit + 1)
    assert code.passes == fit and code.limit_flag


@pytest.mark.parametrize("limit", [1, 2, 40, 333, 600])
def test_abandoned_pass(limit):
    # small limits that stop coding part-way through a pass
    samples = laplacian_block(41, 300)
    full = code_all_passes(samples, 32, 32, 3)
    fit = fitting_passes(full.pass_lengths, limit)
    code = code_block(samples, 32, 32, 3, 43, limit)
    assert code.passes == fit and code.limit_flag
    assert code.segment == code_block(samples, 32, 32, 3, fit).segment
    check_decode(samples, 32, 32, 3, code)


def test_pass_lengths_fall_by_one_byte_at_most():
    # A flush that ends on a dropped 0xFF can be one byte shorter than the
    # flush of the pass before.
    for seed in range(40):
        code = code_all_passes(laplacian_block(seed, 1 + seed * 37), 32, 32, seed % 4)
        for record, length in zip(code.records, code.pass_lengths):
            assert record.state.count + 1 <= length <= record.state.count + 2
        for before, after in zip(code.pass_lengths, code.pass_lengths[1:]):
            assert after >= before - 1
