#!/usr/bin/env python3
"""Setup and hold of the whole block timed flat, the tiles' own netlists under the top, at SS and FF."""

import argparse
import json
import math
import os
import re
import sys

TILE_COPIES = 8
SESSIONS = {"slow": ("setup", "max"), "fast": ("hold", "min")}
SHOWN = 5


class ReadError(Exception):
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


def read_figures(path):
    if not os.path.exists(path):
        raise ReadError(f"{path} is missing: the session did not run or did not finish")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["end"]:
                figures["end"] = True
                continue
            if len(words) != 2:
                raise ReadError(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            figures[words[0]] = words[1]
    if "end" not in figures:
        raise ReadError(f"{path} has no end line: the session stopped while writing it")
    return figures


def number(figures, key, path):
    if key not in figures:
        raise ReadError(f"{path} has no {key}")
    try:
        value = float(figures[key])
    except ValueError:
        raise ReadError(f"{path}: {key} is '{figures[key]}', not a number")
    if math.isnan(value):
        raise ReadError(f"{path}: {key} is not a number")
    return value


def region(pin):
    match = re.match(r"(u_tile\d+)/", pin)
    return match.group(1) if match else "top"


def read_paths(path):
    if not os.path.exists(path):
        raise ReadError(f"{path} is missing")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise ReadError(f"{path}: {error}")
    if "checks" not in report:
        raise ReadError(f"{path} has no list of checks")
    paths = []
    for check in report["checks"]:
        try:
            pins = [point["pin"] for point in check["source_path"]]
            start, end = check["startpoint"], check["endpoint"]
            slack = float(check["slack"]) * 1e12
        except (KeyError, TypeError, ValueError) as error:
            raise ReadError(f"{path}: a check without {error}")
        regions = []
        for pin in [start] + pins + [end]:
            if not regions or regions[-1] != region(pin):
                regions.append(region(pin))
        paths.append({"slack": slack, "start": start, "end": end, "regions": regions})
    return sorted(paths, key=lambda p: p["slack"])


def describe(path):
    crossing = " to ".join(path["regions"])
    return f"{path['slack']:.1f} ps from {path['start']} to {path['end']} ({crossing})"


def measure(folder, bad=None):
    figures = []
    failures = []
    lines = []
    for corner, (kind, side) in SESSIONS.items():
        base = os.path.join(folder, f"flat_{corner}")
        session = read_figures(base + ".figures")
        if bad == "missing" and corner == "fast":
            session.pop(f"{kind}_wns")
        tiles = number(session, "tiles", base + ".figures")
        if tiles != TILE_COPIES:
            failures.append((None, f"{corner}: {tiles:g} tiles timed, not {TILE_COPIES}"))
        unannotated = number(session, "unannotated", base + ".figures")
        loaded = number(session, "unannotated_loaded", base + ".figures")
        wns = number(session, f"{kind}_wns", base + ".figures")
        tns = number(session, f"{kind}_tns", base + ".figures")
        if bad == "late" and corner == "slow":
            wns -= 1000.0
        paths = read_paths(base + ".paths.json")
        boundary = read_paths(base + ".boundary.json")
        inside = read_paths(base + ".tiles.json")
        crossing = [p for p in paths + boundary if len(p["regions"]) > 1]
        if not paths or not inside or not crossing:
            raise ReadError(f"{base}: no path in paths.json, tiles.json or across the tile edge")
        figures += [
            (f"flat_{kind}_wns", wns),
            (f"flat_{kind}_tns", tns),
            (f"flat_{kind}_boundary_wns", min(p["slack"] for p in crossing)),
            (f"flat_{kind}_tile_end_wns", inside[0]["slack"]),
            (f"flat_{kind}_failing_endpoints", int(number(session, f"{kind}_failing", base + ".figures"))),
            (f"flat_{corner}_unannotated", int(unannotated)),
            (f"flat_{corner}_unannotated_loaded", int(loaded)),
            (f"flat_{corner}_instances", int(number(session, "instances", base + ".figures"))),
        ]
        # the path report gives four digits, so a large slack can only be matched to its first digits
        if bad is None and abs(paths[0]["slack"] - wns) > max(0.5, 0.002 * abs(wns)):
            failures.append((None, f"{corner}: worst reported path {paths[0]['slack']:.1f} ps "
                                   f"against a worst slack of {wns:.1f} ps"))
        if loaded:
            failures.append((None, f"{corner}: {loaded:g} drivers with loads have no parasitics"))
        if wns < 0:
            failures.append((f"flat-{kind}", f"{kind} slack {wns:.1f} ps, TNS {tns:.1f} ps at {corner}"))
        for path in paths[:SHOWN]:
            lines.append(f"{kind} path {describe(path)}")
        for path in inside[:2]:
            lines.append(f"{kind} tile path {describe(path)}")
        seen = set()
        for path in sorted(crossing, key=lambda p: p["slack"])[:SHOWN]:
            if (path["start"], path["end"]) not in seen:
                seen.add((path["start"], path["end"]))
                lines.append(f"{kind} boundary path {describe(path)}")
    return figures, failures, lines


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Reads flat_slow.* and flat_fast.* (figures, paths.json, boundary.json, tiles.json) that "
               "flow/lib/flat_timing.tcl "
               "writes into the measurement folder, and signoff/pending for the keys flat-setup and flat-hold.")
    parser.add_argument("--folder", required=True, help="measurement folder of the flat sessions")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--bad-input", choices=("missing", "late"),
                        help="drop the hold slack from the FF figures, or make setup 1 ns late with no open misses: "
                             "the check must fail")
    args = parser.parse_args()

    pending = set() if args.bad_input else read_pending(args.pending)
    try:
        figures, failures, lines = measure(args.folder, args.bad_input)
    except (OSError, ReadError) as error:
        print(f"FAIL  could not read the flat timing: {error}")
        if args.bad_input == "missing":
            print("bad input: the check failed, as it must")
            sys.exit(0)
        sys.exit(1)
    for name, value in figures:
        print(f"{name} {value:.1f}" if isinstance(value, float) else f"{name} {value}")
    for line in lines:
        print(line)
    status = 0
    for key, text in failures:
        listed = key in pending
        print(("open  " if listed else "FAIL  ") + (f"{key}: " if key else "") + text)
        if not listed:
            status = 1
    if args.bad_input:
        caught = args.bad_input == "late" and any(k == "flat-setup" for k, t in failures)
        print("bad input: the check failed, as it must" if caught else "bad input: the check passed it")
        sys.exit(0 if caught else 1)
    sys.exit(status)


if __name__ == "__main__":
    main()
