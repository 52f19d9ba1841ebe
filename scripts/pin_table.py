#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import textwrap
from decimal import ROUND_HALF_UP, Decimal

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
BUS = re.compile(r"(.+)\[(\d+):(\d+)\]$")
BIT = re.compile(r"(.+)\[\d+\]$")


class TableError(Exception):
    pass


def parse_pin(words):
    name = words[1].replace("\\", "") if len(words) > 1 else "?"
    direction, layers, places = None, [], []
    try:
        for i, word in enumerate(words):
            if i == 0 or words[i - 1] != "+":
                continue
            if word == "DIRECTION":
                direction = DIRECTIONS[words[i + 1]]
            elif word in ("LAYER", "POLYGON"):
                layers.append(words[i + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                if words[i + 1] != "(" or words[i + 4] != ")":
                    raise ValueError
                places.append((int(words[i + 2]), int(words[i + 3])))
    except (IndexError, KeyError, ValueError):
        raise TableError(f"cannot parse pin {name}: {' '.join(words)}")
    if words[0] != "-" or direction is None or not layers or not places:
        raise TableError(f"cannot parse pin {name}: it needs a direction, a layer and a placed location")
    return name, {"direction": direction, "layers": layers, "places": places}


def read_def(path):
    units = die = declared = None
    pins = {}
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                name, pin = parse_pin(statement[:-1])
                pins[name] = pin
                statement = []
        else:
            raise TableError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise TableError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA line before PINS")
    if len(pins) != declared:
        raise TableError(f"{path}: PINS declares {declared} pins but {len(pins)} were read")
    return units, die, pins


def match(pins, item):
    bus = BUS.match(item)
    if bus:
        base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
        names = [f"{base}[{i}]" for i in range(min(first, last), max(first, last) + 1)]
        missing = [name for name in names if name not in pins]
        if missing:
            raise TableError(f"{item}: no pin {missing[0]}")
        return names
    names = [name for name in pins
             if name == item or fnmatch.fnmatchcase(BIT.sub(r"\1", name), item)]
    if not names:
        raise TableError(f"no pin matches {item}")
    return names


def layer_order(layer):
    digits = re.sub(r"\D", "", layer)
    return (int(digits) if digits else 0, layer)


class Group:
    def __init__(self, spec, mode, units, die, pins):
        self.label, _, ports = spec.rpartition("=")
        self.items = [item.strip() for item in ports.split(",") if item.strip()]
        if not self.items:
            raise TableError(f"empty port group: {spec!r}")
        self.mode = mode
        self.units, self.die, self.pins = units, die, pins
        self.members = {item: match(pins, item) for item in self.items}
        self.names = list(dict.fromkeys(n for names in self.members.values() for n in names))
        for name in self.names:
            pin = pins[name]
            if len(set(pin["layers"])) > 1 or len(pin["places"]) > 1:
                raise TableError(f"pin {name} has more than one layer or placement")
        edges = {self.edge_of(name) for name in self.names}
        if len(edges) > 1:
            raise TableError(f"group {ports} spans the {' and '.join(sorted(edges))} edges")
        self.edge = edges.pop()
        self.axis = "x" if self.edge in ("south", "north") else "y"

    def edge_of(self, name):
        x, y = self.pins[name]["places"][0]
        x0, y0, x1, y1 = self.die
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distance, key=distance.get)

    def um(self, value):
        return str((Decimal(value) / self.units).quantize(Decimal("0.1"), rounding=ROUND_HALF_UP))

    def span(self, names):
        index = 0 if self.axis == "x" else 1
        values = sorted(self.pins[name]["places"][0][index] for name in names)
        low, high = self.um(values[0]), self.um(values[-1])
        return low if low == high else f"{low} to {high}"

    def layer_counts(self, names):
        counts = {}
        for name in names:
            layer = self.pins[name]["layers"][0]
            counts[layer] = counts.get(layer, 0) + 1
        return dict(sorted(counts.items(), key=lambda entry: layer_order(entry[0])))

    def layer(self):
        if self.mode == "each":
            return ", ".join(" and ".join(self.layer_counts(self.members[item])) for item in self.items)
        counts = self.layer_counts(self.names)
        layers = list(counts)
        if len(layers) == 1:
            return layers[0]
        if self.mode == "names":
            return ", ".join(layers[:-1]) + " and " + layers[-1]
        return ", ".join(f"{layer} ({count} {'bit' if count == 1 else 'bits'})"
                         for layer, count in counts.items())

    def position(self):
        if self.mode == "each":
            return ", ".join(self.span(self.members[item]) for item in self.items)
        return self.span(self.names)

    def ports(self):
        return ", ".join(f"``{item}``" for item in self.items)

    def cells(self, style):
        if style == "port":
            directions = sorted({self.pins[name]["direction"] for name in self.names})
            return [self.ports(), ", ".join(directions), str(len(self.names)), self.layer(), self.position()]
        if style == "group":
            return [self.ports(), self.edge, self.layer(), f"{self.axis} {self.position()}"]
        bits = f" ({len(self.names)})" if len(self.names) > 1 else ""
        return [self.label, self.ports() + bits, self.layer(), self.position()]


def row(cells):
    lines = []
    for index, cell in enumerate(cells):
        first = "   * - " if index == 0 else "     - "
        lines.append(textwrap.fill(cell, width=80, initial_indent=first, subsequent_indent=" " * 7,
                                   break_long_words=False, break_on_hyphens=False) if cell else first.rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Print list-table rows of pin positions from the PINS section of a routed DEF.",
        epilog="SPEC is [LABEL=]PORT[,PORT...]. A PORT is a port name, a bus range such as scan_out[95:0] "
               "or a pattern such as ctl_*, and a bus name stands for all its bits. Rows come out in the "
               "order of the group options.")
    parser.add_argument("def_path", metavar="DEF", help="routed DEF")
    parser.add_argument("--style", choices=("port", "group", "tile"), default="port",
                        help="port: port, dir, width, layer, position; group: ports, edge, layer, axis and "
                             "position; tile: label, ports and bit count, layer, position (default port)")
    parser.add_argument("-g", "--group", dest="groups", action="append", default=[], metavar="SPEC",
                        type=lambda spec: (spec, "counts"),
                        help="one row for these ports, with the bit count of each layer")
    parser.add_argument("--names", dest="groups", action="append", metavar="SPEC",
                        type=lambda spec: (spec, "names"),
                        help="one row for these ports, with the layers named but not counted")
    parser.add_argument("--each", dest="groups", action="append", metavar="SPEC",
                        type=lambda spec: (spec, "each"),
                        help="one row for these ports, with the layer and position of each port in turn")
    args = parser.parse_args()
    if not args.groups:
        parser.error("give at least one port group")

    try:
        units, die, pins = read_def(args.def_path)
        groups = [Group(spec, mode, units, die, pins) for spec, mode in args.groups]
        if args.style == "tile" and not all(group.label for group in groups):
            raise TableError("the tile style needs a LABEL= in every group")
    except OSError as error:
        sys.exit(f"pin_table.py: {error.filename}: {error.strerror}")
    except TableError as error:
        sys.exit(f"pin_table.py: {error}")
    except (ValueError, IndexError) as error:
        sys.exit(f"pin_table.py: {args.def_path}: cannot read the header or PINS section ({error})")
    print("\n".join(row(group.cells(args.style)) for group in groups))


if __name__ == "__main__":
    main()
