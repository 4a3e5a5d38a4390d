import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.coder import SAMPLES_PER_BLOCK, code_all_passes, code_block  # noqa: E402

PASS_OVERHEAD = 4
BLOCK_OVERHEAD = 24
LOAD_CYCLES = 256               # one stripe column per cycle
INPUT_CYCLES_PER_BLOCK = 512    # at 2 samples per cycle
PARTITIONS = 4
TARGET_DECISIONS = 3.5 * SAMPLES_PER_BLOCK


def block_cycles(code, skip_empty=True, word_count=64):
    """Coding cycles of one block; skip_empty=False visits every word of every pass."""
    cycles = BLOCK_OVERHEAD
    for record in code.records:
        cycles += PASS_OVERHEAD
        if skip_empty:
            cycles += sum(record.words)
        else:
            cycles += sum(max(1, d) for d in record.words[:word_count])
    return cycles


def budget(coders_per_partition):
    return INPUT_CYCLES_PER_BLOCK * PARTITIONS * coders_per_partition


def margin(cycles, coders_per_partition):
    return 1.0 - cycles / budget(coders_per_partition)


def lane_rate(block_cycle_list, coders_per_partition, blocks=1024):
    """Samples per cycle of a lane fed as fast as its coders take blocks.

    The list is repeated to the given number of blocks. Blocks load in input
    order, each into a coder with a free half of its ping-pong buffer, round
    robin and never to the coder of the block before. A half stays held until
    its block has been coded.
    """
    coders = PARTITIONS * coders_per_partition
    held = [[] for _ in range(coders)]
    coder_free = [0] * coders
    time = 0
    last = None
    pointer = 0
    for n in range(blocks):
        cycles = block_cycle_list[n % len(block_cycle_list)]
        while True:
            chosen = None
            for step in range(coders):
                k = (pointer + step) % coders
                held[k] = [end for end in held[k] if end > time]
                if k != last and len(held[k]) < 2:
                    chosen = k
                    break
            if chosen is not None:
                break
            time = min(end for ends in held for end in ends if end > time)

        load_end = time + LOAD_CYCLES
        end = max(load_end, coder_free[chosen]) + cycles
        coder_free[chosen] = end
        held[chosen].append(end)
        last = chosen
        pointer = (chosen + 1) % coders
        time = load_end
    return blocks * SAMPLES_PER_BLOCK / max(coder_free)


# WORKLOADS
def laplacian_block(rng, scale, width=32, height=32):
    block = [[0] * 32 for _ in range(32)]
    for y in range(height):
        for x in range(width):
            magnitude = min(int(rng.expovariate(1.0 / scale)), (1 << 15) - 1)
            block[y][x] = -magnitude if rng.random() < 0.5 else magnitude
    return block


def patch_block(rng, left=12, top=12):
    block = [[0] * 32 for _ in range(32)]
    for y in range(top, top + 4):
        for x in range(left, left + 4):
            block[y][x] = rng.choice((-1, 1)) * rng.randint(1 << 10, (1 << 11) - 1)
    return block


def lone_block(x=17, y=9, value=-1500):
    block = [[0] * 32 for _ in range(32)]
    block[y][x] = value
    return block


def passes_for_decisions(samples, band, decisions):
    """The truncation point whose decision count is nearest a target."""
    full = code_all_passes(samples, 32, 32, band)
    total = 0
    best = (abs(decisions), 0)
    for k, count in enumerate(full.pass_decisions):
        total += count
        best = min(best, (abs(total - decisions), k + 1))
    return best[1]


def dense_codes(count=16, seed=1):
    rng = random.Random(seed)
    codes = []
    for n in range(count):
        band = n % 4
        samples = laplacian_block(rng, rng.choice((6, 20, 60, 200)))
        passes = passes_for_decisions(samples, band, TARGET_DECISIONS)
        codes.append(code_block(samples, 32, 32, band, passes))
    return codes


