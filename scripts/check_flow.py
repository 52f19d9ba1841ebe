#!/usr/bin/env python3
"""Fail on negative slack, router violations or a missing stage unless signoff/pending lists the miss."""

import argparse
import os
import sys

STAGES = ("2_floorplan", "3_place", "4_cts", "5_route", "6_final")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def violations(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


def check(block, folder, last, pending):
    failures = []
    reached = [s for s in STAGES if os.path.exists(os.path.join(folder, f"{s}.figures"))]
    if not reached:
        return [(f"flow-{block}-stage", "no stage finished")]
    stage = reached[-1]
    if STAGES.index(stage) < STAGES.index(last):
        failures.append((f"flow-{block}-stage", f"reached {stage}, not {last}"))
    figures = read_figures(os.path.join(folder, f"{stage}.figures"))
    print(f"{block}: {stage} " + " ".join(f"{k} {v:g}" for k, v in figures.items()))
    if figures.get("wns", 0.0) < 0.0:
        failures.append((f"flow-{block}-setup", f"setup slack {figures['wns']:.1f} ps at {stage}"))
    if figures.get("hold", 0.0) < 0.0:
        failures.append((f"flow-{block}-hold", f"hold slack {figures['hold']:.1f} ps at {stage}"))
    for report in ("route_drc.rpt", "eco_drc.rpt"):
        count = violations(os.path.join(folder, report))
        if count:
            failures.append((f"flow-{block}-drc", f"{count} router violations in {report}"))
    return [(key, text) for key, text in failures]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", action="append", required=True, help="NAME=FOLDER")
    parser.add_argument("--last", default="6_final", choices=STAGES, help="the stage every block must reach")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    status = 0
    for item in args.block:
        block, folder = item.split("=", 1)
        for key, text in check(block, folder, args.last, pending):
            listed = key in pending
            print(("open  " if listed else "FAIL  ") + f"{key}: {text}")
            if not listed:
                status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
