#!/usr/bin/env python3
"""Write the kit's cell models for the three thresholds into one file, and fail on a cell of a netlist that none
defines."""

import argparse
import glob
import os
import re
import sys

THRESHOLDS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", re.M)


def quiet(text):
    # the models' inner wires stay out of the traces, which then hold the cell pins alone
    lines = text.split("\n")
    position = 1
    while position < len(lines) and re.match(r"\s*(input|output|inout)\b", lines[position]):
        position += 1
    lines.insert(position, "\t/*verilator tracing_off*/")
    lines.insert(len(lines) - 1, "\t/*verilator tracing_on*/")
    return "\n".join(lines)


def read_models(folder):
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        sys.exit(f"no cell models in {folder}")
    modules = {}
    primitives = {}
    for path in files:
        text = open(path).read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            (modules if kind == "module" else primitives)[name] = match.group(0)
    return modules, primitives


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()

    modules, primitives = read_models(args.models)
    defined = set()
    out = ["`timescale 1ns/1ps"]
    out += primitives.values()
    for name, text in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        base = name[: -len("_R")]
        for vt in THRESHOLDS:
            out.append(quiet(text.replace(name, f"{base}_{vt}", 1)))
            defined.add(f"{base}_{vt}")
    for cell in PHYSICAL:
        for vt in THRESHOLDS:
            name = f"{cell}_ASAP7_75t_{vt}"
            if name not in defined:
                out.append(f"module {name};\nendmodule")
                defined.add(name)

    missing = set()
    for path in args.netlists:
        missing |= {cell for cell in INSTANCE.findall(open(path).read()) if cell not in defined}
    if missing:
        sys.exit("no model for " + " ".join(sorted(missing)))

    with open(args.out, "w") as handle:
        handle.write("\n\n".join(out) + "\n")
    print(f"{len(defined)} cell models in {args.out}")


if __name__ == "__main__":
    main()
