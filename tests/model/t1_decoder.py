from dataclasses import dataclass

# PROBABILITY TABLE
# index: Qe, NMPS, NLPS, SWITCH
_TABLE_TEXT = """
 0 5601  1  1 1    1 3401  2  6 0    2 1801  3  9 0    3 0AC1  4 12 0
 4 0521  5 29 0    5 0221 38 33 0    6 5601  7  6 1    7 5401  8 14 0
 8 4801  9 14 0    9 3801 10 14 0   10 3001 11 17 0   11 2401 12 18 0
12 1C01 13 20 0   13 1601 29 21 0   14 5601 15 14 1   15 5401 16 14 0
16 5101 17 15 0   17 4801 18 16 0   18 3801 19 17 0   19 3401 20 18 0
20 3001 21 19 0   21 2801 22 19 0   22 2401 23 20 0   23 2201 24 21 0
24 1C01 25 22 0   25 1801 26 23 0   26 1601 27 24 0   27 1401 28 25 0
28 1201 29 26 0   29 1101 30 27 0   30 0AC1 31 28 0   31 09C1 32 29 0
32 08A1 33 30 0   33 0521 34 31 0   34 0441 35 32 0   35 02A1 36 33 0
36 0221 37 34 0   37 0141 38 35 0   38 0111 39 36 0   39 0085 40 37 0
40 0049 41 38 0   41 0025 42 39 0   42 0015 43 40 0   43 0009 44 41 0
44 0005 45 42 0   45 0001 45 43 0   46 5601 46 46 0
"""


def _parse_table():
    fields = _TABLE_TEXT.split()
    rows = {}
    for n in range(0, len(fields), 5):
        index, qe, nmps, nlps, switch = fields[n:n + 5]
        rows[int(index)] = (int(qe, 16), int(nmps), int(nlps), int(switch))
    return [rows[index] for index in range(47)]


PROBABILITY = _parse_table()


