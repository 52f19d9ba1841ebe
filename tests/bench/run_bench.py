#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import pathlib
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Faults for the checks of gate_monitor.sv, each a change of one line in a copy of an RTL file, with
# the run that must fail and the words that the check must report. The first four are the
# mutation check's survivors 4, 5, 16 and 17, here in every tile or gate.
FAULTS = {
    "exchange_open": ("rtl/sse_tile_jacobi.sv", "xchg_valid <= (|send_valid)", "xchg_valid <= 1'b1",
                      "jacobi", "passed an edge while the block is idle"),
    "busy_after_reset": ("rtl/sse_tile_control.sv", "busy_count <= '0;", "busy_count <= BUSY_W'(4);",
                         "idle", "opened again after a reset"),
    "capture_not_busy": ("rtl/sse_tile_bcast_rx.sv", ".enable((busy & (|(phase & dir_phase[position]))) | reset)",
                         ".enable(((busy | position == 8) & (|(phase & dir_phase[position]))) | reset)",
                         "framing", "opened again after a reset"),
    "test_pin_low": ("rtl/sse_clock_gate.sv", ".SE(test_enable)", ".SE(1'b0)",
                     "shift", "not held open by its test enable"),
    "input_closed": ("rtl/sse_top.sv", ".enable(core_gate_force | snap_port_open | snap_offered",
                     ".enable(core_gate_force | snap_offered", "idle", "of the input group closed"),
    "sram_on": ("rtl/sse_sram_256x64.sv", ".ce_in(chip_enable)", ".ce_in(1'b1)",
                "idle", "SRAM enabled while the block is idle"),
    "gate_renamed": ("rtl/sse_top.sv", "sse_clock_gate u_input_gate (", "sse_clock_gate u_input_clock_gate (",
                     "idle", "gate checks bound to"),
}


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def verdict(lines, code):
    own = [line for line in lines if not line.startswith("- ")]
    if code != 0:
        return f"FAIL (exit {code})"
    if any("BENCH FAIL" in line or line.startswith("%Error") for line in own):
        return "FAIL"
    if not own or own[-1].strip() != "BENCH PASS":
        return "FAIL (no BENCH PASS at the end)"
    return "PASS"


def kit_cells(platform):
    pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", platform,
                           "verilog", "stdcell", "*SEQ*RVT*TT*.v")
    return sorted(glob.glob(pattern))


# The fault goes into a copy, so that rtl/ is never touched. A text that is not found exactly once
# stops the run, because the fault would not be planted.
def plant(design, root, folder, name):
    path, old, new = FAULTS[name][:3]
    text = (root / path).read_text()
    if text.count(old) != 1:
        print(f"fault {name}: '{old}' found {text.count(old)} times in {path}, not once")
        return None
    copy = folder / "fault" / path
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(old, new))
    return [str(copy) if file == path else file for file in design["files"]]


def build(design, root, folder, jobs, cells, extra, files=None, defines=()):
    bench = design["bench"]
    files = (files or design["files"]) + bench["files"] + extra
    includes = design.get("inc", []) + bench.get("inc", [])
    defines = design.get("defines", []) + bench.get("defines", []) + list(defines)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(folder / "obj"), "-o", "sim",
               "--build-jobs", str(jobs)]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    command += [f"-I{root / path}" for path in includes]
    command += [f"+define+{name}" for name in defines]
    command += [str(root / path) for path in files]
    for path in cells:
        command += ["-v", path]
    log = folder / "build.log"
    started = time.time()
    with open(log, "w") as output:
        code = subprocess.call(command, cwd=root, stdout=output, stderr=subprocess.STDOUT)
    print(f"build: {time.time() - started:.1f} s, log {log}")
    if code != 0:
        print(log.read_text()[-3000:])
    return code == 0


def simulate(program, root, folder, plusargs, period, timeout):
    name = run_name(plusargs)
    command = program + plusargs.split() + [f"+period_ns={period}"]
    started = time.time()
    try:
        done = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=timeout)
        text = done.stdout
        code = done.returncode
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or ""
        text = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        code = "timeout"
    seconds = time.time() - started
    (folder / "logs" / f"{name}.log").write_text(text)
    lines = text.splitlines()
    result = verdict(lines, 0 if code == 0 else code)
    figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")]
    errors = [line for line in lines if line.startswith("ERROR")][:3]
    return name, result, seconds, figures, errors, lines


