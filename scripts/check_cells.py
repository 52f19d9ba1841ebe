#!/usr/bin/env python3
"""Share of flops behind clock gates and share of SLVT cells over both levels of the block."""

import argparse
import glob
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

TILE_COPIES = 8
MIN_GATED = 0.95
MAX_SLVT = 0.32

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_")
MACRO = re.compile(r"^fake(ram|regfile)")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def scalar(expression):
    """The net of a connection made of one name or one bit; None for buses, constants and concatenations."""
    if len(expression) == 1 and expression[0][0] == "name":
        return expression[0][1]
    if (len(expression) == 4 and expression[0][0] == "name" and expression[1] == ("mark", "[")
            and expression[2][0] == "number" and expression[3] == ("mark", "]")):
        return f"{expression[0][1]}[{expression[2][1]}]"
    return None


def read_netlist(path):
    """Modules of a structural Verilog netlist, by name."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    module = None
    position = 0

    def statement():
        nonlocal position
        start = position
        depth = 0
        while position < len(stream):
            token = stream[position]
            position += 1
            if token == ("mark", "("):
                depth += 1
            elif token == ("mark", ")"):
                depth -= 1
            elif token == ("mark", ";") and depth == 0:
                return stream[start:position - 1]
        raise NetlistError(f"{path}: statement without its semicolon")

    while position < len(stream):
        kind, word = stream[position]
        if module is None:
            if (kind, word) != ("name", "module"):
                raise NetlistError(f"{path}: '{word}' outside a module")
            words = statement()
            if len(words) < 2 or words[1][0] != "name":
                raise NetlistError(f"{path}: module without a name")
            module = Module(words[1][1])
            modules[module.name] = module
            continue
        if (kind, word) == ("name", "endmodule"):
            module = None
            position += 1
            continue
        words = statement()
        head = words[0][1] if words else ""
        if head in ("input", "output", "inout"):
            names = [w[1] for w in strip_ranges(words[1:]) if w[0] == "name" and w[1] not in ("wire", "reg")]
            for name in names:
                module.ports[name] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            split = words.index(("mark", "=")) if ("mark", "=") in words else -1
            if split < 0:
                raise NetlistError(f"{path}: assign without '=' in {module.name}")
            module.assigns.append((scalar(words[1:split]), scalar(words[split + 1:])))
        else:
            module.instances.append(instance(path, module, words))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def strip_ranges(words):
    kept = []
    depth = 0
    for word in words:
        if word == ("mark", "["):
            depth += 1
        elif word == ("mark", "]"):
            depth -= 1
        elif depth == 0:
            kept.append(word)
    return kept


def instance(path, module, words):
    if len(words) < 3 or words[0][0] != "name":
        raise NetlistError(f"{path}: unreadable statement in {module.name}: {' '.join(w[1] for w in words[:6])}")
    master = words[0][1]
    position = 1
    if words[position] == ("mark", "#"):
        depth = 0
        while True:
            position += 1
            if words[position] == ("mark", "("):
                depth += 1
            elif words[position] == ("mark", ")"):
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    if words[position][0] != "name" or words[position + 1] != ("mark", "("):
        raise NetlistError(f"{path}: unreadable instance of {master} in {module.name}")
    name = words[position][1]
    body = words[position + 2:-1]
    if words[-1] != ("mark", ")"):
        raise NetlistError(f"{path}: instance {name} does not close its pin list")
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ("mark", ","):
            index += 1
            continue
        if body[index] != ("mark", ".") or body[index + 1][0] != "name" or body[index + 2] != ("mark", "("):
            raise NetlistError(f"{path}: instance {name} connects its pins by position")
        pin = body[index + 1][1]
        index += 3
        depth = 1
        start = index
        while depth:
            if body[index] == ("mark", "("):
                depth += 1
            elif body[index] == ("mark", ")"):
                depth -= 1
            index += 1
        pins[pin] = scalar(body[start:index - 1])
    return master, name, pins


def read_outputs(paths):
    """Output pins of each LEF macro."""
    outputs = {}
    master = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and master and pin:
                    outputs[master].add(pin)
    return outputs


def platform_lefs():
    paths = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef")))
    if len(paths) < 3:
        raise NetlistError(f"no cell LEFs under {PLATFORM}/lef")
    return paths


class Level:
    """One level of the block: its flops, each traced back to a port through buffers and clock gates."""

    def __init__(self, module, outputs):
        self.module = module
        self.driver = {}
        self.assigned = {}
        for port, direction in module.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        for master, name, pins in module.instances:
            for pin in outputs.get(master, ()):
                net = pins.get(pin)
                if net is not None:
                    self.driver[net] = ("cell", name, master)
        for target, source in module.assigns:
            if target is not None and source is not None:
                self.assigned[target] = source
        self.pins = {name: pins for master, name, pins in module.instances}
        self.traced = {}

    def trace(self, net):
        """(gated, root) for a clock net: root is the port it comes from, or where the walk stopped."""
        chain = []
        found = (False, "clock walk too deep")
        for _ in range(256):
            if net in self.traced:
                found = self.traced[net]
                break
            if net is None:
                found = (False, "unconnected")
                break
            if net in self.assigned:
                chain.append((net, False))
                net = self.assigned[net]
                continue
            term = self.driver.get(net)
            if term is None:
                found = (False, f"undriven net {net}")
                break
            kind, name, master = term
            if kind == "port":
                found = (False, name)
                break
            if CLOCK_GATE.match(master):
                chain.append((net, True))
                net = self.pins[name].get("CLK")
            elif PASSING.match(master):
                chain.append((net, False))
                net = self.pins[name].get("A")
            else:
                found = (False, f"{master} {name}")
                break
        gated, root = found
        for net, gate in reversed(chain):
            gated = gated or gate
            self.traced[net] = (gated, root)
        return gated, root

    def flops(self):
        return [(name, pins) for master, name, pins in self.module.instances if FLOP.match(master)]


def count_cells(module, known_blocks):
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    unknown = []
    for master, name, pins in module.instances:
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = STANDARD.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        elif not (MACRO.match(master) or master in known_blocks):
            unknown.append(master)
    return counts, physical, unknown


def gate_share(tile, top, tile_name):
    """Flops behind a clock gate at each level and over the block, each tile copy behind its own root gate."""
    tile_flops = tile.flops()
    tile_behind = {}
    for name, pins in tile_flops:
        gated, root = tile.trace(pins.get("CLK"))
        tile_behind[name] = (gated, root)
    tile_ports = {root for gated, root in tile_behind.values() if root in tile.module.ports}

    top_flops = top.flops()
    top_gated = 0
    untraced = []
    for name, pins in top_flops:
        gated, root = top.trace(pins.get("CLK"))
        top_gated += gated
        if root not in top.module.ports:
            untraced.append(f"{name}: {root}")

    copies = [(name, pins) for master, name, pins in top.module.instances if master == tile_name]
    block_gated = top_gated
    copy_figures = {}
    for copy, pins in copies:
        entry = {port: top.trace(pins.get(port)) for port in tile_ports}
        gated = 0
        for name, (inside, root) in tile_behind.items():
            if root in entry:
                above, top_root = entry[root]
                gated += inside or above
                if top_root not in top.module.ports:
                    untraced.append(f"{copy}/{name}: {top_root}")
            else:
                gated += inside
                untraced.append(f"{copy}/{name}: {root}")
        copy_figures[copy] = gated
        block_gated += gated
    tile_own = sum(g for g, r in tile_behind.values())
    return {
        "tile_flops": len(tile_flops),
        "tile_own": tile_own,
        "top_flops": len(top_flops),
        "top_gated": top_gated,
        "copies": copy_figures,
        "block_flops": len(top_flops) + len(tile_flops) * len(copies),
        "block_gated": block_gated,
        "untraced": untraced,
    }


def share(part, whole):
    return part / whole if whole else float("nan")


def damage(modules, kind):
    """Bad inputs: every clock gate of both levels made a buffer, or every tile cell made SLVT."""
    for module in modules if kind == "gates" else modules[:1]:
        changed = []
        for master, name, pins in module.instances:
            if kind == "gates" and CLOCK_GATE.match(master):
                pins = {"A": pins.get("CLK"), "Y": pins.get("GCLK")}
                master = "BUFx4_ASAP7_75t_R"
            elif kind == "slvt" and STANDARD.search(master):
                master = STANDARD.sub("_ASAP7_75t_SL", master)
            changed.append((master, name, pins))
        module.instances = changed


def measure(tile_path, top_path, tile_name, bad=None):
    lefs = platform_lefs()
    outputs = read_outputs(lefs)
    tile_modules = read_netlist(tile_path)
    if tile_name not in tile_modules:
        raise NetlistError(f"{tile_path} holds no module {tile_name}")
    top_modules = read_netlist(top_path)
    tops = [m for m in top_modules.values() if m.name != tile_name]
    if len(tops) != 1:
        raise NetlistError(f"{top_path} holds {len(tops)} modules besides {tile_name}, not one")
    tile_module, top_module = tile_modules[tile_name], tops[0]
    if bad:
        damage([tile_module, top_module], bad)
    outputs[tile_name] = {p for p, d in tile_module.ports.items() if d == "output"}

    failures = []
    figures = []
    gates = gate_share(Level(tile_module, outputs), Level(top_module, outputs), tile_name)
    copies = len(gates["copies"])
    if copies != TILE_COPIES:
        failures.append(f"{copies} tile copies in {top_module.name}, not {TILE_COPIES}")
    figures += [
        ("flops_top", gates["top_flops"]),
        ("flops_tile", gates["tile_flops"]),
        ("flops_block", gates["block_flops"]),
        ("gated_share_top", share(gates["top_gated"], gates["top_flops"])),
        ("gated_share_tile_own", share(gates["tile_own"], gates["tile_flops"])),
    ]
    for copy, gated in sorted(gates["copies"].items()):
        figures.append((f"gated_share_{copy}", share(gated, gates["tile_flops"])))
    block_gated = share(gates["block_gated"], gates["block_flops"])
    figures.append(("gated_share_block", block_gated))
    figures.append(("flops_untraced", len(gates["untraced"])))
    if not gates["tile_flops"] or not gates["top_flops"]:
        failures.append("a level without flops: the netlist was not read as it should be")
    if not block_gated >= MIN_GATED:
        failures.append(f"gated share {block_gated:.4f} below {MIN_GATED}")

    tile_counts, tile_physical, tile_unknown = count_cells(tile_module, {tile_name})
    top_counts, top_physical, top_unknown = count_cells(top_module, {tile_name})
    for master in sorted(set(tile_unknown + top_unknown)):
        failures.append(f"unknown cell {master}")
    tile_total = sum(tile_counts.values())
    top_total = sum(top_counts.values())
    block_slvt = top_counts["SL"] + copies * tile_counts["SL"]
    block_total = top_total + copies * tile_total
    slvt = {
        "top": share(top_counts["SL"], top_total),
        "tile": share(tile_counts["SL"], tile_total),
        "block": share(block_slvt, block_total),
    }
    figures += [
        ("cells_top", top_total),
        ("cells_tile", tile_total),
        ("cells_block", block_total),
        ("cells_physical_top", top_physical),
        ("cells_physical_tile", tile_physical),
        ("slvt_cells_block", block_slvt),
    ]
    for level in ("top", "tile", "block"):
        figures.append((f"slvt_share_{level}", slvt[level]))
        if not slvt[level] <= MAX_SLVT:
            failures.append(f"SLVT share of the {level} {slvt[level]:.4f} above {MAX_SLVT}")
    return figures, failures, gates["untraced"]


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Reads the final netlists of the tile and the top (final.v) and the platform's cell and SRAM LEFs "
               "for the cells' output pins.")
    parser.add_argument("--tile", required=True, help="final netlist of the tile")
    parser.add_argument("--top", required=True, help="final netlist of the top, with the tile as an instance")
    parser.add_argument("--tile-module", default="sse_tile")
    parser.add_argument("--bad-input", choices=("gates", "slvt"),
                        help="read every clock gate as a buffer, or every tile cell as SLVT: the check must fail")
    args = parser.parse_args()

    try:
        figures, failures, untraced = measure(args.tile, args.top, args.tile_module, args.bad_input)
    except (OSError, NetlistError, IndexError, KeyError, ValueError) as error:
        print(f"FAIL  could not read the netlists: {error}")
        sys.exit(1)
    for name, value in figures:
        print(f"{name} {value:.4f}" if isinstance(value, float) else f"{name} {value}")
    for text in untraced[:10]:
        print(f"untraced {text}")
    for text in failures:
        print(f"FAIL  {text}")
    if args.bad_input:
        caught = any(("gated share" if args.bad_input == "gates" else "SLVT share") in t for t in failures)
        print("bad input: the check failed, as it must" if caught else "bad input: the check passed it")
        sys.exit(0 if caught else 1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
