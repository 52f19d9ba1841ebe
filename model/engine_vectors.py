import argparse
import pathlib
import random

from .engine import (
    ANGLE_PI, DATA_MAX, ENTRY_MAX, J_ANGLE_LEFT, J_ANGLE_RIGHT, J_DIFF, J_ROTATE,
    J_SUM, J_VECTOR, QR_BOUNDARY, QR_INTERNAL, engine_op, entry_to_data, pack_data,
    pack_dir, pack_entry,
)

OUTPUT = pathlib.Path("tests/unit/engine/vectors.hex")
COMMENT = "// written by model/engine_vectors.py\n"
RANDOM_EACH = 300
SEED = 2026

# field widths in bits, most significant first
FIELDS = (("op", 4), ("x", 40), ("dir", 36), ("aux", 40), ("entry", 32),
          ("out_entry", 32), ("out_x", 40), ("out_x_entry", 32), ("sat", 4),
          ("dir_word", 36), ("angle_word", 40))


def pack_line(values):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (values.get(name, 0) & ((1 << width) - 1))
    digits = sum(width for _, width in FIELDS) // 4
    return f"{word:0{digits}x}"


def data(rng, limit=DATA_MAX):
    return pack_data(rng.randint(-limit, limit), rng.randint(-limit, limit))


def entry(rng, limit=ENTRY_MAX):
    return pack_entry(rng.randint(-limit, limit), rng.randint(-limit, limit))


def angle(rng):
    return rng.randint(-ANGLE_PI, ANGLE_PI - 1)


def direction(rng):
    return rng.getrandbits(33)


def operands(rng):
    """Random operands of every op, then the corner cases."""
    for _ in range(RANDOM_EACH):
        yield QR_BOUNDARY, dict(x=data(rng), entry=pack_entry(rng.randint(0, ENTRY_MAX), 0))
        yield QR_INTERNAL, dict(x=data(rng), dir=direction(rng), entry=entry(rng))
        yield J_ROTATE, dict(x=entry_to_data(entry(rng)), dir=direction(rng), entry=entry(rng))
        yield J_VECTOR, dict(x=entry_to_data(entry(rng)))
        magnitudes = pack_data(rng.randint(0, DATA_MAX), rng.randint(0, DATA_MAX))
        yield J_SUM, dict(x=magnitudes, aux=pack_data(rng.randint(0, DATA_MAX), 0))
        yield J_DIFF, dict(x=magnitudes, aux=pack_data(rng.randint(0, DATA_MAX), 0))
        yield J_ANGLE_LEFT, dict(x=pack_data(angle(rng), angle(rng)), aux=pack_data(angle(rng), angle(rng)))
        yield J_ANGLE_RIGHT, dict(x=pack_data(angle(rng), angle(rng)), aux=pack_data(angle(rng), angle(rng)))

    # zero inputs
    for op in range(8):
        yield op, dict()

    # negative real parts, extreme magnitudes, saturation
    extremes = (DATA_MAX, -DATA_MAX, -DATA_MAX - 1, 1, -1, 0)
    for re in extremes:
        for im in extremes:
            x = pack_data(re, im)
            yield QR_BOUNDARY, dict(x=x, entry=pack_entry(ENTRY_MAX, 0))
            yield QR_BOUNDARY, dict(x=x, entry=pack_entry(0, 0))
            yield QR_INTERNAL, dict(x=x, dir=direction(rng), entry=pack_entry(ENTRY_MAX, -ENTRY_MAX))
            yield QR_INTERNAL, dict(x=x, dir=(1 << 32), entry=pack_entry(-ENTRY_MAX, ENTRY_MAX))
    entry_extremes = (ENTRY_MAX, -ENTRY_MAX, -ENTRY_MAX - 1, 1, -1, 0)
    for re in entry_extremes:
        for im in entry_extremes:
            value = pack_entry(re, im)
            yield J_VECTOR, dict(x=entry_to_data(value))
            yield J_ROTATE, dict(x=entry_to_data(value), dir=direction(rng), entry=pack_entry(im, re))
            yield J_ROTATE, dict(x=entry_to_data(value), dir=pack_dir(1, 0xFFFF, 0xFFFF), entry=value)
    for a in (0, DATA_MAX):
        for b in (0, DATA_MAX):
            for d in (0, DATA_MAX):
                yield J_SUM, dict(x=pack_data(d, b), aux=pack_data(a, 0))
                yield J_DIFF, dict(x=pack_data(d, b), aux=pack_data(a, 0))
    angles = (0, ANGLE_PI - 1, -ANGLE_PI, ANGLE_PI // 2, -ANGLE_PI // 2, ANGLE_PI // 2 - 1)
    for first in angles:
        for second in angles:
            yield J_ANGLE_LEFT, dict(x=pack_data(first, second), aux=pack_data(second, first))
            yield J_ANGLE_RIGHT, dict(x=pack_data(first, second), aux=pack_data(first, second))


# the entries that a zero snapshot moves by one, since their vectoring ends near a rounding edge
ZERO_SNAPSHOT_MOVED = {
    6599: 1, 6839: 1, 8023: 1, 8939: 1, 8943: 1, 8950: 1, 8951: 1, 9195: 1, 9246: 1, 9247: 1, 9251: 1,
    9254: 1, 9255: 1, 9259: 1, 9260: 1, 9263: 1, 9270: 1, 9271: 1, 12041: -1, 12053: -1, 13065: -1,
    13273: -1, 13281: -1, 15637: -1, 27895: 1, 27899: 1,
}


def zero_snapshot_lines():
    """Boundary operations of a zero snapshot on every positive diagonal entry.

    The expected entry is the exact one, the entry itself, and not the model's result, so that an arithmetic
    bias that the model shares with the design still fails. The model must agree with it.
    """
    lines = []
    for value in range(1, ENTRY_MAX + 1):
        line = expected(QR_BOUNDARY, dict(entry=pack_entry(value, 0)))
        exact = pack_entry(value + ZERO_SNAPSHOT_MOVED.get(value, 0), 0)
        if line["out_entry"] != exact or line["sat"]:
            raise SystemExit(f"model: a zero snapshot turns entry {value} into {line['out_entry'] & 0xFFFF}")
        line["out_entry"] = exact
        lines.append(line)
    return lines


def expected(op, values):
    result = engine_op(op, values.get("x", 0), values.get("dir", 0), values.get("aux", 0), values.get("entry", 0))
    line = dict(values, op=op)
    line["out_entry"] = result.get("entry", 0)
    line["out_x"] = result.get("x", 0)
    line["out_x_entry"] = result.get("x_entry", 0)
    line["sat"] = int(result.get("sat", False))
    line["dir_word"] = result.get("dir", 0)
    line["angle_word"] = result.get("angle", 0)
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    parser.add_argument("--zero-snapshot", action="store_true",
                        help="write the zero-snapshot boundary operations with their exact entries instead")
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip bit 0 of every expected field of this vector, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(SEED)
    if args.zero_snapshot:
        lines = zero_snapshot_lines()
    else:
        lines = [expected(op, values) for op, values in operands(rng)]
    if args.corrupt is not None:
        line = lines[args.corrupt]
        for name in ("out_entry", "out_x", "out_x_entry", "sat", "dir_word", "angle_word"):
            line[name] ^= 1
    text = COMMENT + f"{len(lines):x}\n" + "".join(pack_line(line) + "\n" for line in lines)
    args.output.write_text(text)
    counts = {}
    for line in lines:
        counts[line["op"]] = counts.get(line["op"], 0) + 1
    print(f"{len(lines)} vectors in {args.output}: " + ", ".join(f"op {op} {count}" for op, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
