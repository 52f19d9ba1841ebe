#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SRAM_MODELS = ["tb/sram/fakeram7_256x256.sv", "tb/sram/fakeram_256x64.sv", "tb/sram/fakeram7_128x64.sv"]
ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(true|inverted)\s+(\d+)\s+(\d+)\s+(\d+)\s+(pass|FAIL.*)$")


def step(command, log):
    started = time.time()
    with open(log, "w") as output:
        code = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    print(pathlib.Path(log).read_text(), end="")
    print(f"({time.time() - started:.1f} s, exit {code})")
    return code


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the final netlists.")
    parser.add_argument("--tile", required=True, help="tile build folder")
    parser.add_argument("--top", required=True, help="top build folder")
    parser.add_argument("--build", required=True, help="output folder")
    parser.add_argument("--platform", required=True, help="platform folder with the cell models")
    parser.add_argument("--sim", required=True, help="simulator command; plusargs are added to it")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="simulate a copy of the top netlist in which chain N skips a flop, "
                             "and pass only if the simulation fails on that chain alone")
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds the simulation may take")
    options = parser.parse_args()

    build = pathlib.Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    tile = pathlib.Path(options.tile).resolve()
    top = pathlib.Path(options.top).resolve()
    for path in [tile / "final.v", tile / "scan_chains.txt", top / "final.v", top / "scan_chains.txt"]:
        if not path.exists():
            print(f"scan: missing {path}")
            return 1

    for stale in ["chains.txt", "broken_top.v", "broken_chains.txt"]:
        (build / stale).unlink(missing_ok=True)

    # cell models and chain table
    if step([sys.executable, str(HERE / "cells.py"), "--platform", options.platform, "--out", str(build / "cells.v")],
            build / "cells.log") != 0:
        return 1
    trace = [sys.executable, str(HERE / "chains.py"), "--tile", str(tile), "--top", str(top)]
    netlist = top / "final.v"
    if options.break_chain is None:
        traced = step(trace + ["--table", str(build / "chains.txt")], build / "chains.log")
    else:
        netlist = build / "broken_top.v"
        traced = step(trace + ["--table", str(build / "chains.txt"), "--break-chain", str(options.break_chain),
                               "--broken", str(netlist)], build / "chains.log")
        if not netlist.exists():
            return 1
        retraced = step(trace + ["--netlist", str(netlist), "--table", str(build / "broken_chains.txt")],
                        build / "broken_chains.log")
        print(f"trace of the broken copy: {'errors found' if retraced else 'no error found'}")
    if not (build / "chains.txt").exists():
        return 1

    # chains that the flow stitched at the top
    chain_count = sum(1 for line in (top / "scan_chains.txt").read_text().splitlines() if line.strip())

    # simulation
    files = [ROOT / "rtl/sse_pkg.sv"] + [ROOT / path for path in SRAM_MODELS] + [tile / "final.v", netlist, HERE / "scan_tb.sv"]
    (build / "files.f").write_text("".join(f"{path}\n" for path in files))
    name = "broken" if options.break_chain is not None else "shift"
    log = build / f"{name}.log"
    command = f"{options.sim} +chains={build / 'chains.txt'}"
    print(command)
    started = time.time()
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"scan: the simulation took more than {options.timeout:.0f} s, log {log}")
        return 1
    seconds = time.time() - started
    lines = log.read_text().splitlines()
    rows = {int(match.group(1)): match.group(7) for match in map(ROW.match, lines) if match}
    for line in lines:
        if ROW.match(line) or line.startswith(("SCAN_SHIFT", "ERROR", "shifted", "chain ")) or "FAIL" in line:
            print(line)
    print(f"simulation: {seconds:.1f} s, exit {code}, log {log}")
    passed = code == 0 and any(line.startswith("SCAN_SHIFT PASS") for line in lines)

    if options.break_chain is None:
        if traced != 0:
            print("scan: FAIL, the netlist trace disagrees with the flow's chain files")
            return 1
        if not passed or len(rows) != chain_count or any(result != "pass" for result in rows.values()):
            print("scan: FAIL")
            return 1
        print("scan: PASS")
        return 0

    # a broken netlist passes only where the simulation caught the broken chain and no other
    failing = sorted(chain for chain, result in rows.items() if result != "pass")
    if retraced != 0 and not passed and code != 0 and len(rows) == chain_count and failing == [options.break_chain]:
        print(f"scan: broken chain {options.break_chain} caught, as expected")
        return 0
    print(f"scan: the broken netlist was not caught as expected (failing chains: {failing or 'none'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
