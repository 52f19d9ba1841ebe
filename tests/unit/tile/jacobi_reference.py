"""Vectors for the eight-tile Jacobi testbench, from the bit-true model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.jacobi import Solve  # noqa: E402
from model.qr import Factor, N  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--snapshots", type=int, default=24)
    parser.add_argument("--steps", type=int, default=16)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)

    # a factor as the QR leaves it: two plane waves in noise
    factor = Factor()
    for _ in range(args.snapshots):
        snapshot = []
        phases = [rng.random() for _ in range(2)]
        for channel in range(N):
            re = rng.randint(-800, 799)
            im = rng.randint(-800, 799)
            for wave, (amplitude, frequency) in enumerate(((6000, 0.13), (2500, -0.31))):
                angle = 2 * math.pi * (frequency * channel + phases[wave])
                re += int(amplitude * math.cos(angle))
                im += int(amplitude * math.sin(angle))
            snapshot.append((max(-32768, min(32767, re)), max(-32768, min(32767, im))))
        factor.update(snapshot, 0)

    solve = Solve(factor.r)
    lines = []
    for step in range(args.steps + 1):
        if step > 0:
            solve.step((step - 1) % 16)
        lines.extend(f"{solve.r[row][col]:08x}" for row in range(N) for col in range(N))
    magnitudes = solve.magnitudes()
    (args.folder / "solve.hex").write_text("\n".join(lines) + "\n")
    (args.folder / "magnitudes.hex").write_text("\n".join(f"{m:08x}" for m in magnitudes) + "\n")
    (args.folder / "steps.count").write_text(f"{args.steps}\n")
    print(f"exponent {solve.exponent} steps {args.steps} saturated {int(solve.sat)}")


if __name__ == "__main__":
    main()
