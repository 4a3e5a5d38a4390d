from typing import NamedTuple

from model.mq import RUN_CONTEXT, UNIFORM_CONTEXT

BLOCK_SIZE = 32
MAGNITUDE_PLANES = 15
WORDS = 64
SIGNIFICANCE, REFINEMENT, CLEANUP = 0, 1, 2

# Samples sit in a 34x34 array with a border of never-coded positions, so
# neighbour updates need no edge tests.
STRIDE = BLOCK_SIZE + 2
NEIGHBOUR_H, NEIGHBOUR_V, NEIGHBOUR_D = 15, 5, 1    # neighbour code = 15h + 5v + d
SIGN_H, SIGN_V, SIGN_NEUTRAL = 5, 1, 12              # sign code = 5(H+2) + (V+2)


# CONTEXT TABLES
def _zero_context(h, v, d, band):
    if band == 3:
        hv = h + v
        if d >= 3:
            return 8
        if d == 2:
            return 7 if hv >= 1 else 6
        if d == 1:
            return 5 if hv >= 2 else 4 if hv == 1 else 3
        return 2 if hv >= 2 else hv
    if band == 1:
        h, v = v, h
    if h == 2:
        return 8
    if h == 1:
        return 7 if v >= 1 else 6 if d >= 1 else 5
    if v == 2:
        return 4
    if v == 1:
        return 3
    return 2 if d >= 2 else d


def _sign_context(h, v):
    h = max(-1, min(1, h))
    v = max(-1, min(1, v))
    flip = 1 if h < 0 or (h == 0 and v < 0) else 0
    if flip:
        h, v = -h, -v
    return (9 + v if h == 0 else 12 + v), flip


