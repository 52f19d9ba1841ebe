from .engine import QR_BOUNDARY, QR_INTERNAL, engine_op, pack_data

N = 16
CELLS = 30
PULSES = 8


def empty_factor():
    return [[0] * N for _ in range(N)]


def shifted(sample, shift):
    return sample >> shift


class Factor:
    """Triangular factor of one range cell, updated one snapshot at a time."""

    def __init__(self):
        self.r = empty_factor()
        self.sat = False

    def update(self, snapshot, shift):
        x = [pack_data(shifted(re, shift) << 2, shifted(im, shift) << 2) for re, im in snapshot]
        for k in range(N):
            boundary = engine_op(QR_BOUNDARY, x[k], entry=self.r[k][k])
            self.r[k][k] = boundary["entry"]
            self.sat |= boundary["sat"]
            word = boundary["dir"]
            for j in range(k + 1, N):
                internal = engine_op(QR_INTERNAL, x[j], word, entry=self.r[k][j])
                self.r[k][j] = internal["entry"]
                x[j] = internal["x"]
                self.sat |= internal["sat"]

    def upper_entries(self):
        return [self.r[row][col] for row in range(N) for col in range(row, N)]
