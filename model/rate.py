from dataclasses import dataclass, field

from model.estimator import decode, exp8, log8

BINS = 256
BIN_OFFSET = 64
DISTORTION_OFFSET = 128
LENGTH_OFFSET = 64
DISTORTION_CLAMP = 216
SEGMENT_LIMIT = 7680       # 960 bytes in estimated bits
GUARD_SHIFT = 5
RATIO_RESET = 1024
RATIO_MIN = 256
RATIO_MAX = 4095
CHECKPOINTS = 64
UNIT_SHIFT = 1
CURVE_SHIFT = 24
LOW_MASK = (1 << 32) - 1
ENTRY_MASK = (1 << 30) - 1

FRAME_CAP_RESET = 1300000
BLOCKS_PER_FRAME_RESET = 12960
START_THRESHOLD_RESET = 128


class RateWait(Exception):
    """A frame start needs returns of the frame two back that have not arrived."""


def floor_log2(value):
    return max(value, 1).bit_length() - 1


def slope_bin(length, logd, dv, weight):
    if not dv:
        return 0
    slope = logd + weight - (log8(length) if length else 0)
    return min(max(slope + BIN_OFFSET, 0), BINS - 1)


def gain(length, logd, dv, weight, threshold):
    x = logd + weight - threshold + DISTORTION_OFFSET
    distortion = exp8(min(x, DISTORTION_CLAMP)) if dv and x >= 0 else 0
    penalty = exp8(log8(length) + LENGTH_OFFSET) if length else 0
    return distortion - penalty


def search(passes, weight, threshold, limit):
    """Pass count with the largest gain sum within the limit, and its length."""
    total = 0
    best = 0
    best_count = 0
    best_length = 0
    length = 0
    for count, (pass_length, logd, dv) in enumerate(passes, 1):
        total += gain(pass_length, logd, dv, weight, threshold)
        length += pass_length
        if length > limit:
            break
        if total > best:
            best = total
            best_count = count
            best_length = length
    return best_count, best_length


@dataclass
class Frame:
    """Per-frame accounting for the byte ratio."""
    issued: int = 0
    returned: int = 0
    estimated: int = 0     # bits
    actual: int = 0        # bytes


@dataclass
class Macro:
    words: list = field(default_factory=lambda: [0] * BINS)
    valid: list = field(default_factory=lambda: [False] * BINS)
    entries: int = 0       # checkpoint entries written (m)
    end: int = 0           # P64

    def clear_valid(self):
        self.valid = [False] * BINS

    def add(self, index, value):
        word = self.words[index]
        low = (word & LOW_MASK) + value if self.valid[index] else value
        self.words[index] = (word & ~LOW_MASK) | low
        self.valid[index] = True

    def write_entry(self, k, value):
        index = k - 1
        word = self.words[index] if self.valid[index] else self.words[index] & ~LOW_MASK
        self.words[index] = (word & LOW_MASK) | ((value & ENTRY_MASK) << 32)
        self.valid[index] = True

    def bin(self, index):
        return self.words[index] & LOW_MASK if self.valid[index] else 0

    def entry(self, k):
        if k == 0:
            return 0
        if k > self.entries:
            return self.end
        return (self.words[k - 1] >> 32) & ENTRY_MASK


