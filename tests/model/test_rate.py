import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.coder import code_block  # noqa: E402
from model.estimator import Pass, decode, estimate, stream  # noqa: E402
from model.rate import (BINS, DISTORTION_CLAMP, SEGMENT_LIMIT, START_THRESHOLD_RESET,  # noqa: E402
                        RateControl, RateWait, exp8, gain, log8, search, slope_bin)


# CONTENT
class Content:
    """Laplacian blocks of one scale, with estimates and coded lengths kept."""

    def __init__(self, seed, scale, count=12, bias=None, density=1.0):
        rng = random.Random(seed)
        self.blocks = []
        for _ in range(count):
            block = [[0] * 32 for _ in range(32)]
            for y in range(32 if scale else 0):
                for x in range(32):
                    if rng.random() < density:
                        block[y][x] = rng.choice((-1, 1)) * min(int(rng.expovariate(1.0 / scale)), 32767)
            result = estimate(block)
            passes = result.passes
            if bias:
                passes = [Pass(p.kind, p.plane, p.length * bias[0] // bias[1], p.count, p.logd, p.dv)
                          for p in passes]
            self.blocks.append({'samples': block, 'passes': passes, 'top': result.top, 'lengths': None})

    def beats(self, index, frame_start=False, weight=0):
        item = self.blocks[index % len(self.blocks)]
        return stream(item['passes'], item['top'], weight, frame_start)

    def estimated(self, index, passes):
        item = self.blocks[index % len(self.blocks)]
        return sum(p.length for p in item['passes'][:passes])

    def actual(self, index, passes):
        item = self.blocks[index % len(self.blocks)]
        if item['lengths'] is None:
            item['lengths'] = code_block(item['samples']).pass_lengths
        lengths = item['lengths']
        return lengths[min(passes, len(lengths)) - 1] if passes and lengths else 0


def run_frame(rate, frame, actual=None, returns=None):
    """Feeds one frame of (content, index) pairs; returns thresholds, passes and bytes."""
    thresholds, kept, total = [], [], 0
    for position, (content, index) in enumerate(frame):
        beats = content.beats(index, frame_start=position == 0)
        passes = rate.block(beats)
        thresholds.append(rate.last['threshold'])
        kept.append(passes)
        length = actual(content, index, passes) if actual else content.estimated(index, passes) // 8
        total += length
        if returns is None:
            rate.actual(rate.frame & 3, length)
        else:
            returns.append((rate.frame & 3, length))
    return thresholds, kept, total


def histogram_scan(frame, budget):
    bins = [0] * BINS
    for content, index in frame:
        info, passes = decode(content.beats(index))
        for length, logd, dv in passes:
            bins[slope_bin(length, logd, dv, info['weight'])] += length
    total = 0
    for index in range(BINS - 1, -1, -1):
        total += bins[index]
        if total > budget:
            return index
    return None


FOLIAGE = Content(1, 30)
SKY = Content(2, 30, density=0.1)
DENSE = Content(3, 400)
BLACK = Content(4, 0, count=1)


def uniform(count, content=FOLIAGE, offset=0):
    return [(content, offset + n) for n in range(count)]


# GAIN AND SEARCH
def test_gain_sign_follows_bin():
    rng = random.Random(1)
    for _ in range(4000):
        length = rng.randint(1, 5184)
        logd = rng.randint(0, 329)
        weight = rng.randint(-256, 254)
        threshold = rng.randint(0, 255)
        slope = logd + weight - log8(length) + 64
        assert (gain(length, logd, 1, weight, threshold) > 0) == (slope > threshold)
        if 0 <= slope <= 255:
            assert slope_bin(length, logd, 1, weight) == slope
    assert slope_bin(100, 300, 0, 0) == 0
    assert gain(100, 300, 0, 0, 0) < 0


def test_clamp_never_changes_search():
    def unclamped(passes, weight, threshold, limit):
        best, best_count, total, length = 0, 0, 0, 0
        for count, (pass_length, logd, dv) in enumerate(passes, 1):
            x = logd + weight - threshold + 128
            total += ((exp8(x) if x >= 0 else 0) if dv else 0) - \
                (exp8(log8(pass_length) + 64) if pass_length else 0)
            length += pass_length
            if length > limit:
                break
            if total > best:
                best, best_count = total, count
        return best_count

    rng = random.Random(2)
    clamped = 0
    for _ in range(3000):
        passes = [(rng.randint(0, 5184), rng.randint(0, 329), rng.random() < 0.9)
                  for _ in range(rng.randint(1, 43))]
        weight = rng.randint(-256, 254)
        threshold = rng.randint(0, 255)
        limit = rng.choice((SEGMENT_LIMIT, rng.randint(0, 20000)))
        clamped += any(logd + weight - threshold + 128 > DISTORTION_CLAMP for _, logd, _ in passes)
        assert search(passes, weight, threshold, limit)[0] == unclamped(passes, weight, threshold, limit)
    assert clamped > 500


def test_steep_last_pass():
    flat = [(300, 40, 1)] * 42
    steep = flat + [(300, 320, 1)]
    assert search(flat, 0, 128, 10 ** 6)[0] == 0
    assert search(steep, 0, 128, 10 ** 6) == (43, 43 * 300)
    assert search(steep, 0, 128, 42 * 300)[0] == 0
    assert search(steep[:1] + [(300, 320, 1)], 0, 128, 10 ** 6)[0] == 2


def test_ties_keep_fewer_passes():
    # slope + 64 equals the threshold exactly, so the gain is zero
    level = [(256, 64 + 64, 1)]
    assert gain(256, 128, 1, 0, 128 - 64 + 64) == 0
    assert search(level, 0, 128, SEGMENT_LIMIT)[0] == 0
    up_down = [(256, 200, 1), (256, 30, 1), (256, 30 + 8 * 8, 1)]
    first = search(up_down[:1], 0, 128, SEGMENT_LIMIT)[0]
    assert first == 1
    assert search(up_down, 0, 128, SEGMENT_LIMIT)[0] == 1


def test_weight_shifts_slope():
    passes = [(400, 100, 1), (400, 90, 1), (400, 80, 1)]
    kept = [search(passes, weight, 128, SEGMENT_LIMIT)[0] for weight in (-64, 0, 32, 64, 80)]
    assert kept == sorted(kept) and kept[0] == 0 and kept[-1] == 3


# FRAMES
def test_first_frame():
    rate = RateControl(frame_cap=40000, blocks_per_frame=256)
    assert START_THRESHOLD_RESET == 128
    thresholds, _, _ = run_frame(rate, uniform(256))
    assert thresholds[:2] == [128, 128]
    assert not rate.scan_hit and not rate.shaped
    assert rate.predicted_threshold == 128
    assert 0.95 * rate.budget <= rate.spent <= rate.budget
    assert len(set(thresholds)) > 1

    far = RateControl(frame_cap=40000, blocks_per_frame=256, start_threshold=250)
    thresholds, _, _ = run_frame(far, uniform(256))
    assert thresholds[:2] == [250, 250]
    assert min(thresholds) < 200
    assert far.spent >= 0.75 * far.budget
    for offset in (3, 4):
        run_frame(far, uniform(256, offset=offset))
        assert far.scan_hit
        assert far.spent >= 0.95 * far.budget
    assert far.shaped


def test_sky_first():
    frame = uniform(256, SKY) + uniform(256, FOLIAGE)
    rate = RateControl(frame_cap=64000, blocks_per_frame=512)
    run_frame(rate, frame)
    for _ in range(3):
        thresholds, kept, _ = run_frame(rate, frame)
        sky = sum(content.estimated(index, passes)
                  for (content, index), passes in zip(frame[:256], kept[:256]))
        share = sky / rate.spent
        assert 0.05 < share < 0.2
        assert rate.shaped
        assert min(thresholds[2:256]) >= rate.predicted_threshold - 8
        assert min(thresholds[2:]) > 0
        assert rate.spent >= 0.95 * rate.budget


def test_sky_first_straight_line_falls():
    # a straight-line target from the right threshold, as in a first frame
    frame = uniform(256, SKY) + uniform(256, FOLIAGE)
    steady = RateControl(frame_cap=64000, blocks_per_frame=512)
    run_frame(steady, frame)
    run_frame(steady, frame)
    predicted = steady.predicted_threshold
    first = RateControl(frame_cap=64000, blocks_per_frame=512, start_threshold=predicted)
    thresholds, _, _ = run_frame(first, frame)
    assert not first.shaped
    assert min(thresholds[2:256]) < predicted - 24


def test_back_to_back():
    rate = RateControl(frame_cap=30000, blocks_per_frame=64)
    frames = [uniform(64, DENSE), uniform(64, SKY), uniform(64, FOLIAGE), uniform(64, SKY, 5)]
    frames += [uniform(1, DENSE), uniform(2, FOLIAGE), uniform(1, DENSE, 4), uniform(3, SKY), uniform(2, DENSE)]
    previous = None
    for frame in frames:
        final = START_THRESHOLD_RESET if rate.threshold is None else rate.threshold
        thresholds, _, _ = run_frame(rate, frame)
        assert thresholds[:2] == [final] * min(2, len(frame))
        if previous is not None:
            expected = histogram_scan(previous, rate.budget)
            assert rate.scan_hit == (expected is not None)
            if expected is not None:
                assert rate.predicted_threshold == expected
        previous = frame


def test_biased_estimates():
    grain = Content(5, 60, bias=(5, 8))
    detail = Content(6, 30)
    frame = [(grain if n % 2 else detail, n) for n in range(128)]
    cap = 26000
    rate = RateControl(frame_cap=cap, blocks_per_frame=128)
    totals = []
    for _ in range(6):
        _, _, total = run_frame(rate, frame, actual=lambda content, index, passes: content.actual(index, passes))
        totals.append(total)
        assert rate.spent <= rate.budget
    assert totals[0] > cap and totals[1] > cap
    assert all(0.9 * cap <= total <= cap for total in totals[2:])


def test_black_frame():
    cap = 40000
    rate = RateControl(frame_cap=cap, blocks_per_frame=256)
    run_frame(rate, uniform(256))
    run_frame(rate, uniform(256, offset=1))
    normal = rate.predicted_threshold
    assert rate.scan_hit

    thresholds, kept, _ = run_frame(rate, uniform(256, BLACK))
    assert rate.scan_hit and rate.predicted_threshold == normal
    assert set(kept) == {0}
    assert rate.threshold == 0

    thresholds, _, _ = run_frame(rate, uniform(256, offset=2))
    assert not rate.scan_hit and not rate.shaped
    assert rate.predicted_threshold == normal
    assert thresholds[:2] == [0, 0]
    assert all(abs(t - normal) <= 8 for t in thresholds[8:])
    assert rate.spent <= rate.budget

    thresholds, _, _ = run_frame(rate, uniform(256, offset=3))
    assert rate.scan_hit and rate.shaped
    assert abs(rate.predicted_threshold - normal) <= 4


def test_spend_never_passes_budget():
    # a target that runs ahead of the frame drives the threshold down
    rate = RateControl(frame_cap=30000, blocks_per_frame=8)
    for _ in range(3):
        frame = uniform(64, DENSE)
        _, kept, _ = run_frame(rate, frame)
        assert rate.spent <= rate.budget
        records = rate.trace[-64:]
        cut = 0
        for (content, index), record in zip(frame, records):
            assert record['length'] <= record['limit'] <= SEGMENT_LIMIT
            info, passes = decode(content.beats(index))
            cut += search(passes, 0, record['threshold'], SEGMENT_LIMIT)[0] > record['passes']
        assert cut > 0
        assert kept[-1] == 0


def test_reset_mid_frame():
    cap = 40000
    frames = [uniform(128), uniform(128, offset=1), uniform(128, DENSE), uniform(128, offset=2), uniform(128, offset=3)]
    rate = RateControl(frame_cap=cap, blocks_per_frame=128, start_threshold=100)
    run_frame(rate, frames[0])
    run_frame(rate, frames[1])
    run_frame(rate, frames[2][:60])
    rate.reset()
    for content, index in frames[2][60:]:
        passes = rate.block(content.beats(index))
        assert rate.frame == 0
        assert rate.last['threshold'] == 100 and rate.last['limit'] == SEGMENT_LIMIT
        rate.actual(0, 3 * content.estimated(index, passes) // 8)
    fresh = RateControl(frame_cap=cap, blocks_per_frame=128, start_threshold=100)
    for number, frame in enumerate(frames[3:], 1):
        thresholds, kept, _ = run_frame(rate, frame)
        expected, expected_kept, _ = run_frame(fresh, frame)
        assert rate.frame == number
        assert (thresholds, kept) == (expected, expected_kept)
        if number == 1:
            assert thresholds[:2] == [100, 100]
            assert not rate.scan_hit and not rate.shaped
    assert rate.ratio == fresh.ratio == 1024


def test_reset_before_frame_start_counts_nothing():
    rate = RateControl(frame_cap=40000, blocks_per_frame=8)
    for n in range(20):
        rate.block(FOLIAGE.beats(n))
    assert rate.frame == 0 and not rate.framed
    assert not any(rate.macros[0].valid) and not any(rate.macros[1].valid)


def test_frame_flags_win():
    cap = 40000
    rate = RateControl(frame_cap=cap, blocks_per_frame=100)
    frames = [uniform(150), uniform(60, offset=1), uniform(100, offset=2), uniform(100, offset=3)]
    starts = []
    for frame in frames:
        before = rate.frame
        run_frame(rate, frame)
        starts.append(rate.frame - before)
        assert rate.spent <= rate.budget
    assert starts == [1, 1, 1, 1]

    rate = RateControl(frame_cap=cap, blocks_per_frame=100)
    run_frame(rate, uniform(150))
    assert rate.macros[rate.accumulating].entries == 64
    run_frame(rate, uniform(60, offset=1))
    assert rate.target == sum(rate.steps[n // rate.interval] for n in range(60))
    assert rate.macros[rate.accumulating].entries == 30
    run_frame(rate, uniform(60, offset=2))
    assert rate.shaped
    assert rate.target >= rate.budget - 64
    assert rate.spent >= 0.9 * rate.budget


def test_wait_for_frame_two_back():
    frames = [uniform(8, offset=k) for k in range(5)]
    prompt = RateControl(frame_cap=2000, blocks_per_frame=8)
    expected = [run_frame(prompt, frame)[1] for frame in frames]

    late = RateControl(frame_cap=2000, blocks_per_frame=8)
    returns = []
    got = []
    waits = 0
    for frame in frames:
        while True:
            try:
                got.append(run_frame(late, frame, returns=returns)[1])
                break
            except RateWait:
                waits += 1
                frame_low, length = returns.pop(0)
                late.actual(frame_low, length)
                while returns and returns[0][0] == frame_low:
                    late.actual(*returns.pop(0))
    assert waits >= 2
    assert got == expected
    with pytest.raises(ValueError):
        late.actual((late.frame + 2) & 3, 10)
