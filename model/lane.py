from dataclasses import dataclass, field

from model.coder import code_block
from model.estimator import estimate
from model.rate import RateControl

BLOCK_SIZE = 32
COLUMNS = 256
SYNC = (0xFF, 0x90, 0x4D, 0x31)
FRAME_WRAP = 1 << 16

# REGISTERS
CTRL = 0x00
FRAME_CAP = 0x04
BLOCKS_PER_FRAME = 0x08
START_THRESHOLD = 0x0C
INJECT = 0x10
BAND_WEIGHT = 0x20
COMP_WEIGHT = 0x40
EDGE = 0x60
STATUS = 0x80
BLOCKS_IN = 0x84
BLOCKS_DROPPED = 0x88
PACKETS_OUT = 0x8C
BYTES_OUT = 0x90
SEC_CORRECTED = 0x94
DED_DETECTED = 0x98
TRUNC_LATENCY_MAX = 0x9C
FRAME_COUNT = 0xA0
ID = 0xFC
ID_VALUE = 0x4D543101

DEFAULTS = {CTRL: 0x1, FRAME_CAP: 1_300_000, BLOCKS_PER_FRAME: 12_960, START_THRESHOLD: 128,
            INJECT: 0, COMP_WEIGHT: 0}
DEFAULTS.update({BAND_WEIGHT + 4 * n: 0 for n in range(8)})
DEFAULTS.update({EDGE + 4 * n: 0 for n in range(8)})

MASKS = {CTRL: 0x3, FRAME_CAP: 0xFFFFFF, BLOCKS_PER_FRAME: 0x3FFF, START_THRESHOLD: 0xFF,
         INJECT: 0x37F7F, COMP_WEIGHT: 0xFFFFFFFF}
MASKS.update({BAND_WEIGHT + 4 * n: 0xFFFFFFFF for n in range(8)})
MASKS.update({EDGE + 4 * n: 0x1F1F1F1F for n in range(8)})

WEIGHTS = (COMP_WEIGHT,) + tuple(BAND_WEIGHT + 4 * n for n in range(8))


# TAG
def make_tag(frame_start=False, band=0, level=0, component=0, last_col=False, last_row=False,
             block_x=0, block_y=0):
    return (int(frame_start) << 23 | band << 21 | level << 18 | component << 16
            | int(last_col) << 15 | int(last_row) << 14 | block_x << 7 | block_y)


@dataclass
class Tag:
    frame_start: bool
    band: int
    level: int
    component: int
    last_col: bool
    last_row: bool
    block_x: int
    block_y: int

    @classmethod
    def parse(cls, tag):
        return cls(bool(tag >> 23 & 1), tag >> 21 & 3, tag >> 18 & 7, tag >> 16 & 3,
                   bool(tag >> 15 & 1), bool(tag >> 14 & 1), tag >> 7 & 0x7F, tag & 0x7F)


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def block_size(tag, edge):
    """Real width and height of a block from its tag and its level's EDGE word."""
    fields = Tag.parse(tag)
    low_width, high_width = edge & 0x1F, edge >> 8 & 0x1F
    low_height, high_height = edge >> 16 & 0x1F, edge >> 24 & 0x1F
    width = height = BLOCK_SIZE
    if fields.last_col:
        width = high_width if fields.band in (1, 3) else low_width
    if fields.last_row:
        height = high_height if fields.band in (2, 3) else low_height
    return width or BLOCK_SIZE, height or BLOCK_SIZE


def block_weight(tag, settings):
    fields = Tag.parse(tag)
    band = signed8(settings[BAND_WEIGHT + 4 * fields.level] >> (8 * fields.band))
    component = signed8(settings[COMP_WEIGHT] >> (8 * fields.component))
    return band + component


# COLUMNS
def samples_to_columns(samples):
    """256 stripe columns of 64 bits from samples[y][x] (signed, or (sign, magnitude) pairs)."""
    columns = []
    for c in range(COLUMNS):
        stripe, x = divmod(c, BLOCK_SIZE)
        word = 0
        for r in range(4):
            word |= encode_sample(samples[4 * stripe + r][x]) << (16 * r)
        columns.append(word)
    return columns


