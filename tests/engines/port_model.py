#!/usr/bin/env python3
import argparse
import random
import sys

CHANNELS = 16
TILES = 8
CELLS_PER_TILE = 17
ENGINE_DIR_DELAY = 19
ENGINE_X_DELAY = 20
BCAST_HOPS = 3
PAIR_EMIT_SHIFT = 2

# park port cycles after a row command: load read, merge read of a shared word, park write
LOAD = 5
MERGE = 10
PARK = 13

# cell changes of a dwell in frames, from the stream pattern: the four preloads, then one change of each
# stream every 24 frames
PRELOADS = (0, 7, 17, 24)
CHANGES = (31, 38, 48)


def frame_cycles(engines):
    return (CELLS_PER_TILE + engines - 1) // engines


# the package's internal offset and row period
def row_period(engines):
    frame = frame_cycles(engines)
    offset = (ENGINE_DIR_DELAY + BCAST_HOPS + 2 + PAIR_EMIT_SHIFT + 1 + frame - 1) // frame
    needed = offset * frame + ENGINE_X_DELAY + 2 + max((CELLS_PER_TILE - 1) % frame, frame - 2)
    return (needed + frame - 1) // frame


# Accesses of a row command in the macro of a tile. A whole-row move loads every row the tile holds and
# parks the rows whose word it completes. A split move takes the boundary entry (k, k) alone in tile k or
# 15 - k, and the internal entries later. In tile k the boundary move holds A(k) in the park controller, and
# the internal move parks word k with it.
def accesses(tile, row, part, park):
    if row > CHANNELS - 1 - tile:
        return []
    diagonal = row == CHANNELS - 1 - tile
    completes = row <= tile or diagonal or (row - tile) % 2 == 0
    if part == "row":
        found = [LOAD]
        if diagonal and park:
            found.append(MERGE)
        if completes and park:
            found.append(PARK)
        return found
    boundary = row == tile or diagonal
    if part == "boundary":
        if not boundary:
            return []
        return [LOAD] + ([MERGE, PARK] if diagonal and park else [])
    if diagonal:
        return []
    return [LOAD] + ([PARK] if completes and park else [])


def events(banks, stall_chance, rng):
    found = [(frame, False) for frame in PRELOADS]
    shift = 0
    for bank in range(banks):
        for turn in range(10):
            for change in CHANGES:
                if rng.random() < stall_chance:
                    shift += 24
                found.append((change + 24 * turn + 240 * bank + shift, True))
    return found


def run(engines, split, booking, delta, banks, stall_chance, seed):
    frame = frame_cycles(engines)
    span = row_period(engines) * frame
    parts = (("boundary", 0), ("internal", delta)) if split else (("row", 0),)
    commands = []
    for event, park in events(banks, stall_chance, random.Random(seed)):
        for row in range(CHANNELS):
            for part, offset in parts:
                used = [(tile, cycle) for tile in range(TILES) for cycle in accesses(tile, row, part, park)]
                if used:
                    commands.append((event * frame + row * span + offset, row, used))
    commands.sort(key=lambda command: command[0])

    # one command a cycle; the whole-row scheduler looks only at its highest pending row, the other takes
    # the earliest due command that fits
    booked = set()
    pending = []
    waits = []
    index = 0
    cycle = 0
    while index < len(commands) or pending:
        while index < len(commands) and commands[index][0] <= cycle:
            pending.append(commands[index])
            index += 1
        if split:
            pending.sort(key=lambda command: command[0])
            candidates = pending
        else:
            candidates = sorted(pending, key=lambda command: -command[1])[:1]
        for command in candidates:
            due, _, used = command
            slots = {(tile if booking == "macro" else 0, cycle + offset) for tile, offset in used}
            if not slots & booked:
                booked |= slots
                waits.append(cycle - due)
                pending.remove(command)
                break
        cycle += 1
    return max(waits), sum(waits) / len(waits), len(waits)


def main():
    parser = argparse.ArgumentParser(description="Model of the park port waits of the row moves over the cell "
                                                 "changes of a dwell.")
    parser.add_argument("--engines", type=int, default=4)
    parser.add_argument("--split", action="store_true", help="boundary entry and internal entries apart")
    parser.add_argument("--booking", choices=("shared", "macro"), default="shared",
                        help="one reservation for all macros, or one a macro")
    parser.add_argument("--delta", type=int, default=34, help="cycles from the boundary move to the internal")
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--stalls", type=float, default=0.0, help="chance of a bank stall before a cell change")
    parser.add_argument("--seeds", type=int, default=1)
    options = parser.parse_args()

    worst = 0
    for seed in range(options.seeds):
        longest, mean, count = run(options.engines, options.split, options.booking, options.delta,
                                   options.banks, options.stalls, seed)
        worst = max(worst, longest)
        print(f"seed {seed}: {count} commands, wait {mean:.1f} cycles on average, {longest} at most")
    print(f"longest wait {worst} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
