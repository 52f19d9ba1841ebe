#!/usr/bin/env python3
"""Standard-cell power of the idle, quarter-rate and full-load windows, SRAM power estimated from the chip
enables, and the budgets of the specification. Fails on a budget miss unless signoff/pending lists its key."""

import argparse
import copy
import json
import os
import re
import sys

RUNS = {"idle": "idle", "quarter": "quarter", "full": "workload"}
TILES = [f"u_tile{index}" for index in range(8)]
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
GROUPS = CELL_GROUPS + ("Macro", "Pad", "Total")
BUDGET_PCT = {"idle": 15.0, "quarter": 40.0}
SRAM_MW = {"fakeram7_256x256": 8.0, "fakeram_256x64": 3.0, "fakeram7_128x64": 3.0}
SRAM_DISABLED = 0.1
SRAM_COUNT = 14
ANNOTATED_PCT = 95.0
SCOPE = "TOP/sse_tb/dut"


class InputError(Exception):
    pass


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    for group in GROUPS:
        values = report.get(group)
        if not isinstance(values, dict) or not isinstance(values.get("total"), (int, float)):
            raise InputError(f"{path}: no total for the group {group}")
    return {group: float(report[group]["total"]) * 1e3 for group in GROUPS}


def read_annotation(path):
    counts = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if len(words) != 2 or not words[1].isdigit():
                    raise InputError(f"{path}: line not read: {line.strip()}")
                counts[words[0]] = int(words[1])
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if "unannotated" not in counts or len(counts) < 2:
        raise InputError(f"{path}: no pin counts")
    return counts


def read_enables(path):
    enables = {}
    try:
        with open(path) as handle:
            header = handle.readline().split()
            if header != ["instance", "enabled", "toggles"]:
                raise InputError(f"{path}: unexpected header")
            for line in handle:
                words = line.split("\t")
                if len(words) != 3:
                    raise InputError(f"{path}: line not read: {line.strip()}")
                enables[words[0]] = (float(words[1]), int(words[2]))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    return enables


def read_srams(netlist):
    pattern = re.compile(r"^\s*(" + "|".join(SRAM_MW) + r")\s+\\?(\S+)\s+\(", re.M)
    try:
        with open(netlist) as handle:
            found = pattern.findall(handle.read())
    except OSError as error:
        raise InputError(f"{netlist}: {error}")
    if len(found) != SRAM_COUNT:
        raise InputError(f"{netlist}: {len(found)} SRAMs, not {SRAM_COUNT}")
    return {f"{SCOPE}/{name}": master for master, name in found}


def read_inputs(folder, netlist):
    inputs = {"srams": read_srams(netlist), "runs": {}}
    for case, run in RUNS.items():
        parts = {}
        for part in ["top"] + TILES:
            stem = os.path.join(folder, f"{run}_{part}")
            parts[part] = {"power": read_report(stem + ".json"), "annotation": read_annotation(stem + ".annotation")}
        enables = read_enables(os.path.join(folder, f"{run}_enables.tsv"))
        inputs["runs"][case] = {"parts": parts, "enables": enables}
    return inputs


def evaluate(inputs):
    figures = {}
    failures = []
    cell = {}
    for case, data in inputs["runs"].items():
        parts = data["parts"]
        top = sum(parts["top"]["power"][group] for group in CELL_GROUPS)
        tiles = sum(parts[tile]["power"][group] for tile in TILES for group in CELL_GROUPS)
        for tile in TILES:
            if parts[tile]["power"]["Macro"] > 0.0:
                failures.append(("power-input", f"{case}: {tile} reports macro power, so it is not the tile netlist"))
        cell[case] = top + tiles

        lowest = 100.0
        for part, values in parts.items():
            counts = values["annotation"]
            total = sum(counts.values())
            annotated = 100.0 * (total - counts["unannotated"]) / total if total else 0.0
            lowest = min(lowest, annotated)
            if annotated < ANNOTATED_PCT:
                failures.append(("power-activity", f"{case}: {part} has activity on {annotated:.1f}% of its pins"))

        sram = 0.0
        enabled = 0
        for path, master in inputs["srams"].items():
            if path not in data["enables"]:
                failures.append(("power-input", f"{case}: no chip enable for {path}"))
                continue
            fraction, toggles = data["enables"][path]
            if fraction > 0.0 or toggles > 0:
                enabled += 1
            sram += SRAM_MW[master] * (fraction + (1.0 - fraction) * SRAM_DISABLED)
        if len(data["enables"]) != SRAM_COUNT:
            failures.append(("power-input", f"{case}: {len(data['enables'])} SRAM enables in the window"))

        figures[f"power_{case}_cell_mw"] = cell[case]
        figures[f"power_{case}_top_cell_mw"] = top
        figures[f"power_{case}_tiles_cell_mw"] = tiles
        figures[f"power_{case}_sram_mw"] = sram
        figures[f"power_{case}_total_mw"] = cell[case] + sram
        figures[f"power_{case}_srams_enabled"] = enabled
        figures[f"power_{case}_annotated_pct"] = lowest

    if cell.get("full", 0.0) <= 0.0:
        failures.append(("power-input", "no full-load power"))
        return figures, failures
    for case, budget in BUDGET_PCT.items():
        ratio = 100.0 * cell[case] / cell["full"]
        figures[f"power_{case}_ratio_pct"] = ratio
        if ratio > budget:
            failures.append((f"power-{case}", f"{case} standard-cell power is {ratio:.1f}% of full load, above {budget:g}%"))
    if figures["power_idle_srams_enabled"] > 0:
        names = [path for path, (fraction, toggles) in inputs["runs"]["idle"]["enables"].items() if fraction or toggles]
        failures.append(("power-idle-sram", f"{len(names)} SRAMs enabled while idle: {' '.join(names)}"))
    return figures, failures