def encode_sample(value):
    if isinstance(value, tuple):
        sign, magnitude = value
        return (sign & 1) << 15 | magnitude
    return (0x8000 | -value) if value < 0 else value


def columns_to_samples(columns):
    samples = [[0] * BLOCK_SIZE for _ in range(BLOCK_SIZE)]
    for c, word in enumerate(columns):
        stripe, x = divmod(c, BLOCK_SIZE)
        for r in range(4):
            half = word >> (16 * r) & 0xFFFF
            magnitude = half & 0x7FFF
            samples[4 * stripe + r][x] = -magnitude if half & 0x8000 else magnitude
    return samples


# PACKET FORMAT
def packet_bytes(frame, tag, zero_planes, pass_lengths, segment, limit_flag):
    header = list(SYNC) + [frame & 0xFF, frame >> 8 & 0xFF, 0, 0]
    header += [tag & 0xFF, tag >> 8 & 0xFF, tag >> 16 & 0xFF, zero_planes, len(pass_lengths),
               len(segment) & 0xFF, len(segment) >> 8, int(limit_flag)]
    entries = []
    for length in pass_lengths:
        entries += [length & 0xFF, length >> 8]
    entries += [0] * (-len(entries) % 8)
    return header + entries + list(segment)


def packet_words(data):
    """Beats of a packet: 64-bit words, byte 0 in bits 7:0, and the last beat's cs_tkeep."""
    words = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        words.append(sum(b << (8 * i) for i, b in enumerate(chunk)))
    tail = len(data) % 8
    keep = 0xFF if tail == 0 else (1 << tail) - 1
    return words, keep


def parse_packet(words, keep=0xFF, strict=True):
    """Header fields, pass lengths and segment of a packet given as beats.

    strict=False accepts a header whose length field disagrees with the
    beats, as a double error in the output buffer leaves it.
    """
    data = []
    for w, word in enumerate(words):
        mask = keep if w == len(words) - 1 else 0xFF
        data += [word >> (8 * i) & 0xFF for i in range(8) if mask >> i & 1]
    if tuple(data[0:4]) != SYNC:
        raise ValueError("no sync pattern")
    passes = data[12]
    length = data[13] | data[14] << 8
    entry_bytes = 2 * passes + (-2 * passes % 8)
    entries = data[16:16 + 2 * passes]
    segment = bytes(data[16 + entry_bytes:])
    if strict and len(segment) != length:
        raise ValueError(f"segment of {len(segment)} bytes, header says {length}")
    return {
        'frame': data[4] | data[5] << 8,
        'tag': data[8] | data[9] << 8 | data[10] << 16,
        'zero_planes': data[11],
        'passes': passes,
        'length': length,
        'limit_flag': bool(data[15] & 1),
        'pass_lengths': [entries[2 * k] | entries[2 * k + 1] << 8 for k in range(passes)],
        'segment': segment,
    }


# OUTPUT BUFFER ERRORS
def inject(words, segment_word, setting):
    """Apply INJECT to the stored beats of one packet.

    A single flip is corrected on the way out. Two flips leave the data bits
    of the half-word flipped. Returns the beats as they leave and the
    corrected and detected half-word counts.
    """
    bits = []
    if setting >> 6 & 1:
        bits.append(setting & 0x3F)
    if setting >> 14 & 1:
        bits.append(setting >> 8 & 0x3F)
    if len(bits) == 2 and bits[0] == bits[1]:
        bits = bits[:1]
    bits = [b for b in bits if b <= 38]
    target = segment_word if setting >> 17 & 1 else 1
    if not bits or target is None or target >= len(words):
        return list(words), 0, 0
    if len(bits) == 1:
        return list(words), 1, 0
    half = setting >> 16 & 1
    out = list(words)
    for b in bits:
        if b < 32:
            out[target] ^= 1 << (32 * half + b)
    return out, 0, 1


@dataclass
class Packet:
    epoch: int
    frame: int
    tag: int
    index: int                  # block number in input order, over all epochs
    width: int
    height: int
    weight: int
    threshold: int
    truncation: int
    zero_planes: int
    passes: int
    segment: bytes
    pass_lengths: list
    limit_flag: bool
    decisions: int
    words: list                 # beats as they leave, errors included
    keep: int
    corrected: int = 0
    detected: int = 0

    @property
    def length(self):
        return len(self.segment)


