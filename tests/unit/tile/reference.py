"""Vectors for the tile unit testbench, from the bit-true QR model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.engine import QR_BOUNDARY, QR_INTERNAL, engine_op, pack_data, pack_entry  # noqa: E402
from model.qr import Factor, N  # noqa: E402

SLOTS = 4


def stream_plan(rng):
    # three interleaved streams with staggered cell switches, like the scheduler,
    # and a few empty frames
    streams = [[5] * 6 + [8] * 8, [6] * 8 + [9] * 6, [7] * 10 + [10] * 4]
    frames = []
    position = [0, 0, 0]
    frame = 0
    while any(position[s] < len(streams[s]) for s in range(3)):
        stream = frame % 3
        if position[stream] < len(streams[stream]) and rng.random() > 0.1:
            frames.append((1, streams[stream][position[stream]]))
            position[stream] += 1
        else:
            frames.append((0, 0))
        frame += 1
    return frames


def random_sample(rng, amplitude):
    return rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)


def start_factor(rng, amplitude):
    r = [[0] * N for _ in range(N)]
    for row in range(N):
        for col in range(row, N):
            re = rng.randint(0, amplitude) if row == col else rng.randint(-amplitude, amplitude)
            im = 0 if row == col else rng.randint(-amplitude, amplitude)
            r[row][col] = pack_entry(re, im)
    return r


def column_tile(column):
    return column if column < N // 2 else N - 1 - column


def update(r, snapshot, saturations):
    x = [pack_data(re << 2, im << 2) for re, im in snapshot]
    words = []
    for k in range(N):
        boundary = engine_op(QR_BOUNDARY, x[k], entry=r[k][k])
        r[k][k] = boundary["entry"]
        saturations[column_tile(k)] += int(boundary["sat"])
        words.append(boundary["dir"])
        for j in range(k + 1, N):
            internal = engine_op(QR_INTERNAL, x[j], boundary["dir"], entry=r[k][j])
            r[k][j] = internal["entry"]
            x[j] = internal["x"]
            saturations[column_tile(j)] += int(internal["sat"])
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--amplitude", type=int, default=3000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)

    frames = stream_plan(rng)
    cells = sorted({cell for valid, cell in frames if valid})
    factors = {cell: start_factor(rng, args.amplitude) for cell in cells}
    start = {cell: [row[:] for row in factors[cell]] for cell in cells}
    checks = {cell: Factor() for cell in cells}
    for cell in cells:
        checks[cell].r = [row[:] for row in factors[cell]]

    frame_lines = []
    word_lines = []
    saturations = [0] * (N // 2)
    for valid, cell in frames:
        snapshot = [random_sample(rng, args.amplitude) for _ in range(N)]
        data = 0
        for channel, (re, im) in enumerate(snapshot):
            data |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * channel)
        words = [0] * N
        if valid:
            words = update(factors[cell], snapshot, saturations)
            checks[cell].update(snapshot, 0)
        frame_lines.append(f"{valid:x}{cell:02x}{data:0128x}")
        word_lines.append("".join(f"{words[k]:09x}" for k in reversed(range(N))))

    # the model's own update must agree with the op sequence above
    for cell in cells:
        if checks[cell].r != factors[cell]:
            raise SystemExit(f"reference disagrees with model for cell {cell}")

    def factor_lines(table):
        return [f"{table[cell][row][col]:08x}" for cell in range(32) if cell in table
                for row in range(N) for col in range(N)]

    zero = [[0] * N for _ in range(N)]
    full_start = {cell: start.get(cell, zero) for cell in range(32)}
    full_final = {cell: factors.get(cell, zero) for cell in range(32)}
    (args.folder / "frames.hex").write_text("\n".join(frame_lines) + "\n")
    (args.folder / "words.hex").write_text("\n".join(word_lines) + "\n")
    (args.folder / "start.hex").write_text("\n".join(factor_lines(full_start)) + "\n")
    (args.folder / "final.hex").write_text("\n".join(factor_lines(full_final)) + "\n")
    (args.folder / "frames.count").write_text(f"{len(frames)}\n")
    (args.folder / "saturations.hex").write_text("\n".join(f"{count:08x}" for count in saturations) + "\n")
    print(f"frames {len(frames)} cells {cells} saturating ops by tile {saturations}")


if __name__ == "__main__":
    main()
