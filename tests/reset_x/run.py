#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CELL_MODELS = ROOT / "tests" / "scan" / "cells.py"
GATE_CELL = re.compile(r"^\s*(ICG\w+)\s", re.M)
TILE_INSTANCE = re.compile(r"^\s*sse_tile\s", re.M)
SRAM_MODELS = ["tb/sram/fakeram7_256x256.sv", "tb/sram/fakeram_256x64.sv", "tb/sram/fakeram7_128x64.sv"]
GATE_MODULE = "sse_clock_gate"


# the kit cell inside the clock-gate wrapper, with its ports
def gate_cell():
    text = (ROOT / "rtl" / f"{GATE_MODULE}.sv").read_text()
    match = re.search(r"\n\s*(\w+)\s+\w+\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);", text)
    if not match:
        raise ValueError(f"no cell instance found in rtl/{GATE_MODULE}.sv")
    pins = re.findall(r"\.(\w+)\(", match.group(2))
    return match.group(1), pins


# every clock gate of the elaborated RTL, listed by Yosys with the kit cell as a black box
def list_gates(files, build, defines):
    cell, pins = gate_cell()
    stub = build / "gate_cell_stub.v"
    directions = ["output" if pin.startswith("GCLK") else "input" for pin in pins]
    stub.write_text(f"(* blackbox *) module {cell} ("
                    + ", ".join(f"{direction} {pin}" for direction, pin in zip(directions, pins)) + ");\nendmodule\n")
    listing = build / "gates.txt"
    listing.unlink(missing_ok=True)
    script = (f"read_slang {stub} " + "".join(f"-D {define} " for define in defines) + " ".join(str(path) for path in files)
              + f"; hierarchy -top sse_top; select -write {listing} t:{cell}")
    with open(build / "gates.log", "w") as output:
        code = subprocess.call(["yosys", "-q", "-p", script], stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    if code != 0 or not listing.exists():
        raise ValueError(f"the gate listing failed, log {build / 'gates.log'}")
    gates = [line for line in listing.read_text().splitlines() if line.strip()]
    if not gates:
        raise ValueError("the gate listing is empty")
    return gates


# every clock-gate cell of the final netlists, with a probe bound into each cell type
def netlist_gates(folder, platform, build):
    tile = folder / "sse_tile" / "final.v"
    top = folder / "sse_top" / "final.v"
    for path in [tile, top]:
        if not path.exists():
            raise ValueError(f"missing {path}")
    models = build / "cells.v"
    with open(build / "cells.log", "w") as output:
        code = subprocess.call([sys.executable, str(CELL_MODELS), "--platform", platform, "--out", str(models)],
                               stdout=output, stderr=subprocess.STDOUT)
    if code != 0:
        raise ValueError(f"the cell models were not written, log {build / 'cells.log'}")
    top_text = top.read_text()
    tile_text = tile.read_text()
    tiles = len(TILE_INSTANCE.findall(top_text))
    count = len(GATE_CELL.findall(top_text)) + tiles * len(GATE_CELL.findall(tile_text))
    masters = sorted(set(re.findall(r"^module (ICG\w+)", models.read_text(), re.M)))
    if count == 0 or tiles == 0 or not masters:
        raise ValueError(f"{count} gate cells and {tiles} tiles found in the netlists")
    binds = build / "bind_netlist.sv"
    binds.write_text("".join(f"bind {master} reset_x_gate_probe u_reset_x_probe (.enable(ENA));\n"
                             for master in masters))
    return count, [tile, top], binds


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of sse_top: no control output and "
                                                 "no clock-gate enable may be unknown after reset.")
    parser.add_argument("--build", required=True, help="output folder")
    parser.add_argument("--sim", required=True, help="simulator command; plusargs are added to it")
    parser.add_argument("--no-core-reset", action="store_true",
                        help="never assert rst_n, and pass only if the simulation finds unknown enables")
    parser.add_argument("--netlists", help="simulate the final netlists in DIR/sse_tile and DIR/sse_top "
                                           "instead of the RTL")
    parser.add_argument("--platform", help="platform folder with the cell models, for --netlists")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds the simulation may take")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro of the grade, as the simulator command sets it")
    options = parser.parse_args()

    build = pathlib.Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / path for path in design["files"]]
    srams = [ROOT / path for path in SRAM_MODELS]
    missing = [str(path) for path in rtl + srams if not path.exists()]
    if missing:
        print("reset_x: missing " + ", ".join(missing))
        return 1

    started = time.time()
    try:
        if options.netlists:
            if not options.platform:
                raise ValueError("--netlists needs --platform")
            count, design_files, binds = netlist_gates(pathlib.Path(options.netlists).resolve(), options.platform,
                                                       build)
            design_files = [ROOT / "rtl/sse_pkg.sv"] + design_files
            print(f"clock-gate cells in the netlists: {count}")
        else:
            count = len(list_gates(srams + rtl, build, options.define))
            design_files, binds = rtl, HERE / "bind_rtl.sv"
            print(f"clock gates in the RTL: {count}, listed in {build / 'gates.txt'}")
    except ValueError as error:
        print(f"reset_x: {error}")
        return 1
    print(f"({time.time() - started:.1f} s)")

    sources = srams + design_files + [HERE / "reset_x_tb.sv", binds]
    (build / "files.f").write_text("".join(f"{path}\n" for path in sources))
    name = "no_core_reset" if options.no_core_reset else "reset"
    log = build / f"{name}.log"
    command = f"{options.sim} +gates={count}" + (" +no_core_reset" if options.no_core_reset else "")
    print(command)
    started = time.time()
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"reset_x: the simulation took more than {options.timeout:.0f} s, log {log}")
        return 1
    seconds = time.time() - started
    lines = log.read_text().splitlines()
    unknown = [line for line in lines if line.startswith("UNKNOWN")]
    for line in unknown[:20]:
        print(line)
    if len(unknown) > 20:
        print(f"... {len(unknown) - 20} more in {log}")
    start = next((index for index, line in enumerate(lines) if line.startswith("reset released")), len(lines))
    for line in lines[start:]:
        if not line.startswith("UNKNOWN"):
            print(line)
    print(f"simulation: {seconds:.1f} s, exit {code}, log {log}")
    passed = code == 0 and any(line.startswith("RESET_X PASS") for line in lines)
    failed = any("RESET_X FAIL" in line for line in lines)

    if not options.no_core_reset:
        print("reset_x: PASS" if passed and not unknown else "reset_x: FAIL")
        return 0 if passed and not unknown else 1

    # without a core reset the enables must be seen unknown
    enables = [line for line in unknown if " enable of " in line]
    if code != 0 and failed and enables:
        print(f"reset_x: {len(enables)} unknown enables found without a core reset, as expected")
        return 0
    print("reset_x: the run without a core reset was not caught as expected")
    return 1


if __name__ == "__main__":
    sys.exit(main())
