from .jacobi import solve
from .qr import CELLS, N, PULSES, Factor

SV_WORDS = 8
V_WORDS = 128
R_WORDS = 68


def header_word(cell, status=0):
    return (status << 32) | cell


def pair_words(values):
    return [values[n] | (values[n + 1] << 32) for n in range(0, len(values), 2)]


def packet_status(saturated, readout, shift, exponent=0):
    return int(saturated) | (int(readout) << 1) | (shift << 2) | ((exponent & 0x1F) << 8)


def readout_packet(cell, factor, status=0):
    words = [header_word(cell, status)] + pair_words(factor.upper_entries())
    assert len(words) == 1 + R_WORDS
    return words


def solve_packet(cell, factor, saturated, shift):
    result = solve(factor.r)
    values = result.singular_values()
    vectors = [result.v[row][col] for row in range(N) for col in range(N)]
    status = packet_status(saturated or result.sat, False, shift, result.exponent)
    words = [header_word(cell, status)] + pair_words(values) + pair_words(vectors)
    assert len(words) == 1 + SV_WORDS + V_WORDS
    return words, result


class Dwell:
    """QR of every cell over the dwell's banks, then a packet per cell in the solve mask.

    banks[b][pulse][cell] is a snapshot, a list of 16 (I, Q) sample pairs.
    """

    def __init__(self, banks, shift, readout, solve_mask):
        self.banks = banks
        self.shift = shift
        self.readout = readout
        self.solve_mask = solve_mask
        self.factors = [Factor() for _ in range(CELLS)]
        self.solves = {}

    def run(self):
        for bank in self.banks:
            for cell in range(CELLS):
                for pulse in range(PULSES):
                    self.factors[cell].update(bank[pulse][cell], self.shift)
        return self

    def packets(self):
        packets = []
        saturated = self.saturated()
        for cell in range(CELLS):
            if not (self.solve_mask >> cell) & 1:
                continue
            if self.readout:
                status = packet_status(saturated, True, self.shift)
                packets.append(readout_packet(cell, self.factors[cell], status))
            else:
                words, result = solve_packet(cell, self.factors[cell], saturated, self.shift)
                saturated = saturated or result.sat
                self.solves[cell] = result
                packets.append(words)
        return packets

    def saturated(self):
        return any(factor.sat for factor in self.factors)
