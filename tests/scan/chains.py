#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import time
from collections import defaultdict

import netlist

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
SI_PIN = re.compile(r"\.SI\s*\(([^()]*)\)")
STEP_LIMIT = 100000


class Trace:
    def __init__(self):
        self.flops = []
        self.inverters = 0
        self.blocks = []
        self.end = None
        self.error = None


# one netlist module, with the loads of every net
class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)
        for instance in module.instances:
            for pin, bits in self.pin_bits(instance).items():
                self.loads[bits].append((instance, pin))
        self.assigned = defaultdict(list)
        for target, source in module.assigns:
            self.assigned[source].append(target)

    def pin_bits(self, instance):
        block = self.blocks.get(instance.master)
        found = {}
        for pin, bits in instance.pins.items():
            if len(bits) == 1 and (block is None or block.ports.get(pin, (None, None))[1] is None):
                found[pin] = bits[0]
                continue
            if block is None:
                continue
            if pin not in block.ports:
                raise netlist.NetlistError(f"{instance.name}: no pin {pin} on {instance.master}")
            names = block.port_bits(pin)
            if len(names) != len(bits):
                raise netlist.NetlistError(f"{instance.name}: {len(bits)} bits on {pin}, {len(names)} expected")
            found.update(dict(zip(names, bits)))
        return found

    def output_of(self, instance, pin):
        nets = [net for name, net in self.pin_bits(instance).items() if name == pin]
        return nets[0] if nets else None

    # every scan target reached from a net through buffers, inverters and assigns
    def targets(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.module.ports.get("scan_out", ("",))[0] == "output":
                found.append(("port", net, parity))
            for instance, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif PASS_CELL.match(instance.master) and pin == "A":
                    output = instance.pins.get("Y", [None])[0]
                    if output is not None:
                        stack.append((output, parity ^ bool(INVERTING.match(instance.master))))
                elif instance.master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), parity))
            for target in self.assigned.get(net, []):
                stack.append((target, parity))
        return found

    def walk(self, net, tile_traces):
        trace = Trace()
        for _ in range(STEP_LIMIT):
            found = self.targets(net)
            if len(found) != 1:
                names = ", ".join(describe(item) for item in found) or "nothing"
                trace.error = f"after {len(trace.flops)} flops, net {net} reaches {names}"
                return trace
            kind, item, parity = found[0]
            trace.inverters += parity
            if kind == "port":
                trace.end = item
                return trace
            if kind == "flop":
                trace.flops.append(item)
                net = item.pins.get("QN", [None])[0]
            else:
                instance, pin = item
                inner = tile_traces[instance.master].get(pin)
                if inner is None:
                    trace.error = f"{instance.name}.{pin} is not in the tile's chain file"
                    return trace
                if inner.error:
                    trace.error = f"in {instance.name}: {inner.error}"
                    return trace
                trace.blocks.append((instance.name, pin, inner.end, len(inner.flops)))
                trace.flops += [None] * len(inner.flops)
                trace.inverters += inner.inverters
                net = self.output_of(instance, inner.end)
            if net is None:
                trace.error = f"after {len(trace.flops)} flops, an output is unconnected"
                return trace
        trace.error = "no end within the step limit"
        return trace


def describe(item):
    kind, target, _ = item
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}.{target[1]}"


def read_lengths(path):
    lengths = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain(\d+)\s+(\d+)", line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        lengths[int(match.group(1))] = int(match.group(2))
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise ValueError(f"{path}: chains are not numbered 0 to N-1")
    return lengths


