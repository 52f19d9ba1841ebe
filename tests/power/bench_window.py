#!/usr/bin/env python3
"""Print the power window that a testbench run reports (FIGURE RUN_start_ns and RUN_end_ns), and fail on a run
that did not pass or that measured another window than a reference log."""

import argparse
import sys


def window(path, run):
    figures = {}
    lines = []
    with open(path) as handle:
        for line in handle:
            lines.append(line.rstrip("\n"))
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
    own = [line for line in lines if line.strip() and not line.startswith(("- ", "POWER "))]
    if any("BENCH FAIL" in line or line.startswith(("ERROR", "%Error")) for line in own):
        sys.exit(f"bench_window: {path} failed")
    if not own or own[-1].strip() != "BENCH PASS":
        sys.exit(f"bench_window: {path} does not end in BENCH PASS")
    try:
        start, end = figures[f"{run}_start_ns"], figures[f"{run}_end_ns"]
    except KeyError:
        sys.exit(f"bench_window: {path} prints no {run}_start_ns and {run}_end_ns")
    if end <= start:
        sys.exit(f"bench_window: {path} has an empty window")
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("run", help="workload, quarter or idle")
    parser.add_argument("--same-as", help="log of the same run whose window this one must match")
    args = parser.parse_args()

    start, end = window(args.log, args.run)
    if args.same_as:
        reference = window(args.same_as, args.run)
        if abs(start - reference[0]) > 0.11 or abs(end - reference[1]) > 0.11:
            sys.exit(f"bench_window: {args.log} measured {start}..{end} ns, {args.same_as} {reference[0]}..{reference[1]} ns")
    print(f"{start} {end}")


if __name__ == "__main__":
    main()
