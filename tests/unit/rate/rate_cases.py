"""Estimate streams, returns and settings for the rate partition test, with the model's points."""

import heapq

import blocks
from model import estimator as em
from model import rate as rm

SPACING = 256       # beat 0 to beat 0, as blocks finish loading
HOLD = 300          # returns of frame F are in this long before F+2 starts


class Scenario:
    """Builds one cycle-accurate stimulus and runs the model over it in the same order."""

    def __init__(self, rng, frame_cap, blocks_per_frame, start_threshold, bias=1.0):
        self.rng = rng
        self.bias = bias
        self.model = rm.RateControl(frame_cap, blocks_per_frame, start_threshold)
        self.settings = (frame_cap, blocks_per_frame, start_threshold)
        self.changes = {0: self.settings}
        self.beats = {}
        self.returns = {}
        self.resets = set()
        self.points = []
        self.pending = []          # (cycle, order, frame, frame_low, bytes)
        self.order = 0
        self.frame = 0
        self.time = 20
        self.last_block = -SPACING

    # RETURNS

    def _deliver(self, before):
        while self.pending and self.pending[0][0] < before:
            cycle, _, frame, frame_low, size = heapq.heappop(self.pending)
            while cycle in self.returns:
                cycle += 1
            self.returns[cycle] = (frame_low, size)
            self.model.actual(frame_low, size)

    def _latest_return(self, frame):
        times = [item[0] for item in self.pending if item[2] <= frame]
        return max(times, default=-1)

    # EVENTS

    def configure(self, frame_cap=None, blocks_per_frame=None, start_threshold=None):
        cycle = self.time
        self._deliver(cycle)
        self.model.configure(frame_cap, blocks_per_frame, start_threshold)
        cap, per_frame, start = self.settings
        self.settings = (cap if frame_cap is None else frame_cap,
                         per_frame if blocks_per_frame is None else blocks_per_frame,
                         start if start_threshold is None else start_threshold)
        self.changes[cycle] = self.settings
        self.time = cycle + 20

    def reset(self):
        cycle = max(self.time, self.last_block + 40)
        self._deliver(cycle)
        self.pending = []
        for offset in range(4):
            self.resets.add(cycle + offset)
        self.model.reset()
        self.frame = 0
        self.time = cycle + 10

    def cut(self, beats, sent):
        """A stream cut by a core reset after some beats; the block gets no point."""
        cycle = max(self.time, self.last_block + SPACING)
        self._deliver(cycle)
        partition = self.rng.randrange(4)
        for k in range(sent):
            self.beats[cycle + k] = (partition, 0, k == 0, False, beats[k])
        self.last_block = cycle
        self.time = cycle + sent
        self.reset()

    def block(self, beats, gap=0):
        frame_start = bool(beats[0] & 1)
        cycle = max(self.time, self.last_block + SPACING + gap)
        if frame_start and self.frame + 1 >= 2:
            latest = self._latest_return(self.frame - 1)
            cycle = max(cycle, latest + HOLD)
        self._deliver(cycle)
        passes = self.model.block(beats)
        if frame_start:
            self.frame += 1
        length = self.model.last['length']
        partition = self.rng.randrange(4)
        coder = self.rng.randrange(2)
        for k, beat in enumerate(beats):
            self.beats[cycle + k] = (partition, coder, k == 0, k == len(beats) - 1, beat)
        self.points.append((partition << 7) | (coder << 6) | passes)
        size = min(2047, int(length / 8 * self.bias) + self.rng.randint(0, 3))
        delay = self.rng.choice([60, 200, 900, 2500, 5000])
        self.order += 1
        frame_low = self.frame & 3 if self.model.framed else 0
        heapq.heappush(self.pending, (cycle + len(beats) + delay, self.order, self.frame, frame_low, size))
        self.last_block = cycle
        self.time = cycle + 1
        return passes

    # OUTPUT

    def lines(self):
        self._deliver(1 << 30)
        end = max(list(self.beats) + list(self.returns) + list(self.resets) + [self.time]) + 40
        settings = self.changes[0]
        result = []
        for cycle in range(end):
            settings = self.changes.get(cycle, settings)
            line = int(cycle in self.resets)
            if cycle in self.beats:
                partition, coder, first, last, beat = self.beats[cycle]
                line |= 1 << 1 | first << 2 | last << 3 | partition << 4 | coder << 6 | beat << 7
            if cycle in self.returns:
                frame_low, size = self.returns[cycle]
                line |= 1 << 63 | frame_low << 64 | size << 66
            cap, per_frame, start = settings
            line |= cap << 77 | per_frame << 101 | start << 115
            result.append(line)
        return result


# BLOCK STREAMS