class MQDecoder:
    def __init__(self, data, initial=None):
        self.data = bytes(data)
        if initial is None:
            initial = {0: 4, 17: 3, 18: 46}
        self.index = [initial.get(cx, 0) for cx in range(19)]
        self.mps = [0] * 19
        self.decisions = 0

        # initialisation
        self.position = 0
        self.c = self._byte(0) << 16
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, position):
        # past the end the decoder reads 0xFF, as after a terminated codeword
        return self.data[position] if position < len(self.data) else 0xFF

    def _byte_in(self):
        if self._byte(self.position) == 0xFF:
            if self._byte(self.position + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += self._byte(self.position) << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self._byte(self.position) << 8
            self.ct = 8

    def _renormalise(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, cx):
        self.decisions += 1
        qe, nmps, nlps, switch = PROBABILITY[self.index[cx]]
        mps = self.mps[cx]
        self.a -= qe
        if (self.c >> 16) < qe:
            # LPS exchange
            if self.a < qe:
                d = mps
                self.index[cx] = nmps
            else:
                d = 1 - mps
                if switch:
                    self.mps[cx] = 1 - mps
                self.index[cx] = nlps
            self.a = qe
            self._renormalise()
            return d
        self.c -= qe << 16
        if self.a & 0x8000:
            return mps

        # MPS exchange
        if self.a < qe:
            d = 1 - mps
            if switch:
                self.mps[cx] = 1 - mps
            self.index[cx] = nlps
        else:
            d = mps
            self.index[cx] = nmps
        self._renormalise()
        return d


# ZERO CODING, TABLES 2.1 TO 2.3
def _zc_table_ll_lh(h, v, d):
    if h == 2:
        return 8
    if h == 1 and v >= 1:
        return 7
    if h == 1 and v == 0 and d >= 1:
        return 6
    if h == 1 and v == 0 and d == 0:
        return 5
    if h == 0 and v == 2:
        return 4
    if h == 0 and v == 1:
        return 3
    if h == 0 and v == 0 and d >= 2:
        return 2
    if h == 0 and v == 0 and d == 1:
        return 1
    return 0


def _zc_table_hh(h, v, d):
    hv = h + v
    if d >= 3:
        return 8
    if d == 2 and hv >= 1:
        return 7
    if d == 2 and hv == 0:
        return 6
    if d == 1 and hv >= 2:
        return 5
    if d == 1 and hv == 1:
        return 4
    if d == 1 and hv == 0:
        return 3
    if d == 0 and hv >= 2:
        return 2
    if d == 0 and hv == 1:
        return 1
    return 0


# SIGN CODING, TABLE 2.4
# (H, V): (context, XOR bit)
SIGN_ROWS = {
    (1, 1): (13, 0), (1, 0): (12, 0), (1, -1): (11, 0),
    (0, 1): (10, 0), (0, 0): (9, 0), (0, -1): (10, 1),
    (-1, 1): (11, 1), (-1, 0): (12, 1), (-1, -1): (13, 1),
}


@dataclass
class DecodedBlock:
    values: list        # values[y][x], decoded bits only
    known: list         # known[y][x], lowest plane decoded for the sample
    decisions: int
    pass_decisions: list


class BlockDecoder:
    def __init__(self, segment, width, height, band):
        self.width = width
        self.height = height
        self.band = band
        self.mq = MQDecoder(segment)
        self.magnitude = [[0] * width for _ in range(height)]
        self.negative = [[0] * width for _ in range(height)]
        self.sigma = [[0] * width for _ in range(height)]
        self.refined = [[0] * width for _ in range(height)]
        self.eta = [[0] * width for _ in range(height)]
        self.known = [[15] * width for _ in range(height)]

    def _sig(self, x, y):
        if 0 <= x < self.width and 0 <= y < self.height:
            return self.sigma[y][x]
        return 0

    def _contribution(self, x, y):
        if not self._sig(x, y):
            return 0
        return -1 if self.negative[y][x] else 1

    def _zc_context(self, x, y):
        h = self._sig(x - 1, y) + self._sig(x + 1, y)
        v = self._sig(x, y - 1) + self._sig(x, y + 1)
        d = (self._sig(x - 1, y - 1) + self._sig(x + 1, y - 1)
             + self._sig(x - 1, y + 1) + self._sig(x + 1, y + 1))
        if self.band == 3:
            return _zc_table_hh(h, v, d)
        if self.band == 1:
            return _zc_table_ll_lh(v, h, d)
        return _zc_table_ll_lh(h, v, d)

    def _decode_sign(self, x, y):
        h = self._contribution(x - 1, y) + self._contribution(x + 1, y)
        v = self._contribution(x, y - 1) + self._contribution(x, y + 1)
        h = min(1, max(-1, h))
        v = min(1, max(-1, v))
        cx, xor_bit = SIGN_ROWS[(h, v)]
        self.negative[y][x] = self.mq.decode(cx) ^ xor_bit
        self.sigma[y][x] = 1

    def _decode_zero(self, x, y, plane):
        bit = self.mq.decode(self._zc_context(x, y))
        self.known[y][x] = plane
        if bit:
            self.magnitude[y][x] |= 1 << plane
            self._decode_sign(x, y)

    def _stripe_columns(self):
        for top in range(0, self.height, 4):
            rows = list(range(top, min(top + 4, self.height)))
            for x in range(self.width):
                yield x, rows

    def significance_pass(self, plane):
        for x, rows in self._stripe_columns():
            for y in rows:
                if self.sigma[y][x] or self._zc_context(x, y) == 0:
                    continue
                self.eta[y][x] = 1
                self._decode_zero(x, y, plane)

    def refinement_pass(self, plane):
        for x, rows in self._stripe_columns():
            for y in rows:
                if not self.sigma[y][x] or self.eta[y][x]:
                    continue
                if self.refined[y][x]:
                    cx = 16
                else:
                    neighbours = sum(self._sig(x + dx, y + dy) for dx in (-1, 0, 1)
                                     for dy in (-1, 0, 1) if dx or dy)
                    cx = 15 if neighbours else 14
                if self.mq.decode(cx):
                    self.magnitude[y][x] |= 1 << plane
                self.refined[y][x] = 1
                self.known[y][x] = plane

    def cleanup_pass(self, plane):
        for x, rows in self._stripe_columns():
            first = 0
            run = len(rows) == 4 and all(
                not self.sigma[y][x] and not self.eta[y][x] and self._zc_context(x, y) == 0
                for y in rows)
            if run:
                if not self.mq.decode(17):
                    for y in rows:
                        self.known[y][x] = plane
                    continue
                r = self.mq.decode(18) << 1
                r |= self.mq.decode(18)
                for y in rows[:r + 1]:
                    self.known[y][x] = plane
                y = rows[r]
                self.magnitude[y][x] |= 1 << plane
                self._decode_sign(x, y)
                first = r + 1
            for y in rows[first:]:
                if self.sigma[y][x] or self.eta[y][x]:
                    continue
                self._decode_zero(x, y, plane)
        for row in self.eta:
            row[:] = [0] * self.width


def decode_block(segment, width, height, band, zero_planes, passes):
    decoder = BlockDecoder(segment, width, height, band)
    top = 14 - zero_planes
    for row in decoder.known:
        row[:] = [top + 1] * width
    pass_decisions = []
    for k in range(passes):
        before = decoder.mq.decisions
        if k == 0:
            decoder.cleanup_pass(top)
        else:
            plane = top - (k + 2) // 3
            step = (k - 1) % 3
            if step == 0:
                decoder.significance_pass(plane)
            elif step == 1:
                decoder.refinement_pass(plane)
            else:
                decoder.cleanup_pass(plane)
        pass_decisions.append(decoder.mq.decisions - before)

    values = [[-m if n else m for m, n in zip(mag_row, neg_row)]
              for mag_row, neg_row in zip(decoder.magnitude, decoder.negative)]
    return DecodedBlock(values, decoder.known, decoder.mq.decisions, pass_decisions)
