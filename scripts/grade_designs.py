#!/usr/bin/env python3
"""Writes the design descriptions of a grade from those of release 1.x, with the grade's engine count."""

import argparse
import difflib
import json
import sys

BASES = {"sse_tile": "designs/sse_tile.json", "sse_top": "design.json"}


def grade_design(base, engines):
    design = json.load(open(base))
    define = f"SSE_TILE_ENGINES={engines}"
    design["defines"] = [define]
    if design.get("bench"):
        design["bench"]["defines"] = [define]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--check", action="store_true", help="compare the committed files instead of writing them")
    args = parser.parse_args()

    stale = 0
    for level, base in BASES.items():
        path = f"designs/{level}_e{args.engines}.json"
        text = grade_design(base, args.engines)
        if not args.check:
            with open(path, "w") as out:
                out.write(text)
            continue
        try:
            committed = open(path).read()
        except OSError as error:
            print(f"{path}: {error.strerror}")
            stale += 1
            continue
        if committed != text:
            print(f"{path} differs from what {base} gives:")
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True), path, base))
            stale += 1
    if args.check:
        print(f"{len(BASES) - stale} of {len(BASES)} design descriptions of the grade are current")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
