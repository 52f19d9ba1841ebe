#!/usr/bin/env python3
"""Take the activity of a window as the difference of two SAIF files that opened together, one closed at the
window's start and one at its end. Named instances can go to files of their own, and the chip enables of the
SRAMs are listed."""

import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")

# the pins of the kit's SRAM views
SRAM_PINS = {"ce_in", "we_in", "addr_in", "wd_in", "rd_out"}


def fail(message):
    sys.exit(f"saif_window: {message}")


class Window:
    def __init__(self, out, splits):
        self.out = out
        self.splits = splits
        self.header = []
        self.stack = []
        self.split = None
        self.duration = None
        self.nets = 0
        self.enables = []
        self.pins = {}

    def path(self):
        return "/".join(name for name in self.stack if name is not None)

    def depth(self):
        return sum(1 for name in self.stack if name is not None)

    def write(self, line):
        if self.depth() == 0:
            self.header.append(line)
        if self.split is None:
            self.out.write(line)
            return
        handle, level = self.split
        handle.write(line)
        if self.depth() == level:
            self.out.write(line)

    def open_instance(self, line, name):
        self.stack.append(name)
        self.pins = {}
        path = self.path()
        if path in self.splits:
            if self.split is not None:
                fail(f"{path} lies inside another split instance")
            handle = open(self.splits.pop(path), "w")
            handle.writelines(self.header)
            self.split = (handle, self.depth())
        self.write(line)

    def close(self, number, line):
        if not self.stack:
            fail(f"line {number}: unbalanced")
        name = self.stack[-1]
        if name is not None:
            if set(self.pins) == SRAM_PINS:
                high, toggles = self.pins["ce_in"]
                self.enables.append((self.path(), high / self.duration, toggles))
            self.pins = {}
        closing = self.split is not None and name is not None and self.depth() == self.split[1]
        self.write(line)
        self.stack.pop()
        if closing:
            handle = self.split[0]
            handle.write(")\n")
            handle.close()
            self.split = None

    def line(self, number, early, late):
        match = DURATION.match(late)
        if match:
            early_match = DURATION.match(early)
            if not early_match or self.duration is not None:
                fail(f"line {number}: DURATION in one file only, or twice")
            self.duration = int(match.group(1)) - int(early_match.group(1))
            if self.duration <= 0:
                fail(f"line {number}: a window of {self.duration} ticks")
            self.write(f"(DURATION {self.duration})\n")
            return

        match = NET.match(late)
        if match:
            early_match = NET.match(early)
            if self.duration is None or not early_match or early_match.group(2) != match.group(2):
                fail(f"line {number}: the two files differ")
            indent, name = match.group(1), match.group(2)
            high = int(match.group(4)) - int(early_match.group(4))
            toggles = int(match.group(5)) - int(early_match.group(5))
            if high < 0 or toggles < 0 or high > self.duration:
                fail(f"line {number}: {name} is high for {high} ticks with {toggles} toggles")
            self.write(f"{indent}({name} (T0 {self.duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
            self.nets += 1
            base = name.split("\\[")[0]
            if base in SRAM_PINS:
                self.pins.setdefault(base, (high, toggles))
            return

        if early != late:
            fail(f"line {number}: the two files differ")
        match = INSTANCE.match(late)
        if match:
            self.open_instance(late, match.group(1))
            return
        change = late.count("(") - late.count(")")
        if change == -1 and late.strip() == ")":
            self.close(number, late)
            return
        if change not in (0, 1):
            fail(f"line {number}: not read: {late.strip()[:60]}")
        self.write(late)
        if change == 1:
            self.stack.append(None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="SAIF closed at the window's start")
    parser.add_argument("through", help="SAIF closed at the window's end")
    parser.add_argument("--out", required=True, help="SAIF of the window, less what goes to --split files")
    parser.add_argument("--split", action="append", default=[],
                        help="PATH=FILE: the instance at PATH goes whole to FILE; --out keeps its own nets")
    parser.add_argument("--enables", required=True, help="table of the SRAM chip enables over the window")
    args = parser.parse_args()

    splits = dict(item.split("=", 1) for item in args.split)
    with open(args.before) as before, open(args.through) as through, open(args.out, "w") as out:
        window = Window(out, dict(splits))
        number = 0
        for number, (early, late) in enumerate(zip(before, through), 1):
            window.line(number, early, late)
        if before.readline() or through.readline():
            fail("the two files differ in length")
    if window.stack:
        fail("a file ends inside a scope")
    if window.duration is None or window.nets == 0:
        fail("no DURATION or no nets")
    if window.splits:
        fail("no instance at " + " ".join(sorted(window.splits)))

    with open(args.enables, "w") as table:
        table.write("instance\tenabled\ttoggles\n")
        for path, fraction, toggles in window.enables:
            table.write(f"{path}\t{fraction:.6f}\t{toggles}\n")
    print(f"{window.nets} nets over {window.duration} ticks, {len(window.enables)} SRAMs, {len(splits)} split files")


if __name__ == "__main__":
    main()
