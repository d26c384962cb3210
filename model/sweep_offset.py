#!/usr/bin/env python3
# ============================================================================
# sweep_offset.py : decode rate against the start offset in a column
# ============================================================================
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from multiprocessing import Pool
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import cases, gen_cases, records, waveform  # noqa: E402

OFFSETS = (0, 32, 64, 96, 104, 112, 120, 124)

# group: bin offset range, amplitude range, seeds
GROUPS = {
    "near":   ((0.05, 0.15), (26, 36), range(5000, 5100)),
    "late":   ((0.15, 0.30), (26, 36), range(5000, 5100)),
    "far":    ((0.30, 0.45), (26, 36), range(5000, 5100)),
    "weak":   ((0.15, 0.30), (18, 24), range(5000, 5060)),
    "strong": ((0.15, 0.30), (40, 50), range(5000, 5060)),
}

FOUND = re.compile(r"= expected frame (\d+), increment")
MISSED = re.compile(r"frame (\d+) \(column .*\) not decoded")


# ---------------------------------------------------------------- cases
def swept(seed, offset, bins, amplitudes):
    """Four 48-bit frames as in the late case, all starting offset samples into column 2."""
    # The draws do not depend on the offset, so that the cases of one seed
    # differ only in where the frames start.
    rng = np.random.default_rng(seed)
    used = []
    bursts = []
    for _ in range(4):
        k = cases.pick_bin(rng, used, 12)
        side = 1 if rng.integers(0, 2) else -1
        fraction = float(rng.uniform(*bins))
        rng.integers(96, 124)
        bursts.append(waveform.Burst(start=2 * 128 + offset, payload=cases.payload(rng, 1),
                                     frequency=cases.frequency(k, side * fraction),
                                     amplitude=float(rng.uniform(*amplitudes)),
                                     phase=float(rng.uniform(0, 2 * math.pi))))
    case = cases.Case("swept", seed, 5.0, 60, 0, bursts, bin_slack=1)
    case.floor = cases.noise_floor(case.sigma, seed)
    return case


def points():
    for group, (bins, amplitudes, seeds) in GROUPS.items():
        for offset in OFFSETS:
            for seed in seeds:
                yield {"name": f"{group}_{offset:03d}_{seed}", "group": group, "offset": offset,
                       "seed": seed, "bins": bins, "amplitudes": amplitudes}


def write(point):
    case = swept(point["seed"], point["offset"], point["bins"], point["amplitudes"])
    beats = case.beats()
    result = case.model().run(beats)
    folder = Path(point["root"]) / point["name"]
    folder.mkdir(parents=True, exist_ok=True)
    bursts = sorted(case.bursts, key=lambda burst: burst.start)
    columns = cases.checked_columns(case, result)
    meta = [len(beats), len(bursts), len(columns), case.seed, case.iteration_limit, 0, 0, 0]
    gen_cases.write_hex(folder / "meta.hex", meta, 8)
    gen_cases.write_hex(folder / "stim.hex", beats, 5)
    gen_cases.write_hex(folder / "frames.hex", [word for burst in bursts for word in gen_cases.frame_words(burst)], 8)
    words = []
    for seq in columns:
        words.append(seq)
        words += records.column_record(seq, result.live[seq])[1:]
    gen_cases.write_hex(folder / "columns.hex", words, 8)

    # One-byte payloads can repeat, so the model's count may read slightly high.
    decoded = {(frame.length, frame.payload, frame.crc) for frame in result.frames}
    model = [(len(burst.payload), burst.payload, burst.crc) in decoded for burst in bursts]
    (folder / "truth.json").write_text(json.dumps({**point, "model": model}))
    return point["name"]


# ---------------------------------------------------------------- tally
def outcome(log, frames):
    text = log.read_text() if log.exists() else ""
    if "BENCH PASS" not in text and "BENCH FAIL" not in text:
        sys.exit(f"{log}: no verdict")
    found = {int(match.group(1)) for match in FOUND.finditer(text)}
    missed = {int(match.group(1)) for match in MISSED.finditer(text)}
    for index in range(frames):
        if (index in found) == (index in missed):
            sys.exit(f"{log}: frame {index} neither decoded nor missed")
    return [index in found for index in range(frames)]


def tally(root):
    counts = defaultdict(lambda: [0, 0, 0])
    for truth_file in sorted((root / "tests" / "cases").glob("*/truth.json")):
        truth = json.loads(truth_file.read_text())
        slice_found = outcome(root / "logs" / f"{truth['name']}.log", len(truth["model"]))
        row = counts[(truth["group"], truth["offset"])]
        row[0] += len(slice_found)
        row[1] += sum(slice_found)
        row[2] += sum(truth["model"])
    if not counts:
        sys.exit(f"{root}: no cases")
    print(f"{'group':<8} {'offset':>6} {'frames':>6} {'slice':>6} {'model':>6}")
    for (group, offset), (frames, slice_count, model_count) in sorted(counts.items()):
        print(f"{group:<8} {offset:6d} {frames:6d} {slice_count:6d} {model_count:6d}")
    total = [sum(row[column] for row in counts.values()) for column in range(3)]
    print(f"{'all':<8} {'':6} {total[0]:6d} {total[1]:6d} {total[2]:6d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "tally"])
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.action == "write":
        todo = [{**point, "root": str(arguments.root / "tests" / "cases")} for point in points()]
        with Pool(arguments.jobs) as pool:
            for _ in pool.imap_unordered(write, todo):
                pass
        print(f"{len(todo)} cases written")
    else:
        tally(arguments.root)
    return 0


if __name__ == "__main__":
    sys.exit(main())
