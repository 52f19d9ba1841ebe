import json
import pathlib
import sys

import numpy as np

from .dwell import Dwell
from .qr import CELLS, N
from .signals import as_lists, make_banks

CASES = pathlib.Path("tests/cases")
BEATS_A_SNAPSHOT = 4
CHANNELS_A_BEAT = N // BEATS_A_SNAPSHOT
COMMENT = "// written by model/gen_cases.py\n"
FLAG_LAST = 1


def sample_word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def snapshot_beats(snapshot):
    beats = []
    for beat in range(BEATS_A_SNAPSHOT):
        data = 0
        for lane in range(CHANNELS_A_BEAT):
            re, im = snapshot[beat * CHANNELS_A_BEAT + lane]
            data |= sample_word(re, im) << (32 * lane)
        beats.append(data)
    return beats


def pulse_lines(pulse):
    beats = []
    for cell in range(CELLS):
        beats.extend(snapshot_beats(pulse[cell]))
    return [(index == len(beats) - 1, data) for index, data in enumerate(beats)]


def bad_line(rng, length):
    beats = []
    for index in range(length):
        data = int.from_bytes(rng.bytes(16), "little")
        beats.append((index == length - 1, data))
    return beats


def dwell_beats(rng, banks, bad_lines):
    beats = []
    for bank_index, bank in enumerate(banks):
        for pulse_index, pulse in enumerate(bank):
            for bad in bad_lines:
                if bad["bank"] == bank_index and bad["before_pulse"] == pulse_index:
                    beats.extend(bad_line(rng, int(bad["beats"])))
            beats.extend(pulse_lines(pulse))
    return beats


def config_word(dwell):
    mask = int(dwell["solve_mask"], 16)
    return (mask
            | (int(dwell["shift"]) << 32)
            | (int(bool(dwell["readout"])) << 36)
            | (int(dwell["banks"]) << 40))


def result_lines(packets):
    lines = []
    for packet in packets:
        for index, word in enumerate(packet):
            flag = 0
            if index == len(packet) - 1:
                flag |= FLAG_LAST
            lines.append(f"{flag:x}{word:016x}")
    return lines


def generate(scenario, folder):
    rng = np.random.default_rng(int(scenario["seed"]))
    beat_lines = []
    results = []
    configs = []
    summary = []
    for dwell in scenario["dwells"]:
        count = max(1, int(dwell["banks"]))
        banks = as_lists(make_banks(rng, dwell["signal"], count))
        beat_lines.extend(f"{int(last):x}{data:032x}" for last, data in dwell_beats(rng, banks, dwell["bad_lines"]))
        model = Dwell(banks, int(dwell["shift"]), bool(dwell["readout"]), int(dwell["solve_mask"], 16)).run()
        packets = model.packets()
        results.extend(result_lines(packets))
        configs.append(f"{config_word(dwell):016x}")
        summary.append((count, len(packets), model.saturated(),
                        {cell: solve.exponent for cell, solve in model.solves.items()}))
    folder.mkdir(parents=True, exist_ok=True)
    for name, lines in (("beats.hex", beat_lines), ("results.hex", results), ("config.hex", configs)):
        (folder / name).write_text(COMMENT + "".join(line + "\n" for line in lines))
    return len(beat_lines), len(results), summary


def main(argv):
    scenarios = json.loads((CASES / "scenarios.json").read_text())["scenarios"]
    wanted = set(argv)
    for scenario in scenarios:
        if wanted and scenario["name"] not in wanted:
            continue
        beats, words, summary = generate(scenario, CASES / scenario["name"])
        print(f"{scenario['name']}: {beats} beats, {words} result words")
        for index, (banks, packets, saturated, exponents) in enumerate(summary):
            print(f"  dwell {index}: {banks} banks, {packets} packets, saturation {int(saturated)}, exponents {exponents}")


if __name__ == "__main__":
    main(sys.argv[1:])
