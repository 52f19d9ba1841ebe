#!/usr/bin/env python3
"""Final DEF and netlist of each level against the SHA-256 recorded for a release."""

import argparse
import hashlib
import os
import re
import sys


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def compare(args):
    rows = []
    with open(args.record) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                recorded, path = line.split()
                rows.append((recorded, path))
    if not rows:
        print(f"CANNOT RUN: {args.record} holds no hashes")
        sys.exit(2)

    moved = 0
    for recorded, path in rows:
        full = os.path.join(args.build, path)
        if not os.path.isfile(full):
            print(f"CANNOT RUN: {full} is missing")
            sys.exit(2)
        built = digest(full)
        moved += built != recorded
        print(f"{path}: recorded {recorded}, built {built}, {'same' if built == recorded else 'DIFFERS'}")
    if moved:
        print(f"FAULT: {moved} of {len(rows)} files differ from {args.record}")
        sys.exit(1)
    print(f"pass: {len(rows)} files equal {args.record}")


def move_one(args):
    # the first placed standard cell goes one site (54 nm) to the east
    text = open(args.source).read()
    text, count = re.subn(r"(\+ PLACED \( )(\d+)( \d+ \))", lambda match: f"{match[1]}{int(match[2]) + 54}{match[3]}",
                          text, 1)
    if count != 1:
        print(f"CANNOT RUN: {args.source} has no placed instance")
        sys.exit(2)
    open(args.out, "w").write(text)
    print(f"one instance moved into {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", nargs="?", help="lines of 'SHA-256  PATH', PATH below the build folder")
    parser.add_argument("--build", default="build")
    parser.add_argument("--move-one", nargs=2, metavar=("SOURCE", "OUT"), help="write a DEF with one instance moved")
    args = parser.parse_args()
    if args.move_one:
        args.source, args.out = args.move_one
        move_one(args)
    elif args.record:
        compare(args)
    else:
        parser.error("name a record, or --move-one")


if __name__ == "__main__":
    main()
