import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import engine  # noqa: E402

RTL = ROOT / "rtl" / "sse_engine.sv"

# fraction bits of the result, its limit and the offset of its rounding
KINDS = {
    "DATA": (0, engine.DATA_MAX, 0),
    "ENTRY": (2, engine.ENTRY_MAX, 0),
    "BOUNDARY": (2, engine.ENTRY_MAX, engine.BOUNDARY_OFFSET),
    "WIDE": (2 + engine.JACOBI_EXTRA, engine.ENTRY_MAX, 0),
}


def rtl_limits(text):
    limits = {}
    for name, sign, value in re.findall(r"localparam\s+logic\s+signed\s+\[[^]]*\]\s+(\w+)\s*=\s*(-?)WIDTH'\((\d+)\)", text):
        limits[name] = -int(value) if sign else int(value)
    return limits


def model_limits(fraction, limit, offset):
    width = engine.INNER_W
    value = np.arange(-(1 << (width - 1)), 1 << (width - 1), dtype=np.int64)
    extended = value << engine.GUARD
    total = np.zeros_like(value)
    for sign, shift in engine.COMP_TERMS:
        total += sign * ((extended + (1 << (shift - 1))) >> shift)
    shift = engine.GUARD + fraction
    result = (total + (1 << (shift - 1)) - 1 + (value & 1) + offset) >> shift
    high = result > limit
    low = result < -limit
    first_high = int(value[np.argmax(high)])
    last_low = int(value[len(value) - 1 - np.argmax(low[::-1])])
    if not np.array_equal(high, value >= first_high) or not np.array_equal(low, value <= last_low):
        raise SystemExit(f"saturation of {fraction} fraction bits is not one range on each side")
    return first_high, last_low


def main():
    limits = rtl_limits(RTL.read_text())
    failed = 0
    for kind, (fraction, limit, offset) in KINDS.items():
        high, low = model_limits(fraction, limit, offset)

        # the model's own rounding must agree on both sides of each limit
        to_result = engine.to_data if fraction == 0 else lambda v: engine.to_entry(v, fraction, offset)
        for edge, inside in ((high, high - 1), (low, low + 1)):
            if not to_result(edge)[1] or to_result(inside)[1]:
                failed += 1
                print(f"{kind}: model rounding disagrees at {edge}")

        # the boundary's entry is a magnitude, so it shares the entry's limits and only its high side counts
        checks = (("ENTRY_HIGH", high),) if kind == "BOUNDARY" else ((f"{kind}_HIGH", high), (f"{kind}_LOW", low))
        for name, expected in checks:
            found = limits.get(name)
            status = "ok" if found == expected else "MISMATCH"
            failed += found != expected
            print(f"{name}: rtl {found}, model {expected} {status}")
    print("LIMITS PASS" if failed == 0 else "LIMITS FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