class RateControl:
    """The rate partition's decisions, one block at a time in estimate order."""

    def __init__(self, frame_cap=FRAME_CAP_RESET, blocks_per_frame=BLOCKS_PER_FRAME_RESET,
                 start_threshold=START_THRESHOLD_RESET):
        self.configure(frame_cap, blocks_per_frame, start_threshold)
        self.reset()

    def configure(self, frame_cap=None, blocks_per_frame=None, start_threshold=None):
        """Settings as landed in the core; they are latched at the next frame start."""
        if frame_cap is not None:
            self.cfg_frame_cap = frame_cap & 0xFFFFFF
        if blocks_per_frame is not None:
            self.cfg_blocks_per_frame = blocks_per_frame & 0x3FFF
        if start_threshold is not None:
            self.cfg_start_threshold = start_threshold & 0xFF

    def reset(self):
        """Core reset."""
        self.macros = [Macro(), Macro()]
        self.accumulating = 0
        self.ratio = RATIO_RESET
        self.hit_threshold = None
        self.threshold = None
        self.start_threshold = None
        self.framed = False
        self.frame = 0
        self.frames = {0: Frame()}
        self.trace = []
        self.last = None

    # FRAME START

    def _frame_start(self):
        new = self.frame + 1
        if new - 2 in self.frames:
            older = self.frames[new - 2]
            if older.returned < older.issued:
                raise RateWait(f'frame {new - 2}: {older.issued - older.returned} blocks outstanding')

        if self.framed:
            closing = self.macros[self.accumulating]
            closing.end = closing.entry(CHECKPOINTS) if closing.entries == CHECKPOINTS else self.predicted

        self.frame_cap = self.cfg_frame_cap
        self.blocks_per_frame = max(1, self.cfg_blocks_per_frame)
        self.start_threshold = self.cfg_start_threshold
        self.interval = (self.blocks_per_frame + CHECKPOINTS - 1) >> 6

        if new - 2 in self.frames:
            older = self.frames.pop(new - 2)
            if new - 2 >= 1 and older.estimated > 0 and older.actual > 0:
                self.ratio = min(max((128 * older.estimated) // older.actual, RATIO_MIN), RATIO_MAX)

        cap = self.frame_cap - (self.frame_cap >> GUARD_SHIFT)
        self.budget = (cap * self.ratio) >> 7

        previous = self.macros[self.accumulating]
        self.accumulating ^= 1
        current = self.macros[self.accumulating]
        current.clear_valid()
        current.entries = 0
        current.end = 0

        total = 0
        hit = None
        for index in range(BINS - 1, -1, -1):
            total += previous.bin(index)
            if total > self.budget:
                hit = index
                break
        if hit is not None:
            self.hit_threshold = hit
            self.predicted_threshold = hit
        else:
            self.predicted_threshold = self.start_threshold if self.hit_threshold is None else self.hit_threshold
        self.scan_hit = hit is not None

        self.shaped = hit is not None and previous.end > 0 and CHECKPOINTS * previous.end >= self.budget
        if self.shaped:
            scale = (self.budget << CURVE_SHIFT) // (previous.end * self.interval)
            self.steps = [((previous.entry(k + 1) - previous.entry(k)) * scale) >> CURVE_SHIFT
                          for k in range(CHECKPOINTS)]
        else:
            self.straight_step = self.budget // self.blocks_per_frame

        self.frame = new
        self.framed = True
        self.frames[new] = Frame()
        self.spent = 0
        self.target = 0
        self.predicted = 0
        self.count = 0

    # BLOCKS

    def block(self, beats):
        """Truncation point (passes to retain) of one block, from its estimate beats."""
        info, passes = decode(beats)
        if self.threshold is None:
            self.start_threshold = self.cfg_start_threshold
            self.threshold = self.start_threshold
        if info['frame_start']:
            self._frame_start()
        weight = info['weight']

        if not self.framed:
            passes_kept, length = search(passes, weight, self.start_threshold, SEGMENT_LIMIT)
            self.frames[0].issued += 1
            self.last = {'frame': 0, 'threshold': self.start_threshold, 'limit': SEGMENT_LIMIT,
                         'passes': passes_kept, 'length': length}
            self.trace.append(self.last)
            return passes_kept

        threshold = self.threshold
        limit = min(SEGMENT_LIMIT, self.budget - self.spent)
        passes_kept, length = search(passes, weight, threshold, limit)

        macro = self.macros[self.accumulating]
        bins = [slope_bin(pass_length, logd, dv, weight) for pass_length, logd, dv in passes]
        for (pass_length, _, _), index in zip(passes, bins):
            if pass_length:
                macro.add(index, pass_length)

        reference = threshold if self.count < 2 else self.predicted_threshold
        self.predicted += min(SEGMENT_LIMIT, sum(pass_length for (pass_length, _, _), index
                                                 in zip(passes, bins) if index > reference))
        self.spent += length
        frame = self.frames[self.frame]
        frame.issued += 1
        frame.estimated += length

        n = self.count
        if self.shaped:
            k = n // self.interval
            self.target += self.steps[k] if k < CHECKPOINTS else 0
        elif n < self.blocks_per_frame:
            self.target += self.straight_step
        self.count = n + 1
        if self.count % self.interval == 0 and self.count // self.interval <= CHECKPOINTS:
            k = self.count // self.interval
            macro.write_entry(k, self.predicted)
            macro.entries = k

        if n >= 1:
            self.threshold = self.corrected_threshold()

        self.last = {'frame': self.frame, 'index': n, 'threshold': threshold, 'limit': limit,
                     'passes': passes_kept, 'length': length, 'bins': bins, 'spent': self.spent,
                     'target': self.target, 'next_threshold': self.threshold}
        self.trace.append(self.last)
        return passes_kept

    def corrected_threshold(self):
        shift = max(0, floor_log2(self.budget) - floor_log2(self.blocks_per_frame) + UNIT_SHIFT)
        error = abs(self.spent - self.target) >> shift
        step = error if error <= 8 else min(255, 4 * error - 24)
        if self.spent < self.target:
            step = -step
        return min(max(self.predicted_threshold + step, 0), BINS - 1)

    # ACTUAL LENGTHS

    def actual(self, frame_low, length):
        """A block's actual segment length in bytes and the low two bits of its frame count."""
        matches = [f for f, record in self.frames.items()
                   if f % 4 == frame_low & 3 and record.returned < record.issued]
        if len(matches) != 1:
            raise ValueError(f'return for frame {frame_low & 3} matches {matches}')
        record = self.frames[matches[0]]
        record.returned += 1
        record.actual += length

    def outstanding(self, frame):
        record = self.frames.get(frame)
        return 0 if record is None else record.issued - record.returned