def main():
    parser = argparse.ArgumentParser(description="Build the top-level testbench and run some or all of its runs.")
    parser.add_argument("tests", nargs="*", help="test names (workload, ring, ...); default all runs of design.json")
    parser.add_argument("--root", default=str(ROOT), help="project root, where the runs start")
    parser.add_argument("--design", default="design.json", help="design description, relative to the root")
    parser.add_argument("--build", help="build folder, relative to the root (default build/bench, "
                                         "build/bench_gates with --gates or build/bench_fault with --fault)")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4, help="runs and compile jobs in parallel")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a run may take")
    parser.add_argument("--seed", type=int, help="add +seed=N to every run")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--gates", action="store_true",
                        help="bind the clock gate and SRAM enable checks of tests/bench/gate_monitor.sv")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="plant a fault into a copy of the RTL and run the run that must catch it "
                             "(implies --gates; default build folder build/bench_fault)")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro for the RTL and the testbench, such as SSE_TILE_ENGINES=4 for another "
                             "engine count (default build folder build/bench_NAME_VALUE)")
    parser.add_argument("--sim", metavar="COMMAND",
                        help="simulator command that compiles and runs the testbench from its own file list, "
                             "once a run with the run's plusargs added; replaces the Verilator build")
    parser.add_argument("--cells", action="append",
                        help="library file of the kit cells that the RTL instantiates (clock gates); "
                             "default: the platform's sequential cells under $FLOW_HOME")
    options = parser.parse_args()
    if options.sim and (options.gates or options.fault or options.define or options.cells):
        parser.error("--sim names its own files and macros, so it takes no --gates, --fault, --define or --cells")
    if options.fault:
        options.gates = True

    root = pathlib.Path(options.root).resolve()
    design = json.loads((root / options.design).read_text())
    build_folder = options.build or ("build/bench_fault" if options.fault else
                                     "build/bench_gates" if options.gates else "build/bench")
    if options.define and not options.build:
        build_folder += "".join("_" + define.replace("=", "_").lower() for define in options.define)
    folder = (root / build_folder).resolve()
    (folder / "logs").mkdir(parents=True, exist_ok=True)

    missing = [path for path in design["bench"].get("data", []) if not (root / path).exists()]
    if missing:
        print("missing bench data: " + ", ".join(missing))
        return 1

    runs = design["bench"]["plusargs"]
    if options.fault:
        options.tests = [FAULTS[options.fault][3]]
    if options.tests:
        runs = [plusargs for plusargs in runs if any(f"+test={test}" in plusargs.split() for test in options.tests)]
        known = {arg.split("=", 1)[1] for plusargs in runs for arg in plusargs.split() if arg.startswith("+test=")}
        for test in options.tests:
            if test not in known:
                runs.append(f"+test={test}")
    if options.seed is not None:
        runs = [" ".join([arg for arg in plusargs.split() if not arg.startswith("+seed=")] + [f"+seed={options.seed}"])
                for plusargs in runs]
    if not runs:
        print("no runs selected")
        return 1

    cells = options.cells if options.cells is not None else kit_cells(design.get("platform", "asap7"))
    extra = ["tests/bench/gate_monitor.sv"] if options.gates else []
    files = None
    if options.fault:
        files = plant(design, root, folder, options.fault)
        if files is None:
            return 1
    if options.sim:
        program = shlex.split(options.sim)
    elif options.no_build or build(design, root, folder, options.jobs, cells, extra, files, options.define):
        program = [str(folder / "obj" / "sim")]
    else:
        return 1
    period = design["clocks"][0]["period_ns"]

    failed = 0
    caught = 0
    total = 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(simulate, program, root, folder, plusargs, period, options.timeout) for plusargs in runs]
        for job in jobs:
            name, result, seconds, figures, errors, lines = job.result()
            total += seconds
            failed += result != "PASS"
            if options.fault:
                words = FAULTS[options.fault][4]
                reports = [line for line in lines if line.startswith("ERROR") and words in line]
                caught += result != "PASS" and bool(reports)
                errors = list(dict.fromkeys(reports + errors))[:3]
            print(f"{name:32s} {result:10s} {seconds:6.1f} s  {'; '.join(figures)}")
            for line in errors:
                print(f"    {line}")
    print(f"{len(runs) - failed} of {len(runs)} runs pass, {total:.1f} s of simulation in all")
    if options.fault:
        print(f"fault {options.fault}: " + ("caught" if caught == len(runs) else "missed") +
              f" ('{FAULTS[options.fault][4]}' expected)")
        return 0 if caught == len(runs) else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
