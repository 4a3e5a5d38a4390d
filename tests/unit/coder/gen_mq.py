import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.coder import decision_pairs  # noqa: E402
from model.mq import MQEncoder, termination, terminated_length  # noqa: E402
from blocks import test_blocks  # noqa: E402


def main(out_dir):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    stim = []
    marks = []
    data = bytearray()
    for name, samples, width, height, band in test_blocks():
        passes = decision_pairs(samples, width, height, band)
        if not passes:
            continue
        stim.append(2 << 30)
        mq = MQEncoder()
        for pairs in passes:
            for context, decision in pairs:
                stim.append((context << 4) | decision)
                mq.encode(context, decision)
            stim.append(1 << 30)
            state = mq.save()
            term = termination(state)
            length = terminated_length(state)
            word = 0
            for k, byte in enumerate(term):
                word |= byte << (8 * k)
            marks.append((length << 48) | (state.count << 32) | (len(term) << 24) | word)
        data += mq.out
    stim.append(3 << 30)
    (out / "mq_stim.hex").write_text("".join(f"{w:08x}\n" for w in stim))
    (out / "mq_marks.hex").write_text("".join(f"{w:016x}\n" for w in marks))
    (out / "mq_bytes.hex").write_text("".join(f"{b:02x}\n" for b in data))
    print(f"mq: {len(stim)} tokens, {len(marks)} marks, {len(data)} bytes")


if __name__ == "__main__":
    main(sys.argv[1])
