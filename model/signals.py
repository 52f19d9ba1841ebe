import numpy as np

from .qr import CELLS, N, PULSES

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


def make_banks(rng, signal, count):
    """Snapshots of count banks as an int array [bank, pulse, cell, channel, (I, Q)]."""
    shape = (count, PULSES, CELLS, N)
    amplitude = int(signal.get("noise", 0))
    if amplitude > 0:
        values = rng.integers(-amplitude, amplitude, size=shape + (2,)).astype(float)
        samples = values[..., 0] + 1j * values[..., 1]
    else:
        samples = np.zeros(shape, dtype=complex)
    channels = np.arange(N)
    for target in signal.get("targets", []):
        phases = rng.uniform(0.0, 2.0 * np.pi, size=(count, PULSES, CELLS))
        steering = np.exp(2j * np.pi * float(target["spatial_freq"]) * channels)
        wave = float(target["amplitude"]) * np.exp(1j * phases)[..., None] * steering
        mask = np.zeros(CELLS, dtype=bool)
        mask[list(target["cells"])] = True
        samples = samples + wave * mask[None, None, :, None]
    re = np.clip(np.round(samples.real), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    im = np.clip(np.round(samples.imag), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return np.stack([re, im], axis=-1)


def as_lists(banks):
    return [[[[tuple(int(v) for v in channel) for channel in cell] for cell in pulse] for pulse in bank] for bank in banks]