def synthetic(rng, top, weight=0, frame_start=False, flat=False):
    """Beats of a block with random pass values for a top plane."""
    if top < 0:
        return em.stream([], -1, weight, frame_start)
    passes = []
    for j in range(3 * top + 1):
        length = rng.choice([0, rng.randrange(1, 64), rng.randrange(1, 5185)])
        dv = int(rng.random() < 0.85 and length > 0)
        logd = rng.randrange(0, 330) if dv else 0
        passes.append(em.Pass(0, 0, length, 0, logd, dv))
    return em.stream(passes, top, weight, frame_start)


def steep(weight=0, frame_start=False):
    """Forty-two flat passes and a steep last one."""
    passes = [em.Pass(0, 0, 150, 0, 40, 1) for _ in range(42)] + [em.Pass(0, 0, 150, 0, 320, 1)]
    return em.stream(passes, 14, weight, frame_start)


def real(rng, frame_start=False, weight=None, dense=None):
    """Beats of a generated block through the estimator model."""
    width = 32 if rng.random() < 0.7 else rng.randint(1, 32)
    height = 32 if rng.random() < 0.7 else rng.randint(1, 32)
    planes = rng.randint(4, 15)
    if dense is None:
        dense = rng.random() < 0.7
    if dense:
        block = blocks.dense(rng, width, height, planes)
    else:
        block = blocks.sparse(rng, width, height, planes, rng.randint(1, 5))
    if weight is None:
        weight = rng.randint(-40, 40)
    return em.estimate(block, width, height, weight, frame_start).beats


def mixed(rng, frame_start):
    roll = rng.random()
    if roll < 0.6:
        return real(rng, frame_start)
    return synthetic(rng, rng.randint(0, 14), rng.randint(-60, 60), frame_start)


def frames(scenario, rng, count, sizes, make=mixed, gap=(0, 0, 40, 300)):
    for _ in range(count):
        size = rng.choice(sizes)
        for index in range(size):
            scenario.block(make(rng, index == 0), rng.choice(gap))


# SCENARIOS

def normal_frames(rng):
    scenario = Scenario(rng, 9000, 8, 128)
    frames(scenario, rng, 8, [5, 8, 11])
    return scenario


def first_and_black(rng):
    scenario = Scenario(rng, 2500, 6, 140)
    frames(scenario, rng, 1, [6])
    frames(scenario, rng, 1, [6], make=lambda r, first: synthetic(r, -1, 0, first))
    frames(scenario, rng, 3, [6])
    return scenario


def reset_mid_frame(rng):
    scenario = Scenario(rng, 8000, 7, 128)
    frames(scenario, rng, 3, [7])
    for index in range(3):
        scenario.block(mixed(rng, index == 0))
    scenario.reset()
    for _ in range(3):
        scenario.block(mixed(rng, False))
    frames(scenario, rng, 2, [7])
    scenario.block(mixed(rng, True))
    scenario.cut(synthetic(rng, 14, 0, False), 9)
    frames(scenario, rng, 2, [5])
    return scenario


def biased(rng):
    scenario = Scenario(rng, 12000, 8, 128, bias=1.6)
    frames(scenario, rng, 4, [8])
    scenario.bias = 0.6
    frames(scenario, rng, 3, [8])
    scenario.bias = 12.0
    frames(scenario, rng, 3, [4])
    scenario.bias = 0.02
    frames(scenario, rng, 3, [4])
    return scenario


def tight_budget(rng):
    scenario = Scenario(rng, 1400, 8, 110)
    frames(scenario, rng, 5, [8, 12])
    scenario.configure(frame_cap=300)
    frames(scenario, rng, 3, [6])
    return scenario


def long_frame(rng):
    scenario = Scenario(rng, 30000, 3, 128)
    frames(scenario, rng, 2, [5])
    frames(scenario, rng, 1, [70], gap=(0,))
    frames(scenario, rng, 3, [5])
    return scenario


def steep_and_settings(rng):
    scenario = Scenario(rng, 20000, 6, 128)
    frames(scenario, rng, 2, [6], make=lambda r, first: steep(r.choice([0, 0, -8, 8]), first))
    scenario.configure(frame_cap=5000, blocks_per_frame=200, start_threshold=150)
    frames(scenario, rng, 3, [4, 9])
    scenario.configure(frame_cap=16000000, blocks_per_frame=0, start_threshold=60)
    frames(scenario, rng, 2, [5])
    scenario.configure(frame_cap=3000, blocks_per_frame=3)
    frames(scenario, rng, 3, [6, 10])
    return scenario


def back_to_back(rng):
    scenario = Scenario(rng, 3000, 2, 128)
    frames(scenario, rng, 10, [1, 2], gap=(0,))
    return scenario


SCENARIOS = {
    'frames': normal_frames,
    'first_black': first_and_black,
    'reset': reset_mid_frame,
    'biased': biased,
    'tight_budget': tight_budget,
    'long_frame': long_frame,
    'steep_settings': steep_and_settings,
    'back_to_back': back_to_back,
}
