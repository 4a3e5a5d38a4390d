import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.bpc import top_plane  # noqa: E402
from model.coder import decision_pairs  # noqa: E402
from blocks import small_blocks, test_blocks  # noqa: E402


def columns(samples):
    """The 256 stripe columns of a block as 64-bit words, row 0 of the stripe lowest."""
    words = []
    for stripe in range(8):
        for x in range(32):
            word = 0
            for row in range(4):
                value = int(samples[4 * stripe + row][x])
                code = (0x8000 | -value) if value < 0 else value
                word |= code << (16 * row)
            words.append(word)
    return words


def main(out_dir, kind="test"):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    stim = []
    expect = []
    coded = 0
    for name, samples, width, height, band in small_blocks() if kind == "small" else test_blocks():
        top = top_plane(samples, width, height)
        passes = decision_pairs(samples, width, height, band)
        if not passes:
            continue
        stim.append((1 << 63) | ((width - 1) << 16) | ((height - 1) << 8) | (band << 6)
                    | (top << 1))
        coded += 1
        stim.append(len(passes))
        stim.extend(columns(samples))
        for pairs in passes:
            expect.extend((context << 1) | decision for context, decision in pairs)
            expect.append(1 << 8)
    stim.append((1 << 62) | len(expect))
    (out / "bpc_stim.hex").write_text("".join(f"{w:016x}\n" for w in stim))
    (out / "bpc_expect.hex").write_text("".join(f"{w:03x}\n" for w in expect))
    print(f"bpc: {coded} {kind} blocks, {len(expect)} tokens")


if __name__ == "__main__":
    main(*sys.argv[1:3])
