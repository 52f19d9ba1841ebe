#!/usr/bin/env python3
"""Copy of a sequential Liberty file whose clock gates pass the clock whatever their enables hold."""

import argparse
import re

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1 by case analysis, since the
# clock arc's condition then reads as constant; shift mode holds SE at 1, so its gated registers would go
# untimed. The copy drops that condition from the clock-to-output arcs alone.
CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    lines = []
    dropped = 0
    arc = None
    with open(args.source) as handle:
        for line in handle:
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                arc = ""
            elif re.match(r"\s*(internal_power|leakage_power|pin|cell)\s*\(", line):
                arc = None
            kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if arc is not None and kind:
                arc = kind[1]
            if arc and arc.startswith("combinational") and line.strip() == CONDITION:
                line = "\n"
                dropped += 1
            lines.append(line)
    if not dropped:
        raise SystemExit(f"{args.source}: no clock gate arc found")
    with open(args.copy, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
