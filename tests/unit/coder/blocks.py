import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.cycles import laplacian_block, lone_block, patch_block  # noqa: E402


def zero_block():
    return [[0] * 32 for _ in range(32)]


def padded(samples, width, height, rng):
    """Fill the padding with noise, which the coder must never read."""
    block = [row[:] for row in samples]
    for y in range(32):
        for x in range(32):
            if x >= width or y >= height:
                block[y][x] = rng.randint(-(1 << 15) + 1, (1 << 15) - 1)
    return block


def test_blocks(seed=7, dense=12):
    """Blocks as (name, samples, width, height, band), padding filled with noise."""
    rng = random.Random(seed)
    blocks = []
    for n in range(dense):
        scale = 2 ** rng.uniform(0, 11)
        blocks.append((f"dense{n}", laplacian_block(rng, scale), 32, 32, n % 4))
    blocks.append(("patch", patch_block(rng, 12, 12), 32, 32, 0))
    blocks.append(("patch_edge", patch_block(rng, 28, 4), 32, 32, 3))
    blocks.append(("lone", lone_block(), 32, 32, 1))
    blocks.append(("lone_corner", lone_block(31, 31, 32767), 32, 32, 2))
    for width, height in ((32, 24), (32, 14), (32, 3), (7, 32), (5, 7)):
        samples = laplacian_block(rng, 2 ** rng.uniform(2, 9), width, height)
        blocks.append((f"edge{width}x{height}", padded(samples, width, height, rng),
                       width, height, rng.randrange(4)))
    blocks.append(("zero", zero_block(), 32, 32, 0))
    blocks.append(("zero_padded", padded(zero_block(), 9, 9, rng), 9, 9, 1))
    return blocks


def run_above_stripe_block():
    """A 4x5 HH block whose plane-1 cleanup makes (3,3) significant by a run, so (2,4) and (3,4) see it."""
    samples = zero_block()
    for x, y, value in ((3, 0, 1), (0, 1, 6), (3, 3, 3), (2, 4, -1), (3, 4, 1)):
        samples[y][x] = value
    return samples


def small_blocks(seed=13, count=48):
    """Edge blocks of 1 to 32 samples a side, most of a few words a stripe, padding filled with noise."""
    rng = random.Random(seed)
    blocks = [("hh4x5", run_above_stripe_block(), 4, 5, 3)]
    while len(blocks) < count:
        if rng.random() < 0.75:
            width, height = rng.randint(1, 12), rng.randint(1, 16)
        else:
            width, height = rng.randint(1, 32), rng.randint(1, 32)
        density = rng.choice((0.1, 0.25, 0.5, 1.0))
        top = rng.randint(0, 8)
        samples = zero_block()
        for y in range(height):
            for x in range(width):
                if rng.random() < density:
                    magnitude = int(2 ** rng.uniform(0, top + 1))
                    samples[y][x] = rng.choice((-1, 1)) * min(magnitude, (1 << (top + 1)) - 1)
        name = f"small{len(blocks)}_{width}x{height}"
        blocks.append((name, padded(samples, width, height, rng), width, height, rng.randrange(4)))
    return blocks