def break_chain(text, trace, out):
    spine = [flop for flop in trace.flops if flop is not None]
    if len(spine) < 3:
        raise ValueError("the chain has fewer than three spine flops to break")
    skipped = spine[len(spine) // 2]
    following = spine[len(spine) // 2 + 1]
    source = SI_PIN.search(text, skipped.start, skipped.end)
    sink = SI_PIN.search(text, following.start, following.end)
    if not source or not sink:
        raise ValueError("no SI connection found to rewire")
    broken = text[:sink.start(1)] + source.group(1) + text[sink.end(1):]
    pathlib.Path(out).write_text(broken)
    return skipped.name, following.name


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the top and tile netlists and "
                                                 "write the chain table that the shift testbench reads.")
    parser.add_argument("--tile", required=True, help="tile build folder, with final.v and scan_chains.txt")
    parser.add_argument("--top", required=True, help="top build folder, with final.v and scan_chains.txt")
    parser.add_argument("--netlist", help="top netlist to trace instead of the top folder's final.v")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="write a copy of the top netlist in which chain N skips one spine flop")
    parser.add_argument("--broken", help="where the broken copy goes")
    options = parser.parse_args()

    started = time.time()
    tile_folder = pathlib.Path(options.tile)
    top_folder = pathlib.Path(options.top)
    try:
        tile_lengths = read_lengths(tile_folder / "scan_chains.txt")
        top_lengths = read_lengths(top_folder / "scan_chains.txt")
        _, tile_modules = netlist.read(tile_folder / "final.v")
        top_text, top_modules = netlist.read(options.netlist or top_folder / "final.v")
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"chains: {error}")
        return 1
    if "sse_tile" not in tile_modules or "sse_top" not in top_modules:
        print("chains: the netlists do not hold sse_tile and sse_top")
        return 1

    try:
        tile = Level(tile_modules["sse_tile"], {})
        top = Level(top_modules["sse_top"], {"sse_tile": tile_modules["sse_tile"]})
    except netlist.NetlistError as error:
        print(f"chains: {error}")
        return 1
    tile_traces = {"sse_tile": {}}
    for chain in range(len(tile_lengths)):
        tile_traces["sse_tile"][f"scan_in[{chain}]"] = tile.walk(f"scan_in[{chain}]", {})
    tiles = sorted(instance.name for instance in top.module.instances if instance.master == "sse_tile")

    # The top's file counts every tile chain at the longest tile chain, so each one is taken back to
    # the length of the tile chain it really passes.
    tile_longest = max(tile_lengths.values())
    tile_chains = len(tiles) * len(tile_lengths)
    failures = 0
    traces = {}
    rows = []
    print(f"{'chain':>5} {'expected':>8} {'traced':>6} {'odd inverters':>13}  path")
    for chain in sorted(top_lengths):
        expected = top_lengths[chain]
        through = ""
        if chain < tile_chains:
            port = chain % len(tile_lengths)
            expected += tile_lengths[port] - tile_longest
            through = f"u_tile{chain // len(tile_lengths)}.scan_in[{port}]"
        trace = top.walk(f"scan_in[{chain}]", tile_traces)
        traces[chain] = trace
        problems = []
        if trace.error:
            problems.append(trace.error)
        else:
            if len(trace.flops) != expected:
                problems.append(f"{len(trace.flops)} flops where the flow wrote {expected}")
            if trace.end != f"scan_out[{chain}]":
                problems.append(f"ends at {trace.end}")
            entered = [f"{name}.{pin}" for name, pin, _, _ in trace.blocks]
            if entered != ([through] if through else []):
                problems.append(f"passes {', '.join(entered) or 'no tile'}, expected {through or 'no tile'}")
        path = ", ".join(f"{name} {pin} to {end}" for name, pin, end, _ in trace.blocks) or "spine"
        print(f"{chain:>5} {expected:>8} {len(trace.flops):>6} {'yes' if trace.inverters % 2 else 'no':>13}  {path}")
        for problem in problems:
            print(f"      ERROR {problem}")
        failures += bool(problems)
        rows.append((chain, expected, (expected + trace.inverters) % 2))

    table = pathlib.Path(options.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("".join(f"{chain} {length} {inverted}\n" for chain, length, inverted in rows))
    print(f"chains: {len(rows)} chains, {failures} with errors, {time.time() - started:.1f} s, table {table}")

    if options.break_chain is not None:
        trace = traces.get(options.break_chain)
        if trace is None or trace.error or not options.broken:
            print(f"chains: chain {options.break_chain} cannot be broken")
            return 1
        try:
            skipped, following = break_chain(top_text, trace, options.broken)
        except ValueError as error:
            print(f"chains: {error}")
            return 1
        print(f"chains: chain {options.break_chain} broken in {options.broken}: "
              f"{following} takes its SI from the net of {skipped}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