def report(figures, failures, pending, out=None):
    lines = []
    for name, value in figures.items():
        lines.append(f"{name} {value:g}" if isinstance(value, int) else f"{name} {value:.3f}")
    for line in lines:
        print(line)
    if out:
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    status = 0
    for key, text in failures:
        # the keys of a budget can be listed as open; a check that could not run never is
        listed = key in pending and key not in ("power-input", "power-activity")
        print(("open  " if listed else "FAIL  ") + f"{key}: {text}")
        if not listed:
            status = 1
    return status


# each bad input and the failure that must follow from it
def bad_inputs(inputs):
    srams = list(inputs["srams"])

    def idle_sram(data):
        data["runs"]["idle"]["enables"][srams[0]] = (0.02, 4)

    def idle_budget(data):
        full = sum(data["runs"]["full"]["parts"][tile]["power"]["Sequential"] for tile in TILES)
        data["runs"]["idle"]["parts"]["u_tile3"]["power"]["Sequential"] += full

    def quarter_budget(data):
        for tile in TILES:
            data["runs"]["quarter"]["parts"][tile] = copy.deepcopy(data["runs"]["full"]["parts"][tile])

    def unannotated(data):
        counts = data["runs"]["full"]["parts"]["top"]["annotation"]
        counts["unannotated"] = sum(counts.values())

    def lost_sram(data):
        del data["runs"]["quarter"]["enables"][srams[-1]]

    return [("an SRAM enabled while idle", idle_sram, "power-idle-sram"),
            ("idle tiles at full-load sequential power", idle_budget, "power-idle"),
            ("quarter-rate tiles at full load", quarter_budget, "power-quarter"),
            ("half the top's pins without activity", unannotated, "power-activity"),
            ("an SRAM missing from the quarter window", lost_sram, "power-input")]


def bad_files(folder, netlist):
    # a report without its total group and a missing report must stop the check
    scratch = os.path.join(folder, "bad_input")
    os.makedirs(scratch, exist_ok=True)
    victim = "workload_u_tile5.json"
    with open(os.path.join(folder, victim)) as handle:
        text = handle.read()
    for entry in os.listdir(folder):
        if entry.endswith((".json", ".annotation", ".tsv")) and entry != victim:
            target = os.path.join(scratch, entry)
            if os.path.lexists(target):
                os.remove(target)
            os.symlink(os.path.abspath(os.path.join(folder, entry)), target)

    cases = []
    target = os.path.join(scratch, victim)
    for name, bad in (("a report without its total", text.replace('"Total"', '"Sum"')), ("a missing report", None)):
        if os.path.lexists(target):
            os.remove(target)
        if bad is not None:
            with open(target, "w") as handle:
                handle.write(bad)
        try:
            read_inputs(scratch, netlist)
            cases.append((name, None))
        except InputError as error:
            cases.append((name, str(error)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the power reports, annotation counts and enables")
    parser.add_argument("--netlist", required=True, help="the top's final netlist, for the SRAM instances")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--figures", help="file for the figures")
    parser.add_argument("--bad-input", action="store_true",
                        help="feed the check bad inputs made from the real ones; passes only if each one fails")
    args = parser.parse_args()

    try:
        inputs = read_inputs(args.dir, args.netlist)
    except InputError as error:
        print(f"FAIL  power-input: {error}")
        sys.exit(1)

    if not args.bad_input:
        figures, failures = evaluate(inputs)
        sys.exit(report(figures, failures, read_pending(args.pending), args.figures))

    missed = 0
    for name, edit, key in bad_inputs(inputs):
        data = copy.deepcopy(inputs)
        edit(data)
        print(f"bad input: {name}")
        figures, failures = evaluate(data)
        status = report({}, failures, set())
        if status == 0 or key not in [failure[0] for failure in failures]:
            print(f"bad input passed or failed without {key}: {name}")
            missed += 1
    for name, error in bad_files(args.dir, args.netlist):
        print(f"bad input: {name}")
        if error is None:
            print(f"bad input passed: {name}")
            missed += 1
        else:
            print(f"FAIL  power-input: {error}")
    print("every bad input failed, as it must" if missed == 0 else f"{missed} bad inputs passed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
