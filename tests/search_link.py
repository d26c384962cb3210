#!/usr/bin/env python3
# ============================================================================
# search_link.py : level files and model reference of the link check
# ============================================================================
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from model import search  # noqa: E402
from tests import search_floor  # noqa: E402

COLUMNS = search_floor.COLUMNS
QUIET = 8


def make_levels(seed):
    """Wandering tones and fresh peaks that keep the candidate table full, then quiet columns.

    About 34 tones live for 3 to 70 columns each, step one bin now and then
    and miss a column now and then, and up to 10 fresh peaks join every
    column, all at random levels, so most columns hold more new detections
    than free entries.
    """
    rng = np.random.default_rng(seed)
    levels = np.clip(rng.normal(90, 6, (COLUMNS, 128)), 0, 255).astype(np.int64)
    tones = []
    for seq in range(COLUMNS - QUIET):
        while len(tones) < 34:
            tones.append([int(rng.integers(0, 128)), int(rng.integers(3, 71))])
        for tone in tones:
            if rng.random() < 0.2:
                tone[0] = min(127, max(0, tone[0] + int(rng.choice([-1, 1]))))
            if rng.random() > 0.03:
                levels[seq, tone[0]] = int(rng.integers(110, 200))
            tone[1] -= 1
        tones = [tone for tone in tones if tone[1] > 0]
        for _ in range(int(rng.integers(0, 11))):
            levels[seq, int(rng.integers(0, 128))] = int(rng.integers(110, 200))
    levels[COLUMNS - QUIET:] = 0
    return levels


def make_rising(seed):
    """Rising runs of detections two bins apart, each sharing a candidate with the one below.

    Every block of five columns opens candidates on alternate bins over two
    columns, some in the first and the rest in the second, so that their
    first columns and opening levels differ. The third column holds a run
    of 6 to 33 detections on the bins between them, each stronger than the
    one below, and the last two columns are quiet, so the candidates close
    before the next block. One block in four takes the longest run that 32
    candidates allow.
    """
    rng = np.random.default_rng(seed)
    levels = np.clip(rng.normal(90, 6, (COLUMNS, 128)), 0, 255).astype(np.int64)
    for block, seq in enumerate(range(0, COLUMNS - QUIET - 5, 5)):
        run = 33 if block % 4 == 3 else int(rng.integers(6, 34))
        base = int(rng.integers(0, 128 - 2 * run))
        for index in range(run - 1):
            bin_number = base + 1 + 2 * index
            if rng.random() < 0.4:
                levels[seq, bin_number] = int(rng.integers(150, 200))
            levels[seq + 1, bin_number] = int(rng.integers(150, 200))
        step = 130 // run
        for index in range(run):
            levels[seq + 2, base + 2 * index] = 120 + step * index + int(rng.integers(0, step))
    levels[COLUMNS - QUIET:] = 0
    return levels


PATTERNS = {"mixed": make_levels, "rising": make_rising}


def compare(levels, dump_path):
    drops = {}
    tracks = []
    tables = {}
    for line in open(dump_path):
        parts = line.split()
        if parts and parts[0] == "K":
            drops[int(parts[1])] = int(parts[2])
        elif parts and parts[0] == "T":
            tracks.append(tuple(int(x) for x in parts[1:]))
        elif parts and parts[0] == "E":
            tables[int(parts[1])] = sorted(tuple(int(x) for x in entry.split(":")) for entry in parts[2:])

    # the quiet tail detects nothing, and its last columns can end after the dump
    finder = search.Search(threshold=24, floor=80)
    expected = []
    errors = 0
    total = 0
    for seq in range(COLUMNS):
        before = finder.dropped
        expected += [(t.first_seq, t.last_seq, t.first_bin, t.last_bin, t.pass_number, t.peak)
                     for t in finder.column(seq, levels[seq])]
        dropped = finder.dropped - before
        total += dropped
        if seq >= COLUMNS - QUIET + 2:
            continue
        if drops.get(seq) != dropped:
            errors += 1
            if errors <= 5:
                print(f"column {seq}: slice drops {drops.get(seq)}, model {dropped}")
        held = sorted((c.first_seq, c.first_bin, c.last_bin) for c in finder.open)
        if tables.get(seq) != held:
            errors += 1
            if errors <= 5:
                slice_only = sorted(set(tables.get(seq, [])) - set(held))[:3]
                print(f"column {seq}: open candidates differ, slice only {slice_only}, "
                      f"model only {sorted(set(held) - set(tables.get(seq, [])))[:3]}")
    if sorted(tracks) != sorted(expected):
        errors += 1
        print(f"tracks differ: slice only {sorted(set(tracks) - set(expected))[:3]}, "
              f"model only {sorted(set(expected) - set(tracks))[:3]}")
    print(f"{'PASS' if errors == 0 else 'FAIL'}: {errors} errors, {len(tables)} columns, {total} drops, "
          f"{len(expected)} tracks")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "compare"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--levels", default="levels.hex")
    parser.add_argument("--dump", default="link_dump.txt")
    parser.add_argument("--pattern", choices=sorted(PATTERNS), default="mixed")
    arguments = parser.parse_args()
    levels = PATTERNS[arguments.pattern](arguments.seed)
    if arguments.action == "write":
        search_floor.write_hex(levels, arguments.levels)
        return 0
    return compare(levels, arguments.dump)


if __name__ == "__main__":
    sys.exit(main())
