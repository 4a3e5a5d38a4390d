"""Code-blocks for the rate unit tests, as the lane receives them."""

import random

SIZE = 32
COLUMNS = 256


def top(value):
    return (value & 0x7FFF).bit_length() - 1


def columns(block):
    """Stripe columns of a 32x32 block of 16-bit sign-magnitude samples."""
    words = []
    for c in range(COLUMNS):
        x = c % SIZE
        y0 = 4 * (c // SIZE)
        word = 0
        for r in range(4):
            word |= (block[y0 + r][x] & 0xFFFF) << (16 * r)
        words.append(word)
    return words


def sample(rng, planes):
    if planes <= 0:
        return 0
    magnitude = rng.getrandbits(planes) | (1 << (planes - 1)) if rng.random() < 0.5 else rng.getrandbits(planes)
    sign = rng.getrandbits(1) if magnitude else 0
    return (sign << 15) | magnitude


def dense(rng, width, height, planes, pad=0):
    """Random samples whose tops spread below a chosen plane count."""
    block = [[0] * SIZE for _ in range(SIZE)]
    for y in range(SIZE):
        for x in range(SIZE):
            if x < width and y < height:
                block[y][x] = sample(rng, rng.randint(0, planes))
            elif pad:
                block[y][x] = rng.getrandbits(16)
    return block


def sparse(rng, width, height, planes, patches, pad=0):
    """Zero block with a few 4x4 patches and lone samples."""
    block = [[0] * SIZE for _ in range(SIZE)]
    for _ in range(patches):
        px = rng.randrange(width)
        py = rng.randrange(height)
        size = rng.choice([1, 1, 2, 4])
        for y in range(py, min(py + size, height)):
            for x in range(px, min(px + size, width)):
                block[y][x] = sample(rng, planes)
    if pad:
        for y in range(SIZE):
            for x in range(SIZE):
                if x >= width or y >= height:
                    block[y][x] = rng.getrandbits(16)
    return block


def counts(block, width, height, planes=15):
    """REF, SIG, NBR and SIGN per plane over the samples inside the block."""
    tops = [[top(block[y][x]) if x < width and y < height else -1 for x in range(SIZE)] for y in range(SIZE)]
    ref = [0] * planes
    sig = [0] * planes
    nbr = [0] * planes
    sgn = [0] * planes
    for y in range(height):
        for x in range(width):
            t = tops[y][x]
            n = -1
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    if (dy or dx) and 0 <= y + dy < height and 0 <= x + dx < width:
                        n = max(n, tops[y + dy][x + dx])
            for p in range(planes):
                ref[p] += t > p
                sig[p] += t == p
                nbr[p] += t <= p < n
                sgn[p] += t == p < n
    return ref, sig, nbr, sgn


def suite(rng, count):
    """A mix of full, partial, sparse, empty and extreme blocks."""
    cases = []
    fixed = [
        (32, 32, [[0] * SIZE for _ in range(SIZE)]),
        (32, 32, [[0x7FFF] * SIZE for _ in range(SIZE)]),
        (32, 32, [[0x8001] * SIZE for _ in range(SIZE)]),
        (32, 32, [[0xFFFF if (x + y) % 2 else 0 for x in range(SIZE)] for y in range(SIZE)]),
        (1, 1, [[0x4000 if x == 0 and y == 0 else 0 for x in range(SIZE)] for y in range(SIZE)]),
        (32, 32, [[1 if (x, y) == (31, 31) else 0 for x in range(SIZE)] for y in range(SIZE)]),
        (32, 32, [[0x0100 if y in (3, 4) else 0 for x in range(SIZE)] for y in range(SIZE)]),
        (32, 24, dense(rng, 32, 24, 12)),
        (32, 14, dense(rng, 32, 14, 10, pad=1)),
        (7, 32, dense(rng, 7, 32, 9, pad=1)),
        (32, 3, dense(rng, 32, 3, 15)),
    ]
    cases.extend(fixed)
    while len(cases) < count:
        kind = rng.random()
        width = 32 if rng.random() < 0.6 else rng.randint(1, 32)
        height = 32 if rng.random() < 0.6 else rng.randint(1, 32)
        planes = rng.randint(1, 15)
        pad = rng.random() < 0.3
        if kind < 0.5:
            cases.append((width, height, dense(rng, width, height, planes, pad)))
        else:
            cases.append((width, height, sparse(rng, width, height, planes, rng.randint(1, 6), pad)))
    return cases
