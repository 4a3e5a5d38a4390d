from typing import NamedTuple

# PROBABILITY TABLE
# (Qe, NMPS, NLPS, SWITCH) for indices 0 to 46
_TABLE = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0), (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0), (0x0221, 38, 33, 0), (0x5601, 7, 6, 1), (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)
QE = tuple(row[0] for row in _TABLE)
NMPS = tuple(row[1] for row in _TABLE)
NLPS = tuple(row[2] for row in _TABLE)
SWITCH = tuple(row[3] for row in _TABLE)

# CONTEXTS
CONTEXTS = 19
RUN_CONTEXT = 17
UNIFORM_CONTEXT = 18
INITIAL_INDEX = (4,) + (0,) * 16 + (3, 46)


class MQState(NamedTuple):
    a: int
    c: int
    ct: int
    byte: int      # held byte, not yet output
    count: int     # bytes output plus the held byte


class MQEncoder:
    def __init__(self, initial_index=INITIAL_INDEX):
        self.index = list(initial_index)
        self.mps = [0] * len(self.index)
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.byte = 0
        self.count = 0
        self.out = bytearray()

    def encode(self, context, decision):
        index = self.index[context]
        qe = QE[index]
        a = self.a - qe
        if decision == self.mps[context]:
            if a & 0x8000:
                self.a = a
                self.c += qe
                return
            if a < qe:
                a = qe
            else:
                self.c += qe
            self.index[context] = NMPS[index]
        else:
            if a < qe:
                self.c += qe
            else:
                a = qe
            if SWITCH[index]:
                self.mps[context] ^= 1
            self.index[context] = NLPS[index]

        # renormalise, with a byte-out each time CT runs out
        shift = 16 - a.bit_length()
        c = self.c
        ct = self.ct
        while shift:
            step = shift if shift < ct else ct
            a <<= step
            c <<= step
            ct -= step
            shift -= step
            if ct == 0:
                self.c = c
                self._byte_out()
                c = self.c
                ct = self.ct
        self.a = a
        self.c = c
        self.ct = ct

    def _emit(self):
        if self.count:
            self.out.append(self.byte)
        self.count += 1

    def _byte_out(self):
        c = self.c
        if self.byte == 0xFF:
            self._emit()
            self.byte = c >> 20
            self.c = c & 0xFFFFF
            self.ct = 7
        elif c < 0x8000000:
            self._emit()
            self.byte = c >> 19
            self.c = c & 0x7FFFF
            self.ct = 8
        else:
            self.byte += 1
            if self.byte == 0xFF:
                c &= 0x7FFFFFF
                self._emit()
                self.byte = c >> 20
                self.c = c & 0xFFFFF
                self.ct = 7
            else:
                self._emit()
                self.byte = (c >> 19) & 0xFF
                self.c = c & 0x7FFFF
                self.ct = 8

    def save(self):
        return MQState(self.a, self.c, self.ct, self.byte, self.count)

    def restore(self, state):
        self.a, self.c, self.ct, self.byte, self.count = state
        del self.out[max(state.count - 1, 0):]

    def segment(self, state):
        """Bytes of the codeword terminated at a saved state of this encoder."""
        head = self.out[:max(state.count - 1, 0)]
        return bytes(head) + termination(state)


def termination(state):
    """The held byte and flush bytes that end a codeword at a saved state."""
    flush = MQEncoder(())
    flush.restore(state)

    # set bits
    top = flush.c + flush.a
    flush.c |= 0xFFFF
    if flush.c >= top:
        flush.c -= 0x8000

    flush.c <<= flush.ct
    flush._byte_out()
    flush.c <<= flush.ct
    flush._byte_out()

    # a final 0xFF is dropped
    if flush.byte != 0xFF:
        flush._emit()
    return bytes(flush.out)


def terminated_length(state):
    return max(state.count - 1, 0) + len(termination(state))
