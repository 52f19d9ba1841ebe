#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
THRESHOLDS = ["R", "L", "SL"]
FLOP_OUTPUT = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")


def main():
    parser = argparse.ArgumentParser(
        description="Write the platform's RVT cell models once for each threshold, for gate-level simulation.")
    parser.add_argument("--platform", required=True, help="platform folder, with verilog/stdcell")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--clock-to-q", type=float, default=0.01,
                        help="output delay of flops and latches in ns (default 0.01)")
    options = parser.parse_args()

    folder = pathlib.Path(options.platform) / "verilog" / "stdcell"
    sources = []
    for family in FAMILIES:
        found = sorted(folder.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if len(found) != 1:
            print(f"cells: expected one {family} model in {folder}, found {len(found)}")
            return 1
        sources.append(found[0])
    empty = folder / "empty.v"
    if not empty.exists():
        print(f"cells: no {empty}")
        return 1

    # Every flop and latch output gets a small delay. The clock trees are zero delay too, so without
    # it a flop clocked a few delta cycles late would take its neighbour's new value.
    text = "".join(path.read_text() for path in sources)
    text, delayed = FLOP_OUTPUT.subn(rf"buf #({options.clock_to_q}) (\1, \2);", text)
    if delayed == 0:
        print("cells: no flop outputs found to delay")
        return 1
    text += "\n`timescale 1ns/10ps\n" + empty.read_text()

    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        for threshold in THRESHOLDS:
            handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"))
            handle.write("\n")
    modules = text.count("\nmodule ")
    print(f"cells: {modules} cells in {len(THRESHOLDS)} thresholds, {delayed} outputs delayed, {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
