import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.coder import SEG_MAX, code_all_passes, code_block  # noqa: E402
from model.estimator import estimate  # noqa: E402
from blocks import small_blocks, test_blocks  # noqa: E402
from model.cycles import laplacian_block  # noqa: E402
from gen_bpc import columns  # noqa: E402


def near_limit_blocks(rng, wanted=6, tries=200):
    """Blocks whose pass lengths cross the segment limit, with the point just past it."""
    found = []
    for _ in range(tries):
        if len(found) == wanted:
            break
        band = rng.randrange(4)
        samples = laplacian_block(rng, 2 ** rng.uniform(7, 12))
        lengths = code_all_passes(samples, 32, 32, band).pass_lengths
        for k in range(1, len(lengths)):
            if lengths[k] > SEG_MAX >= lengths[k - 1] >= SEG_MAX - 120:
                found.append((f"limit{len(found)}", samples, 32, 32, band, k + 1 + rng.randrange(3)))
                break
    return found


def cases(seed=11):
    rng = random.Random(seed)
    result = []
    for name, samples, width, height, band in test_blocks():
        full = code_all_passes(samples, width, height, band)
        point = rng.randint(max(1, full.pass_count - 8), full.pass_count) if full.pass_count else 0
        result.append((name, samples, width, height, band, point))
    # every truncation point of one block, and points beyond its passes
    name, samples, width, height, band = test_blocks()[1]
    full = code_all_passes(samples, width, height, band)
    for point in range(0, full.pass_count + 3):
        result.append((f"{name}_n{point}", samples, width, height, band, point))
    # segments around the limit
    result.extend(near_limit_blocks(rng))
    # full-range noise, cut by the limit whatever the point
    samples = [[rng.choice((-1, 1)) * rng.randint(0, (1 << 15) - 1) for _ in range(32)] for _ in range(32)]
    result.append(("noise", samples, 32, 32, 3, 43))
    return result


def tiny_ll_block():
    samples = [[0] * 32 for _ in range(32)]
    for x, y, value in ((0, 0, 2), (1, 0, -126), (0, 1, 24), (1, 1, -52)):
        samples[y][x] = value
    return samples


def small_cases(seed=17):
    """Small blocks, which keep pass 0 before their point arrives, mostly at point 0."""
    rng = random.Random(seed)
    result = [(f"ll2x2_{n}", tiny_ll_block(), 2, 2, 0, 0) for n in range(3)]
    for name, samples, width, height, band in small_blocks(seed, 28):
        pass_count = code_all_passes(samples, width, height, band).pass_count
        point = rng.choice((0, 0, 1, rng.randint(0, pass_count + 2)))
        result.append((name, samples, width, height, band, point))
    return result


def held_cases(seed=19):
    """Dense blocks in pairs, so that each of the two coders takes a long block, then one at point 0
    or 3 or at the segment limit, which it may finish while the long one is still held."""
    rng = random.Random(seed)
    dense = [entry for entry in test_blocks() if entry[0].startswith("dense")]
    limit = near_limit_blocks(rng, wanted=2)
    result = []
    for n in range(6):
        for k in range(2):
            name, samples, width, height, band = dense[(2 * n + k) % len(dense)]
            passes = code_all_passes(samples, width, height, band).pass_count
            result.append((f"{name}_long{n}", samples, width, height, band, rng.randint(passes - 4, passes)))
        for k in range(2):
            name, samples, width, height, band = dense[(2 * n + k + 5) % len(dense)]
            point = 3 * (n % 3)
            result.append(limit[k] if point == 6 else (f"{name}_point{point}", samples, width, height, band, point))
    return result


CASES = {"test": cases, "small": small_cases, "held": held_cases}


def main(out_dir, kind="test"):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    stim = []
    expect = []
    beats = []
    rng = random.Random(5)
    blocks = CASES[kind]()
    for name, samples, width, height, band, point in blocks:
        code = code_block(samples, width, height, band, point)
        weight = rng.randrange(-512, 512)
        frame_start = rng.random() < 0.25
        stim.append((1 << 63) | (int(frame_start) << 42) | ((weight & 0x3FF) << 32)
                    | ((width - 1) << 16) | ((height - 1) << 8) | (band << 6) | point)
        stim.extend(columns(samples))
        stream = estimate(samples, width, height, weight, frame_start).beats
        beats.append(len(stream))
        beats.extend(stream)
        info = (code.zero_planes | (code.passes << 4) | (len(code.segment) << 10)
                | (int(code.limit_flag) << 21))
        words = [info]
        lengths = code.pass_lengths + [0]
        for i in range((code.passes + 1) // 2):
            words.append(lengths[2 * i] | (lengths[2 * i + 1] << 16))
        segment = code.segment + bytes(3)
        for i in range((len(code.segment) + 3) // 4):
            words.append(int.from_bytes(segment[4 * i:4 * i + 4], "little"))
        expect.append(len(words))
        expect.extend(words)
    stim.append(1 << 62)
    (out / "coder_stim.hex").write_text("".join(f"{w:016x}\n" for w in stim))
    (out / "coder_expect.hex").write_text("".join(f"{w:08x}\n" for w in expect))
    (out / "coder_estimate.hex").write_text("".join(f"{w:014x}\n" for w in beats))
    print(f"coder: {len(blocks)} {kind} blocks, {len(expect)} expected words, {len(beats) - len(blocks)} estimate beats")


if __name__ == "__main__":
    main(*sys.argv[1:3])
