#!/usr/bin/env python3
"""Hold the placed tile and top to the floorplan and scan targets of the plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

TILE_UTILIZATION = 0.68
UTILIZATION_BAND = (0.64, 0.74)
MAX_CHANNEL_UM = 12.0
MIN_BAND_LOGIC = 0.05
MAX_CHAIN = 2000
BLOCK_RATIO = (1.5, 1.7)
SRAM_MASTERS = ("fakeram7_256x256", "fakeram_256x64", "fakeram7_128x64")
SRAM_ORIENTS = ("N", "FN")
FILL_PREFIXES = ("FILLER", "DECAP")


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.read(path)

    def read(self, path):
        section = None
        entry = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "UNITS":
                        self.units = float(words[3])
                    elif head == "DIEAREA":
                        numbers = [float(n) / self.units for n in re.findall(r"-?\d+", line)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif head == "ROW":
                        x, y = float(words[3]), float(words[4])
                        count, step = int(words[7]), float(words[11])
                        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                    elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = head
                        entry = ""
                    continue
                if head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    self.take(section, entry.strip())
                    entry = ""

    def take(self, section, entry):
        if section == "COMPONENTS":
            words = entry.split()
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if place:
                x, y = float(place.group(2)) / self.units, float(place.group(3)) / self.units
                self.components[name] = (master, x, y, place.group(4))
            else:
                self.components[name] = (master, None, None, None)
        elif section == "PINS":
            words = entry.split()
            name = unescape(words[1])
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            use = re.search(r"\+ USE (\w+)", entry)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(2)) / self.units if place else None,
                "y": float(place.group(3)) / self.units if place else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        elif section == "NETS":
            words = entry.split()
            name = unescape(words[1])
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry)]
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", entry):
                self.special_layers.add(layer)

    def core(self):
        xs = [r[0] for r in self.rows] + [r[2] for r in self.rows]
        ys = [r[1] for r in self.rows]
        return min(xs), min(ys), max(xs), max(ys) + 0.27


def unescape(name):
    return name.replace("\\", "")


def read_sizes(paths):
    sizes = {}
    master = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (.+)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip().strip("{}").strip()
    return settings


def box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Report:
    def __init__(self):
        self.failures = 0
        self.failed = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1
            self.failed.append(text)


def layer_number(name):
    return int(name[1:])


def utilization(design, sizes):
    lx, ly, ux, uy = design.core()
    area = 0.0
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith(FILL_PREFIXES) or master not in sizes:
            continue
        width, height = sizes[master]
        area += width * height
    return area / ((ux - lx) * (uy - ly))


def trace_chains(design, in_prefix, out_prefix):
    """Follow every chain from its scan input port through SI and QN pins, and the buffers between them."""
    pin_net = {}
    loads = defaultdict(list)
    for net, terms in design.nets.items():
        for component, pin in terms:
            pin_net[(component, pin)] = net
            loads[net].append((component, pin))

    def next_stops(net):
        stops = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads[current]:
                if component == "PIN":
                    if pin.startswith(out_prefix):
                        stops.append(("PIN", pin))
                    continue
                master = design.components.get(component, ("",))[0]
                if pin == "SI" or (master == "sse_tile" and pin.startswith("scan_in")):
                    stops.append((component, pin))
                elif master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                    frontier.append(pin_net.get((component, "Y")))
        return stops

    chains = {}
    for port in design.pins:
        if not port.startswith(in_prefix):
            continue
        net = pin_net.get(("PIN", port))
        flops = []
        end = None
        while net:
            stops = next_stops(net)
            if len(stops) != 1:
                end = f"{len(stops)} next stops"
                break
            component, pin = stops[0]
            if component == "PIN":
                end = pin
                break
            if pin == "SI":
                flops.append(component)
                net = pin_net.get((component, "QN"))
            else:
                flops.append((component, pin))
                net = pin_net.get((component, pin.replace("scan_in", "scan_out")))
            if len(flops) > 100000:
                break
        chains[port] = (flops, end)
    return chains


def check_tile(report, folder, settings_path, sizes, design=None):
    design = design or Design(os.path.join(folder, "placed.def"))
    settings = read_settings(settings_path)
    print(f"tile: {folder}")

    report.check(abs(float(settings["utilization"]) - TILE_UTILIZATION) < 1e-6,
                 f"floorplan utilization setting {settings['utilization']} (plan {TILE_UTILIZATION})")
    value = utilization(design, sizes)
    report.check(UTILIZATION_BAND[0] <= value <= UTILIZATION_BAND[1],
                 f"placed utilization {value:.3f} within {UTILIZATION_BAND}")

    top_layer = settings["signal_layers"].split("-")[1]
    report.check(layer_number(top_layer) <= 6, f"signal layers {settings['signal_layers']} end at M6 or below")
    report.check(max(layer_number(l) for l in design.special_layers) == 6,
                 f"supply layers {sorted(design.special_layers)} end at M6")

    die_top = design.die[3]
    wrong_side = []
    wrong_layer = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M6":
                wrong_layer.append(name)
            continue
        if pin["y"] is None or abs(pin["y"] - die_top) > 1.0:
            wrong_side.append(name)
        if pin["layer"] not in ("M3", "M5"):
            wrong_layer.append(name)
    report.check(not wrong_side, f"every signal pin on the spine (north) edge; off it: {wrong_side[:5]}")
    report.check(not wrong_layer, f"signal pins on M3 or M5 and supply pins on M6; others: {wrong_layer[:5]}")

    plain = [n for n, c in design.components.items() if c[0].startswith("DFFHQN")]
    excluded = settings["scan_exclude"].split()
    stray = [n for n in plain if not any(re.fullmatch(p.replace("*", ".*"), n) for p in excluded)]
    report.check(not stray, f"every flop but the synchronizers is a scan flop; plain flops left: {stray[:5]}")

    chains = trace_chains(design, "scan_in", "scan_out")
    ports = sum(1 for name in design.pins if name.startswith("scan_in["))
    report.check(len(chains) == ports and ports > 0, f"{len(chains)} chains for {ports} scan ports")
    lengths = []
    for port, (flops, end) in sorted(chains.items()):
        expected = port.replace("scan_in", "scan_out")
        report.check(end == expected, f"chain {port} ends at {end}, after {len(flops)} flops")
        lengths.append(len(flops))
    scan_count = sum(1 for c in design.components.values() if c[0].startswith("SDFH"))
    report.check(sum(lengths) == scan_count, f"chains hold {sum(lengths)} of {scan_count} scan flops")
    report.check(max(lengths, default=0) <= MAX_CHAIN, f"longest chain {max(lengths, default=0)} <= {MAX_CHAIN}")
    return design


class ClockTracer:
    """Walk back from a flop's clock pin through buffers, inverters and clock gates to a port."""

    def __init__(self, design, outputs):
        self.design = design
        self.driver = {}
        self.pin_net = {}
        for net, terms in design.nets.items():
            for component, pin in terms:
                self.pin_net[(component, pin)] = net
                master = design.components.get(component, ("",))[0]
                if component == "PIN" or pin in outputs.get(master, ()):
                    self.driver.setdefault(net, (component, pin))
        self.roots = {}

    def root(self, component):
        net = self.pin_net.get((component, "CLK"))
        walked = []
        for _ in range(64):
            if net in self.roots:
                found = self.roots[net]
                break
            walked.append(net)
            term = self.driver.get(net)
            if term is None:
                found = None
                break
            if term[0] == "PIN":
                found = term[1]
                break
            master = self.design.components[term[0]][0]
            net = self.pin_net.get((term[0], "CLK" if master.startswith("ICG") else "A"))
        else:
            found = None
        for net in walked:
            self.roots[net] = found
        return found


