import math

DATA_W = 20
ENTRY_MAX = 32767
DATA_MAX = (1 << (DATA_W - 1)) - 1
INNER_W = DATA_W + 2
STEPS = 16
ANGLE_W = 20
ANGLE_PI = 1 << (ANGLE_W - 1)
GUARD = 4
JACOBI_EXTRA = 2

# the boundary's new entry rounds 2/64 of an entry higher, for the magnitude that vectoring loses
BOUNDARY_OFFSET = 2

# compensation terms (sign, right shift), in the order they are summed
COMP_TERMS = ((1, 1), (1, 3), (-1, 6), (-1, 9), (-1, 12), (1, 14), (1, 16), (-1, 20))

# arctangent table in binary angle units (2^19 = pi)
ATAN = tuple(round(math.atan(2.0 ** -i) / math.pi * ANGLE_PI) for i in range(STEPS))

QR_BOUNDARY = 0
QR_INTERNAL = 1
J_ROTATE = 2
J_VECTOR = 3
J_SUM = 4
J_DIFF = 5
J_ANGLE_LEFT = 6
J_ANGLE_RIGHT = 7


class BoundError(Exception):
    pass


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def wrap_angle(value):
    return signed(value, ANGLE_W)


def check_inner(*values):
    limit = 1 << (INNER_W - 1)
    for value in values:
        if not -limit <= value < limit:
            raise BoundError(value)


def saturate(value, limit):
    if value > limit:
        return limit, True
    if value < -limit:
        return -limit, True
    return value, False


