"""Right words and V after every step of two solves, from the bit-true model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.jacobi import N, STEPS, SWEEPS, Solve, pairs_of_step  # noqa: E402
from model.qr import Factor  # noqa: E402


def factor_of(rng, waves, noise, snapshots):
    factor = Factor()
    for _ in range(snapshots):
        phases = [rng.random() for _ in waves]
        snapshot = []
        for channel in range(N):
            re = rng.randint(-noise, noise)
            im = rng.randint(-noise, noise)
            for (amplitude, frequency), phase in zip(waves, phases):
                angle = 2 * math.pi * (frequency * channel + phase)
                re += int(amplitude * math.cos(angle))
                im += int(amplitude * math.sin(angle))
            snapshot.append((max(-32768, min(32767, re)), max(-32768, min(32767, im))))
        factor.update(snapshot, 0)
    return factor.r


def v_words(v):
    return [f"{(v[row][2 * n + 1] << 32) | v[row][2 * n]:016x}" for row in range(N) for n in range(N // 2)]


def write_cell(folder, name, factor, flip):
    solve = Solve(factor)
    right_lines = []
    v_lines = v_words(solve.v)
    for count in range(SWEEPS * STEPS):
        step = count % STEPS
        words = [0] * (N - 1)
        for i, _ in pairs_of_step(step):
            words[i] = solve.words(i)[1]
        right_lines.extend(f"{word:09x}" for word in words)
        solve.step(step)
        v_lines.extend(v_words(solve.v))
    if flip:
        last = len(v_lines) - 1
        v_lines[last] = f"{int(v_lines[last], 16) ^ 1:016x}"
    (folder / f"{name}_right.hex").write_text("\n".join(right_lines) + "\n")
    (folder / f"{name}_v.hex").write_text("\n".join(v_lines) + "\n")
    print(f"{name}: exponent {solve.exponent} saturated {int(solve.sat)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--flip", action="store_true", help="flip one bit of the last expected V word")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)

    # two plane waves in noise, and one strong target that the norm scaling brings down
    write_cell(args.folder, "cell_a", factor_of(rng, ((6000, 0.13), (2500, -0.31)), 800, 24), args.flip)
    write_cell(args.folder, "cell_b", factor_of(rng, ((30000, 0.27),), 300, 16), args.flip)


if __name__ == "__main__":
    main()