ZERO_TABLES = tuple(
    tuple(_zero_context(code // 15, code // 5 % 3, code % 5, band) for code in range(45))
    for band in range(4)
)
SIGN_TABLE = tuple(_sign_context(code // 5 - 2, code % 5 - 2) for code in range(25))


def pass_kind(k):
    return CLEANUP if k == 0 else (k - 1) % 3


def pass_plane(k, top_plane):
    return top_plane - (k + 2) // 3


def top_plane(samples, width, height):
    highest = 0
    for y in range(height):
        for value in samples[y][:width]:
            highest |= abs(int(value))
    return highest.bit_length() - 1


class PassResult(NamedTuple):
    kind: int
    plane: int
    decisions: int
    words: list        # decisions in each of the 64 state words


class DecisionRecorder:
    """A sink that keeps the (context, decision) pairs instead of coding them."""

    count = 0

    def __init__(self):
        self.pairs = []

    def encode(self, context, decision):
        self.pairs.append((context, decision))


class BitPlaneCoder:
    def __init__(self, samples, width, height, band):
        if not (1 <= width <= BLOCK_SIZE and 1 <= height <= BLOCK_SIZE):
            raise ValueError(f"block size {width}x{height} out of range")
        if band not in range(4):
            raise ValueError(f"band {band} out of range")
        size = STRIDE * STRIDE
        self.magnitude = [0] * size
        self.negative = [0] * size
        for y in range(height):
            row = samples[y]
            for x in range(width):
                value = int(row[x])
                if abs(value) >= 1 << MAGNITUDE_PLANES:
                    raise ValueError(f"sample ({x}, {y}) = {value} out of range")
                i = (y + 1) * STRIDE + x + 1
                self.magnitude[i] = abs(value)
                self.negative[i] = 1 if value < 0 else 0
        self.significant = [0] * size
        self.refined = [0] * size
        self.coded_plane = [-1] * size
        self.neighbours = [0] * size
        self.signs = [SIGN_NEUTRAL] * size
        self.zero_table = ZERO_TABLES[band]
        self.refine_list = []

        # scan order
        self.columns = []
        self.scan = []
        for top in range(0, height, 4):
            rows = min(4, height - top)
            for x in range(width):
                word = (top // 4) * 8 + x // 4
                column = tuple((y + 1) * STRIDE + x + 1 for y in range(top, top + rows))
                self.columns.append((word, column, rows == 4))
                self.scan.extend((word, i) for i in column)

    def _become_significant(self, i):
        self.significant[i] = 1
        neighbours = self.neighbours
        neighbours[i - 1] += NEIGHBOUR_H
        neighbours[i + 1] += NEIGHBOUR_H
        neighbours[i - STRIDE] += NEIGHBOUR_V
        neighbours[i + STRIDE] += NEIGHBOUR_V
        neighbours[i - STRIDE - 1] += NEIGHBOUR_D
        neighbours[i - STRIDE + 1] += NEIGHBOUR_D
        neighbours[i + STRIDE - 1] += NEIGHBOUR_D
        neighbours[i + STRIDE + 1] += NEIGHBOUR_D
        signs = self.signs
        if self.negative[i]:
            signs[i - 1] -= SIGN_H
            signs[i + 1] -= SIGN_H
            signs[i - STRIDE] -= SIGN_V
            signs[i + STRIDE] -= SIGN_V
        else:
            signs[i - 1] += SIGN_H
            signs[i + 1] += SIGN_H
            signs[i - STRIDE] += SIGN_V
            signs[i + STRIDE] += SIGN_V

    def _code_sign(self, i, sink):
        context, flip = SIGN_TABLE[self.signs[i]]
        sink.encode(context, self.negative[i] ^ flip)
        self._become_significant(i)

    def code_pass(self, kind, plane, sink, limit=None):
        """Code one pass into sink; None when sink.count passed limit first."""
        if kind == SIGNIFICANCE:
            return self._significance(plane, sink, limit)
        if kind == REFINEMENT:
            return self._refinement(plane, sink, limit)
        return self._cleanup(plane, sink, limit)

    def _significance(self, plane, sink, limit):
        significant = self.significant
        neighbours = self.neighbours
        magnitude = self.magnitude
        coded_plane = self.coded_plane
        zero_table = self.zero_table
        encode = sink.encode
        words = [0] * WORDS
        self.refine_list = [(word, i) for word, i in self.scan if significant[i]]

        for word, column, full in self.columns:
            count = 0
            for i in column:
                if significant[i] or not neighbours[i]:
                    continue
                bit = (magnitude[i] >> plane) & 1
                encode(zero_table[neighbours[i]], bit)
                coded_plane[i] = plane
                count += 1
                if bit:
                    self._code_sign(i, sink)
                    count += 1
            if count:
                words[word] += count
                if limit is not None and sink.count > limit:
                    return None
        return PassResult(SIGNIFICANCE, plane, sum(words), words)

    def _refinement(self, plane, sink, limit):
        neighbours = self.neighbours
        magnitude = self.magnitude
        refined = self.refined
        encode = sink.encode
        words = [0] * WORDS

        for word, i in self.refine_list:
            if refined[i]:
                context = 16
            else:
                context = 15 if neighbours[i] else 14
                refined[i] = 1
            encode(context, (magnitude[i] >> plane) & 1)
            words[word] += 1
            if limit is not None and sink.count > limit:
                return None
        return PassResult(REFINEMENT, plane, sum(words), words)

    def _cleanup(self, plane, sink, limit):
        significant = self.significant
        neighbours = self.neighbours
        magnitude = self.magnitude
        coded_plane = self.coded_plane
        zero_table = self.zero_table
        encode = sink.encode
        words = [0] * WORDS

        for word, column, full in self.columns:
            count = 0
            start = 0

            # run-length mode
            if full and not (neighbours[column[0]] or neighbours[column[1]]
                             or neighbours[column[2]] or neighbours[column[3]]):
                bits = [(magnitude[i] >> plane) & 1 for i in column]
                if 1 not in bits:
                    encode(RUN_CONTEXT, 0)
                    words[word] += 1
                    continue
                row = bits.index(1)
                encode(RUN_CONTEXT, 1)
                encode(UNIFORM_CONTEXT, row >> 1)
                encode(UNIFORM_CONTEXT, row & 1)
                self._code_sign(column[row], sink)
                count = 4
                start = row + 1

            for i in column[start:]:
                if significant[i] or coded_plane[i] == plane:
                    continue
                bit = (magnitude[i] >> plane) & 1
                encode(zero_table[neighbours[i]], bit)
                count += 1
                if bit:
                    self._code_sign(i, sink)
                    count += 1
            if count:
                words[word] += count
                if limit is not None and sink.count > limit:
                    return None
        return PassResult(CLEANUP, plane, sum(words), words)
