#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.qr import N, Factor  # noqa: E402

# A moved entry can be read 11 cycles after its row command leaves the scheduler: the tile registers
# the load 9 cycles after the command, and two more stages take it into the slot. The timing package
# has no term for this path, so the figure is kept here.
MOVE_LEAD = 11

FIELDS = {"timing": 4, "window": 5, "clock": 2, "position": 7, "snapshot": 3, "move": 5, "snap": 4, "write": 5}
HEX_FIELDS = {"snap": 3, "write": 4}


class TraceError(Exception):
    pass


# a four-state simulation can write an unknown entry, kept as None so that it counts as a differing write
def parse_field(field, hexadecimal):
    if hexadecimal and any(bit in "xXzZ" for bit in field):
        return None
    return int(field, 16 if hexadecimal else 10)


def read_trace(path):
    records = collections.defaultdict(list)
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            kind, *fields = line.split() or [""]
            if FIELDS.get(kind) != len(fields):
                raise TraceError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                values = [parse_field(field, index == HEX_FIELDS.get(kind)) for index, field in enumerate(fields)]
            except ValueError:
                raise TraceError(f"{path}:{number}: cannot parse '{line.strip()}'")
            records[kind].append(values)
    return records


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# tile t takes channels t (low half) and 15 - t (high half), real part in the low 16 bits
def snapshot_vector(lanes):
    vector = [None] * N
    for tile, data in lanes.items():
        for channel, word in ((tile, data & 0xFFFFFFFF), (N - 1 - tile, data >> 32)):
            vector[channel] = (signed16(word), signed16(word >> 16))
    return vector


def load(folder):
    schedule_path = folder / "sched.trace"
    if not schedule_path.exists():
        raise TraceError(f"{schedule_path} is missing")
    schedule = read_trace(schedule_path)
    if len(schedule["timing"]) != 1 or len(schedule["window"]) != 1 or len(schedule["clock"]) != 1:
        raise TraceError(f"{schedule_path} has no timing, window or clock line")
    engines, frame, row_period, tiles = schedule["timing"][0]
    first_edge, period = schedule["clock"][0]

    def cycle(time):
        if (time - first_edge) % period:
            raise TraceError(f"time {time} ps is not on a clk edge")
        return (time - first_edge) // period

    tile_records = [read_trace(path) for path in sorted(folder.glob("*.trace")) if path != schedule_path]
    if len(tile_records) != tiles:
        raise TraceError(f"{len(tile_records)} tile traces in {folder}, {tiles} expected")
    lanes = collections.defaultdict(dict)
    writes = {}
    for records in tile_records:
        for time, tile, slot, data in records["snap"]:
            lanes[cycle(time)][tile] = (slot, data)
        for time, tile, slot, position, entry in records["write"]:
            writes[tile, cycle(time), position] = (slot, entry)

    return {
        "engines": engines, "frame": frame, "row_period": row_period, "tiles": tiles,
        "first_edge": first_edge, "period": period,
        "window": schedule["window"][0], "positions": schedule["position"],
        "snapshots": sorted((cycle(time), cell, slot) for time, cell, slot in schedule["snapshot"]),
        "moves": sorted((cycle(time), row, cell, slot, load) for time, row, cell, slot, load in schedule["move"]),
        "lanes": lanes, "writes": writes,
    }


# every snapshot updates its cell's factor in the model, and every position's write must carry the entry
def check_writes(trace):
    factors = collections.defaultdict(Factor)
    writes = dict(trace["writes"])
    count = collections.Counter()
    differing = []
    for start, cell, slot in trace["snapshots"]:
        # the tile registers its port, so it shows the snapshot one cycle after the scheduler
        lanes = trace["lanes"].get(start + 1, {})
        if len(lanes) != trace["tiles"] or any(lane_slot != slot for lane_slot, _ in lanes.values()):
            raise TraceError(f"snapshot of cell {cell} at cycle {start} does not reach every tile in slot {slot}")
        if any(data is None for _, data in lanes.values()):
            raise TraceError(f"snapshot of cell {cell} at cycle {start} holds unknown bits")
        # the scheduler's feed has already applied the dwell's shift
        factor = factors[cell]
        factor.update(snapshot_vector({tile: data for tile, (_, data) in lanes.items()}), 0)
        number = count[cell]
        count[cell] += 1
        for tile, position, row, column, _, _, write_cycle in trace["positions"]:
            got = writes.pop((tile, start + write_cycle, position), None)
            expected = factor.r[row][column]
            if got != (slot, expected):
                differing.append((start + write_cycle, got, cell, number, slot, row, column, tile, position, expected))
    for (tile, write_cycle, position), got in writes.items():
        differing.append((write_cycle, got, None, None, got[0], None, None, tile, position, None))
    return len(trace["snapshots"]), sorted(differing, key=lambda item: item[0])