def round_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def round_half_even(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def compensate_sum(value):
    extended = value << GUARD
    total = 0
    for sign, shift in COMP_TERMS:
        total += sign * round_half_up(extended, shift)
    return total


def round_sum(value, shift, offset=0):
    # a tie goes up when the pass output is odd
    return (compensate_sum(value) + (1 << (shift - 1)) - 1 + (value & 1) + offset) >> shift


def to_data(value):
    return saturate(round_sum(value, GUARD), DATA_MAX)


def to_entry(value, fraction=2, offset=0):
    return saturate(round_sum(value, GUARD + fraction, offset), ENTRY_MAX)


def micro_pair(x, y, step, first, second=None):
    """Micro-rotations step and step + 1 of one pipeline stage.

    The second one's terms are taken from the stage's inputs, each rounded on its own, so that no carry of
    the first one's sum is needed. With second None it vectors on the sign of y after the first one, with
    the first term floored.
    """
    x_first = x - first * round_half_even(y, step)
    y_first = y + first * round_half_even(x, step)
    check_inner(x_first, y_first)
    if second is None:
        second = 1 if y + first * (x >> step) < 0 else -1
    far = 2 * step + 1
    x_part = round_half_even(x, step + 1) - first * round_half_even(y, far)
    y_part = round_half_even(y, step + 1) + first * round_half_even(x, far)
    x_second = x_first - second * y_part
    y_second = y_first + second * x_part
    check_inner(x_second, y_second)
    return x_second, y_second, second


def vector(x, y):
    bits = 0
    dirs = []
    for step in range(0, STEPS, 2):
        first = 1 if y < 0 else -1
        x, y, second = micro_pair(x, y, step, first)
        dirs += [first, second]
    for i, d in enumerate(dirs):
        if d > 0:
            bits |= 1 << i
    return x, y, bits, dirs


def rotate(x, y, bits):
    for step in range(0, STEPS, 2):
        first = 1 if (bits >> step) & 1 else -1
        second = 1 if (bits >> (step + 1)) & 1 else -1
        x, y, _ = micro_pair(x, y, step, first, second)
    return x, y


def rotate_pairs(pairs, bits):
    return [rotate(x, y, bits) for x, y in pairs]


def accumulate_angle(start, dirs):
    z = start
    for i, d in enumerate(dirs):
        z = wrap_angle(z - d * ATAN[i])
    return z


def angle_to_bits(target):
    z = target
    bits = 0
    for i in range(STEPS):
        d = 1 if z >= 0 else -1
        z = wrap_angle(z - d * ATAN[i])
        if d > 0:
            bits |= 1 << i
    return bits


def split_phase(angle):
    angle = wrap_angle(angle)
    quadrant = ((angle >> 19) ^ (angle >> 18)) & 1
    if quadrant:
        angle = wrap_angle(angle ^ ANGLE_PI)
    return quadrant, angle


def quadrant_step(x, y):
    if x < 0:
        return -x, -y, 1
    return x, y, 0


def pack_entry(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack_entry(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_data(re, im):
    return ((im & 0xFFFFF) << 20) | (re & 0xFFFFF)


def unpack_data(word):
    return signed(word, 20), signed(word >> 20, 20)


def pack_dir(q, p, a):
    return (q << 32) | (p << 16) | a


def unpack_dir(word):
    return (word >> 32) & 1, (word >> 16) & 0xFFFF, word & 0xFFFF


def entry_to_data(word):
    re, im = unpack_entry(word)
    return pack_data(re << 2, im << 2)


def engine_op(op, x=0, dir_word=0, aux=0, entry=0):
    """One engine operation on packed port values.

    Returns a dict with the fields that the op defines: entry, x, x_entry,
    sat (latency 20), dir (latency 19), angle (latency 11).
    """
    x_re, x_im = unpack_data(x)
    aux_re, aux_im = unpack_data(aux)
    r_re, r_im = unpack_entry(entry)
    result = {}

    if op in (J_ROTATE, J_VECTOR):
        x_re, x_im = x_re << JACOBI_EXTRA, x_im << JACOBI_EXTRA

    if op in (QR_BOUNDARY, J_VECTOR, J_SUM, J_DIFF):
        if op == J_SUM:
            x_re = x_re - aux_re
        elif op == J_DIFF:
            x_re = x_re + aux_re
        u, v, quadrant = quadrant_step(x_re, x_im)
        check_inner(u, v)
        u, v, phase_bits, dirs = vector(u, v)
        magnitude, sat = to_data(u)
        if op != QR_BOUNDARY:
            start = quadrant * ANGLE_PI if op == J_VECTOR else 0
            angle = accumulate_angle(wrap_angle(start), dirs)
            result["angle"] = pack_data(magnitude, angle)
            return result
        u, v, angle_bits, _ = vector(r_re << 2, magnitude)
        new_entry, entry_sat = to_entry(u, offset=BOUNDARY_OFFSET)
        result["entry"] = pack_entry(new_entry, 0)
        result["sat"] = sat or entry_sat
        result["dir"] = pack_dir(quadrant, phase_bits, angle_bits)
        return result

    if op in (QR_INTERNAL, J_ROTATE):
        q, p, a = unpack_dir(dir_word)
        u, v = (-x_re, -x_im) if q else (x_re, x_im)
        u, v = rotate(u, v, p)
        phase_re, sat_re = to_data(u)
        phase_im, sat_im = to_data(v)
        sat = sat_re or sat_im
        fraction = 2 + JACOBI_EXTRA if op == J_ROTATE else 2
        (first_re, second_re), (first_im, second_im) = rotate_pairs(
            [(r_re << fraction, phase_re), (r_im << fraction, phase_im)], a)
        new_re, sat_new_re = to_entry(first_re, fraction)
        new_im, sat_new_im = to_entry(first_im, fraction)
        result["entry"] = pack_entry(new_re, new_im)
        sat = sat or sat_new_re or sat_new_im
        if op == QR_INTERNAL:
            out_re, sat_out_re = to_data(second_re)
            out_im, sat_out_im = to_data(second_im)
            result["x"] = pack_data(out_re, out_im)
            result["sat"] = sat or sat_out_re or sat_out_im
        else:
            out_re, sat_out_re = to_entry(second_re, fraction)
            out_im, sat_out_im = to_entry(second_im, fraction)
            result["x_entry"] = pack_entry(out_re, out_im)
            result["sat"] = sat or sat_out_re or sat_out_im
        return result

    if op in (J_ANGLE_LEFT, J_ANGLE_RIGHT):
        quadrant, phase = split_phase(aux_re - aux_im)
        phase_bits = angle_to_bits(phase)
        sign = 1 if op == J_ANGLE_LEFT else -1
        half = wrap_angle(x_re + sign * x_im + ANGLE_PI) >> 1
        angle_bits = angle_to_bits(half)
        result["dir"] = pack_dir(quadrant, phase_bits, angle_bits)
        return result

    raise ValueError(op)
