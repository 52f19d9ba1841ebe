import sys

import numpy as np

from .engine import unpack_entry
from .jacobi import V_ONE, solve
from .qr import N, Factor
from .signals import as_lists, make_banks

SV_SCALE = 256.0

# name, seed, banks, shift, signal, signal subspace dimension
CASES = (
    ("two targets", 1303, 1, 2,
     {"noise": 1000, "targets": [{"amplitude": 8000, "spatial_freq": 0.13, "cells": [0]},
                                 {"amplitude": 4000, "spatial_freq": -0.31, "cells": [0]}]}, 2),
    ("strong target", 1404, 1, 2,
     {"noise": 64, "targets": [{"amplitude": 30000, "spatial_freq": 0.0, "cells": [0]}]}, 1),
    ("three targets, 3 banks", 2101, 3, 3,
     {"noise": 2000, "targets": [{"amplitude": 12000, "spatial_freq": 0.05, "cells": [0]},
                                 {"amplitude": 6000, "spatial_freq": 0.21, "cells": [0]},
                                 {"amplitude": 3000, "spatial_freq": -0.37, "cells": [0]}]}, 3),
    ("full-scale noise, 3 banks", 2202, 3, 3, {"noise": 32768, "targets": []}, 0),
    ("weak target, no shift", 2303, 2, 0,
     {"noise": 40, "targets": [{"amplitude": 300, "spatial_freq": 0.3, "cells": [0]}]}, 1),
    # uniform noise of amplitude 173 has an rms of 100
    ("weak noise, 3 banks", 2404, 3, 0, {"noise": 173, "targets": []}, 0),
    ("weak noise, 32 banks", 2505, 32, 0, {"noise": 173, "targets": []}, 0),
    ("weak noise, 255 banks", 2606, 255, 0, {"noise": 173, "targets": []}, 0),
    ("two targets, 32 banks", 2707, 32, 5,
     {"noise": 1000, "targets": [{"amplitude": 8000, "spatial_freq": 0.13, "cells": [0]},
                                 {"amplitude": 4000, "spatial_freq": -0.31, "cells": [0]}]}, 2),
)


def subspace_angle(first, second):
    first, _ = np.linalg.qr(first)
    second, _ = np.linalg.qr(second)
    cosines = np.linalg.svd(first.conj().T @ second, compute_uv=False)
    return float(np.degrees(np.arccos(np.clip(cosines.min(), 0.0, 1.0))))


def measure(seed, banks, shift, signal, dimension, scaled=True):
    rng = np.random.default_rng(seed)
    samples = make_banks(rng, signal, banks)
    snapshots = as_lists(samples[:, :, 0, :, :].reshape(banks, -1, 1, N, 2))
    factor = Factor()
    rows = []
    for bank in snapshots:
        for pulse in bank:
            factor.update(pulse[0], shift)
            rows.append([complex(re >> shift, im >> shift) for re, im in pulse[0]])
    data = np.array(rows)
    _, reference, reference_vectors = np.linalg.svd(data)
    reference_vectors = reference_vectors.conj().T
    reference = np.concatenate([reference, np.zeros(N - len(reference))])

    factor_matrix = np.array([[complex(*unpack_entry(factor.r[row][col])) for col in range(N)]
                              for row in range(N)])
    factor_values = np.linalg.svd(factor_matrix, compute_uv=False)
    result = solve(factor.r, scaled)
    values = np.array(result.singular_values()) / SV_SCALE
    vectors = np.array([[complex(*unpack_entry(result.v[row][col])) for col in range(N)]
                        for row in range(N)]) / V_ONE
    order = np.argsort(values)[::-1]
    values = values[order]
    vectors = vectors[:, order]

    largest = reference[0]
    error = np.abs(values - reference)
    figures = {
        "largest": largest,
        "exponent": result.exponent,
        "saturation": int(factor.sat or result.sat),
        "max error / largest": error.max() / largest,
        "largest relative error": error[0] / largest,
        "QR only, max error / largest": float(np.abs(factor_values - reference).max() / largest),
        "V orthogonality": float(np.abs(vectors.conj().T @ vectors - np.eye(N)).max()),
    }
    if dimension:
        figures["subspace angle (deg)"] = subspace_angle(vectors[:, :dimension], reference_vectors[:, :dimension])
    return figures


def main(argv):
    runs = [case + (True,) for case in CASES]
    runs.append(CASES[1][:1] + CASES[1][1:] + (False,))
    for name, seed, banks, shift, signal, dimension, scaled in runs:
        figures = measure(seed, banks, shift, signal, dimension, scaled)
        print(name if scaled else name + ", norm scaling off")
        for key, value in figures.items():
            text = f"{value:.3g}" if isinstance(value, float) else str(value)
            print(f"  {key}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
