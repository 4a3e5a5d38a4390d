from dataclasses import dataclass, field

from model.bpc import (BitPlaneCoder, DecisionRecorder, MAGNITUDE_PLANES, pass_kind,
                       pass_plane, top_plane)
from model.mq import MQEncoder, MQState, terminated_length

# The 1,024-byte ring less the byte queue's 4-byte burst and 4 bytes of word
# alignment, so the limit acts before the ring's stall can.
SEG_MAX = 1016
MAX_PASSES = 3 * MAGNITUDE_PLANES - 2
SAMPLES_PER_BLOCK = 1024


@dataclass
class PassRecord:
    kind: int              # 0 significance, 1 refinement, 2 cleanup
    plane: int
    decisions: int
    length: int            # terminated length at the end of the pass
    words: list            # decisions in each state word
    state: MQState         # MQ state saved at the end of the pass


@dataclass
class BlockCode:
    top_plane: int
    zero_planes: int
    pass_count: int
    passes: int
    segment: bytes
    pass_lengths: list
    limit_flag: bool
    decisions: int
    records: list = field(default_factory=list)

    @property
    def pass_decisions(self):
        return [record.decisions for record in self.records]


def code_block(samples, width=32, height=32, band=0, max_passes=MAX_PASSES,
               segment_limit=SEG_MAX):
    """Code one block; samples[y][x] are signed, band is 0 LL, 1 HL, 2 LH, 3 HH."""
    top = top_plane(samples, width, height)
    pass_count = 3 * top + 1 if top >= 0 else 0
    target = max(0, min(max_passes, pass_count))

    bpc = BitPlaneCoder(samples, width, height, band)
    mq = MQEncoder()
    records = []
    limit_flag = False
    for k in range(target):
        kind = pass_kind(k)
        result = bpc.code_pass(kind, pass_plane(k, top), mq, segment_limit)
        if result is None:
            limit_flag = True
            break
        state = mq.save()
        length = terminated_length(state)
        if segment_limit is not None and length > segment_limit:
            limit_flag = True
            break
        records.append(PassRecord(kind, result.plane, result.decisions, length,
                                  result.words, state))

    segment = mq.segment(records[-1].state) if records else b""
    return BlockCode(
        top_plane=top,
        zero_planes=14 - top if top >= 0 else MAGNITUDE_PLANES,
        pass_count=pass_count,
        passes=len(records),
        segment=segment,
        pass_lengths=[record.length for record in records],
        limit_flag=limit_flag,
        decisions=sum(record.decisions for record in records),
        records=records,
    )


def code_all_passes(samples, width=32, height=32, band=0):
    """Every pass of the block, with no truncation and no segment limit."""
    return code_block(samples, width, height, band, MAX_PASSES, None)


def decision_pairs(samples, width=32, height=32, band=0, max_passes=MAX_PASSES):
    """The (context, decision) pairs of each pass, without MQ coding."""
    top = top_plane(samples, width, height)
    pass_count = 3 * top + 1 if top >= 0 else 0
    bpc = BitPlaneCoder(samples, width, height, band)
    pairs = []
    for k in range(min(max_passes, pass_count)):
        recorder = DecisionRecorder()
        bpc.code_pass(pass_kind(k), pass_plane(k, top), recorder)
        pairs.append(recorder.pairs)
    return pairs
