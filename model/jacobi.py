from .engine import (
    J_ANGLE_LEFT, J_ANGLE_RIGHT, J_DIFF, J_ROTATE, J_SUM, J_VECTOR,
    engine_op, entry_to_data, pack_data, pack_entry, unpack_data, unpack_entry,
)

N = 16
SWEEPS = 8
STEPS = 16
V_ONE = 1 << 14
EXPONENT_MIN = -13
EXPONENT_MAX = 5
MAGNITUDE_FRACTION = 4
SV_FRACTION = 8


def norm_term(value):
    if value == 0:
        return 0
    return 1 << (2 * abs(value).bit_length())


def norm_exponent(factor):
    total = 0
    for row in range(N):
        for col in range(row, N):
            re, im = unpack_entry(factor[row][col])
            total += norm_term(re) + norm_term(im)
    return exponent_from_sum(total)


def exponent_from_sum(total):
    if total == 0:
        return 0
    exponent = EXPONENT_MIN
    while total > 1 << (29 + 2 * exponent):
        exponent += 1
    assert exponent <= EXPONENT_MAX
    return exponent


def scale_part(value, exponent):
    if exponent > 0:
        return (value + (1 << (exponent - 1))) >> exponent
    return value << -exponent


def scale_factor(factor, exponent):
    scaled = [[0] * N for _ in range(N)]
    for row in range(N):
        for col in range(row, N):
            re, im = unpack_entry(factor[row][col])
            scaled[row][col] = pack_entry(scale_part(re, exponent), scale_part(im, exponent))
    return scaled


def pairs_of_step(step):
    return [(i, i + 1) for i in range(step % 2, N - 1, 2)]


class Solve:
    """Bit-true Jacobi pass of one cell; factor entries are packed {Q, I} words."""

    def __init__(self, factor, scaled=True):
        self.exponent = norm_exponent(factor) if scaled else 0
        self.r = scale_factor(factor, self.exponent)
        self.v = [[pack_entry(V_ONE if row == col else 0, 0) for col in range(N)] for row in range(N)]
        self.sat = False

    def rotate(self, word, first, second):
        result = engine_op(J_ROTATE, entry_to_data(second), word, 0, first)
        self.sat |= result["sat"]
        return result["entry"], result["x_entry"]

    def words(self, i):
        r = self.r
        magnitude_a, phase_a = unpack_data(engine_op(J_VECTOR, entry_to_data(r[i][i]))["angle"])
        magnitude_b, phase_b = unpack_data(engine_op(J_VECTOR, entry_to_data(r[i][i + 1]))["angle"])
        magnitude_d, phase_d = unpack_data(engine_op(J_VECTOR, entry_to_data(r[i + 1][i + 1]))["angle"])
        magnitudes = pack_data(magnitude_d, magnitude_b)
        _, angle_s = unpack_data(engine_op(J_SUM, magnitudes, aux=pack_data(magnitude_a, 0))["angle"])
        _, angle_t = unpack_data(engine_op(J_DIFF, magnitudes, aux=pack_data(magnitude_a, 0))["angle"])
        angles = pack_data(angle_s, angle_t)
        left = engine_op(J_ANGLE_LEFT, angles, aux=pack_data(phase_b, phase_d))["dir"]
        right = engine_op(J_ANGLE_RIGHT, angles, aux=pack_data(phase_a, phase_b))["dir"]
        return left, right

    def step(self, step):
        r = self.r
        pairs = pairs_of_step(step)
        words = {i: self.words(i) for i, _ in pairs}
        held = {}
        for i, _ in pairs:
            left = words[i][0]
            for col in range(i, N):
                lower = r[i + 1][col] if col > i else 0
                r[i][col], second = self.rotate(left, r[i][col], lower)
                if col > i:
                    r[i + 1][col] = second
                else:
                    held[i] = second
        for i, _ in pairs:
            right = words[i][1]
            for row in range(i + 2):
                first = held[i] if row == i + 1 else r[row][i]
                first, r[row][i + 1] = self.rotate(right, first, r[row][i + 1])
                if row <= i:
                    r[row][i] = first
            for row in range(N):
                self.v[row][i], self.v[row][i + 1] = self.rotate(right, self.v[row][i], self.v[row][i + 1])

    def run(self):
        for sweep in range(SWEEPS):
            for step in range(STEPS):
                self.step(step)
        return self

    def magnitudes(self):
        return [unpack_data(engine_op(J_VECTOR, entry_to_data(self.r[k][k]))["angle"])[0] for k in range(N)]

    def singular_values(self):
        shift = self.exponent + SV_FRACTION - MAGNITUDE_FRACTION
        values = []
        for magnitude in self.magnitudes():
            if shift >= 0:
                values.append(magnitude << shift)
            else:
                values.append((magnitude + (1 << (-shift - 1))) >> -shift)
        return values


def solve(factor, scaled=True):
    return Solve(factor, scaled).run()
