#!/usr/bin/env python3
# ============================================================================
# search_floor.py : level files and model reference of the floor testbench
# ============================================================================
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from model import search  # noqa: E402

COLUMNS = 200


def make_levels(seed):
    """Noise near the preset floor with peaks, many of them on step boundaries and band edges."""
    rng = np.random.default_rng(seed)
    levels = np.clip(rng.normal(100, 9, (COLUMNS, 128)), 0, 255).astype(np.int64)
    edges = [8 * c + lane for c in range(16) for lane in (6, 7)] + [0, 1, 126, 127]
    for seq in range(COLUMNS):
        for _ in range(int(rng.integers(2, 9))):
            k = int(rng.choice(edges)) if rng.random() < 0.7 else int(rng.integers(0, 128))
            levels[seq, k] = min(255, levels[seq, k] + int(rng.integers(15, 60)))
            if rng.random() < 0.5:
                side = k + (1 if rng.random() < 0.5 else -1)
                if 0 <= side < 128:
                    levels[seq, side] = min(255, levels[seq, side] + int(rng.integers(5, 40)))
    return levels


def write_hex(levels, path):
    with open(path, "w") as out:
        for seq in range(COLUMNS):
            for group in range(16):
                word = 0
                for lane in range(8):
                    word |= int(levels[seq, 8 * group + lane]) << (8 * lane)
                out.write(f"{word:016x}\n")


def compare(levels, dump_path):
    presets = {}
    detections = {}
    floors = {}
    for line in open(dump_path):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "P":
            presets[int(parts[1])] = True
        elif parts[0] == "D":
            detections.setdefault(int(parts[1]), []).append(int(parts[2]))
        elif parts[0] == "F":
            floors[int(parts[1])] = np.array([int(x) for x in parts[2:]], dtype=np.int64)
    if len(floors) != COLUMNS:
        print(f"FAIL: {len(floors)} floor dumps, expected {COLUMNS}")
        return 1
    finder = search.Search(threshold=24, floor=80)
    errors = 0
    compared = 0
    for seq in range(COLUMNS):
        if seq in presets and seq > 0:
            finder.preset_floor(70)
        expected = sorted(np.flatnonzero(finder.detect(levels[seq])).tolist())
        finder.column(seq, levels[seq])
        got = sorted(detections.get(seq, []))
        if got != expected:
            errors += 1
            if errors <= 5:
                print(f"column {seq}: detections {got}, model {expected}")
        if (seq + 1) in presets:
            continue
        compared += 1
        wrong = np.flatnonzero(floors[seq] != finder.floor)
        if wrong.size:
            errors += 1
            if errors <= 5:
                print(f"column {seq}: floor differs in bins {wrong.tolist()[:8]}, "
                      f"slice {floors[seq][wrong][:4].tolist()}, model {finder.floor[wrong][:4].tolist()}")
    total = sum(len(v) for v in detections.values())
    print(f"{'PASS' if errors == 0 else 'FAIL'}: {errors} errors, {compared} floor columns, {total} detections")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "compare"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--levels", default="levels.hex")
    parser.add_argument("--dump", default="floor_dump.txt")
    arguments = parser.parse_args()
    levels = make_levels(arguments.seed)
    if arguments.action == "write":
        write_hex(levels, arguments.levels)
        return 0
    return compare(levels, arguments.dump)


if __name__ == "__main__":
    sys.exit(main())
