from dataclasses import dataclass, field

MAG_PLANES = 15
BLOCK_SIZE = 32
MANTISSA = (128, 140, 152, 166, 181, 197, 215, 235)

SLOT_BITS = 28
LENGTH_BITS = 13
LOGD_BITS = 9

SIGNIFICANCE, REFINEMENT, CLEANUP = 0, 1, 2


def log8(value):
    """Leading-one log2 with three fraction bits; value must be at least 1."""
    k = value.bit_length() - 1
    return 8 * k + (((value << 3) >> k) & 7)


def exp8(x):
    if x < 0:
        return 0
    return MANTISSA[x & 7] << (x >> 3)


@dataclass
class Pass:
    kind: int
    plane: int
    length: int
    count: int             # distortion count n
    logd: int
    dv: int

    def slot(self):
        return self.length | (self.logd << LENGTH_BITS) | (self.dv << (LENGTH_BITS + LOGD_BITS))


@dataclass
class Estimate:
    width: int
    height: int
    ref: list
    sig: list
    nbr: list
    sign: list
    top: int
    passes: list = field(default_factory=list)
    weight: int = 0
    frame_start: bool = False
    beats: list = field(default_factory=list)

    @property
    def pass_count(self):
        return len(self.passes)


def tops(samples, width, height):
    """Top plane of every sample, -1 for zero and for padding."""
    grid = [[-1] * BLOCK_SIZE for _ in range(BLOCK_SIZE)]
    for y in range(height):
        row = samples[y]
        for x in range(width):
            grid[y][x] = (abs(row[x]) & 0x7FFF).bit_length() - 1
    return grid


def neighbour_tops(grid):
    result = [[-1] * BLOCK_SIZE for _ in range(BLOCK_SIZE)]
    for y in range(BLOCK_SIZE):
        for x in range(BLOCK_SIZE):
            best = -1
            for dy in (-1, 0, 1):
                yy = y + dy
                if yy < 0 or yy >= BLOCK_SIZE:
                    continue
                line = grid[yy]
                for dx in (-1, 0, 1):
                    xx = x + dx
                    if (dy or dx) and 0 <= xx < BLOCK_SIZE and line[xx] > best:
                        best = line[xx]
            result[y][x] = best
    return result


def counts(samples, width, height):
    grid = tops(samples, width, height)
    around = neighbour_tops(grid)
    ref = [0] * MAG_PLANES
    sig = [0] * MAG_PLANES
    nbr = [0] * MAG_PLANES
    sign = [0] * MAG_PLANES
    for y in range(height):
        for x in range(width):
            t = grid[y][x]
            n = around[y][x]
            for p in range(MAG_PLANES):
                if t > p:
                    ref[p] += 1
                elif n > p:
                    nbr[p] += 1
                    if t == p:
                        sign[p] += 1
                if t == p:
                    sig[p] += 1
    return ref, sig, nbr, sign


def pass_values(kind, plane, ref, sig, nbr, sign, samples_in_block):
    p = plane
    if kind == SIGNIFICANCE:
        length = ((nbr[p] - sign[p]) >> 2) + 3 * sign[p]
        count = 9 * sign[p]
    elif kind == REFINEMENT:
        length = ref[p]
        count = ref[p]
    else:
        length = ((samples_in_block - ref[p] - nbr[p]) >> 4) + 5 * (sig[p] - sign[p])
        count = 9 * (sig[p] - sign[p])
    if count:
        return Pass(kind, p, length, count, 16 * p + log8(count), 1)
    return Pass(kind, p, length, 0, 0, 0)


def pass_list(top, ref, sig, nbr, sign, samples_in_block):
    if top < 0:
        return []
    passes = [pass_values(CLEANUP, top, ref, sig, nbr, sign, samples_in_block)]
    for j in range(1, 3 * top + 1):
        plane = top - 1 - (j - 1) // 3
        passes.append(pass_values((j - 1) % 3, plane, ref, sig, nbr, sign, samples_in_block))
    return passes


def stream(passes, top, weight, frame_start):
    """Estimate beats: block information and pass 0, then two passes a beat."""
    pass_count = len(passes)
    info = int(bool(frame_start))
    info |= (weight & 0x3FF) << 1
    info |= pass_count << 11
    info |= max(top, 0) << 17
    info |= int(top < 0) << 21
    first = info
    if passes:
        first |= passes[0].slot() << SLOT_BITS
    beats = [first]
    for k in range(1, (pass_count + 2) // 2):
        word = passes[2 * k - 1].slot()
        if 2 * k < pass_count:
            word |= passes[2 * k].slot() << SLOT_BITS
        beats.append(word)
    return beats


def estimate(samples, width=BLOCK_SIZE, height=BLOCK_SIZE, weight=0, frame_start=False):
    """Counts, pass estimates and estimate beats of one block (samples[y][x], signed)."""
    ref, sig, nbr, sign = counts(samples, width, height)
    top = max((p for p in range(MAG_PLANES) if sig[p]), default=-1)
    passes = pass_list(top, ref, sig, nbr, sign, width * height)
    return Estimate(width, height, ref, sig, nbr, sign, top, passes, weight, bool(frame_start),
                    stream(passes, top, weight, frame_start))


# BEAT DECODING

def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_slot(slot):
    length = slot & ((1 << LENGTH_BITS) - 1)
    logd = (slot >> LENGTH_BITS) & ((1 << LOGD_BITS) - 1)
    dv = (slot >> (LENGTH_BITS + LOGD_BITS)) & 1
    return length, logd, dv


def decode(beats):
    """Block information and (length, logd, dv) of every pass from estimate beats."""
    first = beats[0]
    info = {
        'frame_start': bool(first & 1),
        'weight': signed((first >> 1) & 0x3FF, 10),
        'pass_count': (first >> 11) & 0x3F,
        'top': (first >> 17) & 0xF,
        'all_zero': bool((first >> 21) & 1),
    }
    count = info['pass_count']
    if len(beats) != (count + 2) // 2:
        raise ValueError(f'{len(beats)} beats for {count} passes')
    passes = []
    if count:
        passes.append(decode_slot(first >> SLOT_BITS))
    for beat in beats[1:]:
        passes.append(decode_slot(beat & ((1 << SLOT_BITS) - 1)))
        passes.append(decode_slot(beat >> SLOT_BITS))
    return info, passes[:count]