def mixed_codes(count=64, seed=2):
    """Dense, edge, sparse and empty blocks, all truncated at one pass rank.

    A pass of plane p ranks 3p+2 (significance), 3p+1 (refinement) or 3p
    (cleanup). Every block keeps its passes of rank R and above, with R the
    lowest rank that holds the workload to 3.5 decisions per sample, and
    blocks in turn keep passes of the next rank while the workload stays
    within it. This
    stands in for a rate threshold common to all blocks.
    """
    rng = random.Random(seed)
    blocks = []
    for n in range(count):
        kind = n % 8
        band = rng.randrange(4)
        if kind < 4:
            blocks.append((laplacian_block(rng, 2 ** rng.uniform(0, 11)), 32, 32, band))
        elif kind == 4:
            width, height = rng.choice(((32, 24), (32, 14), (7, 32), (32, 3)))
            blocks.append((laplacian_block(rng, 2 ** rng.uniform(0, 9), width, height),
                           width, height, band))
        elif kind == 5:
            blocks.append((patch_block(rng, 4 * rng.randrange(8), 4 * rng.randrange(8)),
                           32, 32, band))
        elif kind == 6:
            blocks.append((lone_block(rng.randrange(32), rng.randrange(32),
                                      rng.randint(1, (1 << 15) - 1)), 32, 32, band))
        else:
            blocks.append(([[0] * 32 for _ in range(32)], 32, 32, band))

    fulls = [code_block(*block) for block in blocks]

    def kept(full, rank):
        return sum(1 for record in full.records
                   if 3 * record.plane + (2 - record.kind if record.kind < 2 else 0) >= rank)

    def workload_decisions(rank):
        return sum(sum(full.pass_decisions[:kept(full, rank)]) for full in fulls)

    rank = 0
    while workload_decisions(rank) > TARGET_DECISIONS * count:
        rank += 1

    # blocks in turn take passes of the next rank while the workload stays within 3.5
    passes = [kept(full, rank) for full in fulls]
    spare = TARGET_DECISIONS * count - workload_decisions(rank)
    for n, full in enumerate(fulls):
        while passes[n] < kept(full, rank - 1) and full.pass_decisions[passes[n]] <= spare:
            spare -= full.pass_decisions[passes[n]]
            passes[n] += 1
    return [code_block(*block, n) for block, n in zip(blocks, passes)]


def workloads():
    rng = random.Random(3)
    return {
        "dense, 3.5 decisions/sample": dense_codes(),
        "4x4 patch, 31 passes": [code_block(patch_block(rng), 32, 32, 0, 43)],
        "lone sample, 31 passes": [code_block(lone_block(), 32, 32, 0, 43)],
        "mixed workload": mixed_codes(),
    }


def table(results=None):
    results = results or workloads()
    lines = [
        "| case | blocks | decisions/sample | cycles/block | max | without skipping "
        "| margin C=1 | C=2 | C=3 | samples/cycle C=1 | C=2 | C=3 |",
        "|---|---|---|---|---|---|---|---|---|---|---|---|",
    ]
    for name, codes in results.items():
        cycles = [block_cycles(code) for code in codes]
        unskipped = [block_cycles(code, skip_empty=False) for code in codes]
        mean = sum(cycles) / len(cycles)
        per_sample = sum(code.decisions for code in codes) / (SAMPLES_PER_BLOCK * len(codes))
        margins = " | ".join(f"{100 * margin(mean, c):.1f}%" for c in (1, 2, 3))
        rates = " | ".join(f"{lane_rate(cycles, c):.2f}" for c in (1, 2, 3))
        lines.append(f"| {name} | {len(codes)} | {per_sample:.2f} | {mean:.0f} | {max(cycles)} "
                     f"| {sum(unskipped) / len(unskipped):.0f} | {margins} | {rates} |")
    return "\n".join(lines)


if __name__ == "__main__":
    print(f"PASS_OVERHEAD {PASS_OVERHEAD}, BLOCK_OVERHEAD {BLOCK_OVERHEAD}, "
          f"budget {budget(1)} x C cycles a block per coder")
    print(table())
