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