@dataclass
class Counters:
    blocks_in: int = 0
    blocks_dropped: int = 0
    packets_out: int = 0
    bytes_out: int = 0
    corrected: int = 0
    detected: int = 0
    frame_count: int = 0


@dataclass
class OpenBlock:
    tag: int
    edge: int
    columns: list = field(default_factory=list)


class Lane:
    """The lane seen from its ports, in input order.

    Packet contents depend only on the input, so the model takes the columns
    as the lane accepts them, with writes and resets between them, and gives
    every packet with its frame count and tag. It assumes that every write
    has landed before the next column, which the testbench ensures by waiting
    for STATUS.1 with the input idle.
    """

    def __init__(self):
        self.registers = dict(DEFAULTS)
        self.epoch = 0
        self.index = 0
        self.packets = []
        self._reset_core_state()

    def _reset_core_state(self):
        self.rate = RateControl()
        self._configure_rate()
        self.frame_count = 0
        self.weights = None
        self.block = None
        self.counters = Counters()

    def _configure_rate(self):
        self.rate.configure(self.registers[FRAME_CAP], self.registers[BLOCKS_PER_FRAME],
                            self.registers[START_THRESHOLD])

    # register domain
    def write(self, address, value):
        address &= 0xFC
        if address in MASKS:
            self.registers[address] = value & MASKS[address]
            self._configure_rate()

    def read(self, address):
        return self.registers.get(address & 0xFC, 0)

    def reg_reset(self):
        self.registers = dict(DEFAULTS)
        self._configure_rate()

    # core domain
    def core_reset(self):
        self.epoch += 1
        self._reset_core_state()

    def column(self, first, tag, data):
        if first:
            if self.block is not None:
                self.counters.blocks_dropped += 1
            level = Tag.parse(tag).level
            self.block = OpenBlock(tag, self.registers[EDGE + 4 * level])
        if self.block is None:
            return None
        self.block.columns.append(data)
        if len(self.block.columns) < COLUMNS:
            return None
        block, self.block = self.block, None
        return self._code(block)

    def send(self, tag, columns, count=COLUMNS):
        """The first count columns of a block; returns its packet once it is whole."""
        packet = None
        for c in range(count):
            packet = self.column(c == 0, tag, columns[c])
        return packet

    def _code(self, block):
        fields = Tag.parse(block.tag)
        self.counters.blocks_in += 1
        if fields.frame_start or self.weights is None:
            # Weights are latched at each frame start. Blocks ahead of the first
            # frame start after a core reset use those of the transfer that
            # follows the reset, which are the ones held at the first block as
            # long as no write lands in between.
            self.weights = {a: self.registers[a] for a in WEIGHTS}
        if fields.frame_start:
            self.frame_count = (self.frame_count + 1) % FRAME_WRAP
        self.counters.frame_count = self.frame_count

        samples = columns_to_samples(block.columns)
        width, height = block_size(block.tag, block.edge)
        weight = block_weight(block.tag, self.weights)
        estimated = estimate(samples, width, height, weight, fields.frame_start)
        truncation = self.rate.block(estimated.beats)
        code = code_block(samples, width, height, fields.band, truncation)
        self.rate.actual(self.frame_count & 3, len(code.segment))

        data = packet_bytes(self.frame_count, block.tag, code.zero_planes, code.pass_lengths, code.segment,
                            code.limit_flag)
        words, keep = packet_words(data)
        segment_word = 2 + (code.passes + 3) // 4 if code.segment else None
        corrected = detected = 0
        if self.registers[CTRL] >> 1 & 1:
            words, corrected, detected = inject(words, segment_word, self.registers[INJECT])

        packet = Packet(self.epoch, self.frame_count, block.tag, self.index, width, height, weight,
                        self.rate.last['threshold'], truncation,
                        code.zero_planes, code.passes, code.segment, code.pass_lengths, code.limit_flag,
                        code.decisions, words, keep, corrected, detected)
        self.index += 1
        self.packets.append(packet)
        self.counters.packets_out += 1
        self.counters.bytes_out += packet.length
        self.counters.corrected += corrected
        self.counters.detected += detected
        return packet