# Row k of a cell is moved out k * P frames after the cell's last snapshot in its slot, and the move must
# be readable by the next cell's boundary read of the row. A command is matched by its own cell, since a
# late one can name a cell that has already left the slot.
def check_moves(trace):
    span = trace["row_period"] * trace["frame"]
    boundary_read = {row: read for _, _, row, _, boundary, read, _ in trace["positions"] if boundary}
    runs = collections.defaultdict(list)
    for start, cell, slot in trace["snapshots"]:
        if runs[slot] and runs[slot][-1][0] == cell:
            runs[slot][-1][2] = start
        else:
            runs[slot].append([cell, start, start])

    rows = {row: {"delays": [], "spares": [], "sent": set()} for row in range(N)}
    for sent, row, cell, slot, load in trace["moves"]:
        earlier = [index for index, run in enumerate(runs[slot]) if run[0] == cell and run[2] + row * span < sent]
        if not earlier:
            continue
        index = earlier[-1]
        rows[row]["delays"].append(sent - (runs[slot][index][2] + row * span))
        rows[row]["sent"].add((slot, index))
        if load and index + 1 < len(runs[slot]):
            rows[row]["spares"].append(runs[slot][index + 1][1] + boundary_read[row] - sent - MOVE_LEAD)
    cells = sum(len(slot_runs) for slot_runs in runs.values())
    for moves in rows.values():
        moves["missing"] = cells - len(moves["sent"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check every qr engine write of a traced bench run against "
                                                 "the model, and the row moves against the new cell's reads.")
    parser.add_argument("folder", help="trace folder, such as build/engines_trace_4")
    options = parser.parse_args()

    try:
        trace = load(pathlib.Path(options.folder))
        snapshots, differing = check_writes(trace)
    except (OSError, TraceError) as error:
        print(f"FAIL: {error}")
        return 1
    if snapshots == 0:
        print("FAIL: no snapshot in the trace")
        return 1
    rows = check_moves(trace)

    print(f"{trace['engines']} engines a tile, frame {trace['frame']} cycles, row period {trace['row_period']} frames")
    whole, boundary, internal, port_cycles, change_cycles = trace["window"]
    print(f"package: spare before any port wait {whole} cycles for a whole row, {boundary} for the boundary entry "
          f"alone, {internal} for the internal entries; {port_cycles} port cycles reserved a cell change, "
          f"one every {change_cycles} cycles")
    print("row  commands  delay    least spare  late  never sent")
    for row, moves in rows.items():
        delays = moves["delays"] or [0]
        spare = min(moves["spares"], default="")
        late = sum(spare < 0 for spare in moves["spares"])
        print(f"{row:3d}  {len(moves['delays']):8d}  {min(delays):3d}-{max(delays):<3d}  {spare:>11}  {late:4d}"
              f"  {moves['missing']:10d}")

    print(f"snapshots checked {snapshots}, writes {snapshots * len(trace['positions'])}, "
          f"writes differing {len(differing)}")
    if differing:
        write_cycle, got, cell, number, slot, row, column, tile, position, expected = differing[0]
        time = (trace["first_edge"] + write_cycle * trace["period"]) / 1000
        if got is None:
            value = "none"
        elif got[1] is None:
            value = f"an unknown value in slot {got[0]}"
        else:
            value = f"0x{got[1]:x} in slot {got[0]}"
        print(f"first differing write: {time:.3f} ns (cycle {write_cycle}), cell {cell}, snapshot {number}, "
              f"slot {slot}, entry ({row}, {column}), tile {tile}, position {position}, got {value}, "
              f"expected {'none' if expected is None else hex(expected)}")
    delays = [delay for moves in rows.values() for delay in moves["delays"]] or [0]
    commands = sum(len(moves["delays"]) for moves in rows.values())
    spares = [spare for moves in rows.values() for spare in moves["spares"]]
    late = sum(spare < 0 for spare in spares)
    missing = sum(moves["missing"] for moves in rows.values())
    print(f"row commands {commands}, delay {min(delays)} to {max(delays)} cycles, "
          f"{late} too late for the new cell's first read, {missing} moves never sent")
    # a run with no timed move proves nothing about the moves
    if spares:
        print(f"least spare {min(spares)} cycles at {trace['engines']} engines")
    else:
        print("no move was timed against a new cell's first read")
    passed = not differing and bool(spares) and late == 0 and missing == 0
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