def check_top(report, folder, settings_path, sizes, tile_folder, tile_settings_path):
    design = Design(os.path.join(folder, "placed.def"))
    settings = read_settings(settings_path)
    print(f"top: {folder}")

    tile_spine = read_settings(tile_settings_path).get("spine_height")
    report.check(tile_spine == settings.get("spine_height"),
                 f"spine height {settings.get('spine_height')} um at the top and {tile_spine} um in the tile's outline")

    top_layer = settings["signal_layers"].split("-")[1]
    report.check(layer_number(top_layer) <= 7, f"signal layers {settings['signal_layers']} end at M7 or below")
    report.check(max(layer_number(l) for l in design.special_layers) == 9,
                 f"supply layers {sorted(design.special_layers)} reach M9")

    lx, ly, ux, uy = design.die
    ratio = (ux - lx) / (uy - ly)
    report.check(BLOCK_RATIO[0] <= ratio <= BLOCK_RATIO[1],
                 f"outline {ux - lx:.1f} x {uy - ly:.1f} um, {ratio:.2f}:1 within {BLOCK_RATIO}")

    tiles = {}
    for name, (master, x, y, orient) in design.components.items():
        match = re.search(r"u_tile(\d)$", name)
        if master == "sse_tile" and match:
            tiles[int(match.group(1))] = name
    report.check(sorted(tiles) == list(range(8)), f"eight tiles placed: {sorted(tiles)}")
    if len(tiles) != 8:
        return

    boxes = {t: box(design, sizes, n) for t, n in tiles.items()}
    for t, name in tiles.items():
        orient = design.components[name][3]
        expected = "FS" if t < 4 else "N"
        report.check(orient == expected, f"tile {t} orientation {orient} (plan {'MX' if t < 4 else 'R0'})")
    north = [boxes[t] for t in range(4)]
    south = [boxes[t] for t in range(4, 8)]
    report.check(all(north[i][0] < north[i + 1][0] for i in range(3)), "north row holds tiles 0 to 3 west to east")
    report.check(all(south[i][0] > south[i + 1][0] for i in range(3)), "south row holds tiles 4 to 7 east to west")

    srams = {n: c for n, c in design.components.items() if c[0] in SRAM_MASTERS}
    counts = defaultdict(int)
    for name, (master, x, y, orient) in srams.items():
        counts[master] += 1
        report.check(orient in SRAM_ORIENTS, f"{name} orientation {orient} is R0 or MY")
    report.check(counts == {"fakeram7_256x256": 4, "fakeram_256x64": 8, "fakeram7_128x64": 2},
                 f"SRAM count {dict(counts)}")

    parks = sorted((n for n, c in srams.items() if c[0] == "fakeram_256x64"))
    for name in parks:
        numbers = [int(n) for n in re.findall(r"\[(\d)\]|(?<=park)(\d)", name) for n in n if n]
        tile = numbers[0] if numbers else None
        if tile is None:
            report.check(False, f"{name}: no tile index in its name")
            continue
        column = tile if tile < 4 else 7 - tile
        lx, _, ux, _ = box(design, sizes, name)
        span = boxes[column]
        report.check(span[0] <= lx and ux <= span[2],
                     f"factor macro of tile {tile} x {lx:.1f}..{ux:.1f} within column {column} ({span[0]:.1f}..{span[2]:.1f})")

    hard = {n: box(design, sizes, n) for n in list(srams) + list(tiles.values())}
    banks = defaultdict(list)
    for name, (master, x, y, orient) in srams.items():
        if master == "fakeram7_256x256":
            banks[re.sub(r"\.u_(lo|hi)\..*", "", name)].append(hard[name])
    for bank, pair in sorted(banks.items()):
        pair.sort()
        gap = pair[1][0] - pair[0][2] if len(pair) == 2 else None
        report.check(gap is not None and 0 < gap <= MAX_CHANNEL_UM,
                     f"pin channel of {bank}: " + (f"{gap:.2f} um" if gap is not None else "not two macros"))
    for t in (0, 1, 2, 4, 5, 6):
        neighbour = t + 1
        a, b = boxes[t], boxes[neighbour]
        gap = max(b[0] - a[2], a[0] - b[2])
        report.check(gap <= MAX_CHANNEL_UM, f"channel between tiles {t} and {neighbour}: {gap:.2f} um")
    # a gap over 12 um between a tile and the spine's macros is part of the spine, with rows and placed
    # logic; one that the placer leaves (nearly) empty is a plain channel
    cells = [(x, y, sizes[m][0] * sizes[m][1]) for n, (m, x, y, o) in design.components.items()
             if x is not None and n not in hard and m in sizes and not m.startswith(FILL_PREFIXES)]
    for t, tile_box in boxes.items():
        facing = [hard[n] for n in srams if hard[n][0] < tile_box[2] and hard[n][2] > tile_box[0]]
        if t < 4:
            gaps = [(tile_box[1] - s[3], s[3], tile_box[1]) for s in facing if s[3] <= tile_box[1]]
        else:
            gaps = [(s[1] - tile_box[3], tile_box[3], s[1]) for s in facing if s[1] >= tile_box[3]]
        if not gaps:
            continue
        gap, low, high = min(gaps)
        if gap <= MAX_CHANNEL_UM:
            report.check(True, f"channel between tile {t} and the spine macros: {gap:.2f} um")
            continue
        filled = sum(a for x, y, a in cells if tile_box[0] <= x < tile_box[2] and low <= y < high)
        share = filled / ((tile_box[2] - tile_box[0]) * gap)
        report.check(share >= MIN_BAND_LOGIC,
                     f"band of {gap:.2f} um between tile {t} and the spine macros holds logic at {share:.0%}")

    overlaps = []
    for name, (master, x, y, orient) in design.components.items():
        if x is None or name in hard or master not in sizes:
            continue
        width, height = sizes[master]
        for hard_name, (lx, ly, ux, uy) in hard.items():
            if x < ux and x + width > lx and y < uy and y + height > ly:
                overlaps.append(name)
                break
    report.check(not overlaps, f"no standard cell inside a tile or macro keep-out; inside: {overlaps[:5]}")

    sides = {"snap_in": "west", "res_out": "east", "ring": "south", "scan": "south", "clk": "south", "rst_n": "south"}
    lx, ly, ux, uy = design.die
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        for prefix, side in sides.items():
            if name.startswith(prefix):
                at = {"west": abs(pin["x"] - lx), "east": abs(pin["x"] - ux), "south": abs(pin["y"] - ly)}[side]
                if at > 1.0:
                    wrong.append(name)
                break
    report.check(not wrong, f"ports on their planned edges; others: {wrong[:5]}")

    outputs = {}
    for master in sizes:
        if master.startswith("ICG"):
            outputs[master] = ("GCLK",)
        elif master.startswith(("BUF", "INV", "HB", "CKINV")):
            outputs[master] = ("Y",)
    tracer = ClockTracer(design, outputs)
    chains = trace_chains(design, "scan_in", "scan_out")
    ports = sum(1 for name in design.pins if name.startswith("scan_in["))
    report.check(len(chains) == ports and ports > 0, f"{len(chains)} chains for {ports} scan ports")
    tile_lengths = {}
    tile_chain_file = os.path.join(tile_folder, "scan_chains.txt")
    if os.path.exists(tile_chain_file):
        with open(tile_chain_file) as handle:
            tile_lengths = {f"scan_in[{i}]": int(line.split()[1]) for i, line in enumerate(handle)}
    longest = 0
    mixed = []
    for port, (flops, end) in sorted(chains.items()):
        expected = port.replace("scan_in", "scan_out")
        report.check(end == expected, f"chain {port} ends at {end}")
        length = 0
        roots = set()
        for flop in flops:
            if isinstance(flop, tuple):
                length += tile_lengths.get(flop[1], 0)
                roots.add("clk")
            else:
                length += 1
                roots.add(tracer.root(flop))
        longest = max(longest, length)
        if len(roots) > 1:
            mixed.append(port)
    report.check(longest <= MAX_CHAIN, f"longest chain {longest} <= {MAX_CHAIN}, tiles counted")
    report.check(not mixed, f"no chain mixes clocks; mixed: {mixed[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", help="tile build folder with placed.def")
    parser.add_argument("--top", help="top build folder with placed.def")
    parser.add_argument("--tile-settings", default="flow/sse_tile/setup.tcl")
    parser.add_argument("--top-settings", default="flow/sse_top/setup.tcl")
    parser.add_argument("--selftest", help="tile build folder: the check must fail once a pin leaves the spine edge")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", f"{m}.lef") for m in SRAM_MASTERS]
    report = Report()
    if args.selftest:
        design = Design(os.path.join(args.selftest, "placed.def"))
        moved = next(n for n, p in sorted(design.pins.items()) if p["use"] == "SIGNAL")
        design.pins[moved]["y"] = design.die[1]
        print(f"selftest: {moved} moved to the south edge")
        check_tile(report, args.selftest, args.tile_settings, read_sizes(lefs), design)
        caught = any(moved in text for text in report.failed)
        print("selftest: the check failed, as it must" if caught else "selftest: the check passed a bad placement")
        sys.exit(0 if caught else 1)
    if args.tile:
        check_tile(report, args.tile, args.tile_settings, read_sizes(lefs))
    if args.top:
        tile_lef = os.path.join(args.tile or "build/sse_tile", "sse_tile.lef")
        check_top(report, args.top, args.top_settings, read_sizes(lefs + [tile_lef]), args.tile or "build/sse_tile",
                  args.tile_settings)
    if not (args.tile or args.top):
        report.check(False, "nothing to check: give --tile or --top")
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
