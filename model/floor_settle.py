#!/usr/bin/env python3
# ============================================================================
# floor_settle.py : noise floor settling time after a preset or noise rise
# ============================================================================
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from model import fft, search, waveform  # noqa: E402

THRESHOLD = 24
WINDOW = 10
SETTLED = 10

# start floor, noise steps as (sigma, columns), column of the last change
SCENARIOS = {
    "reset floor, sigma 5":      (64, [(5, 400)], 0),
    "floor preset 0, sigma 5":   (0, [(5, 500)], 0),
    "noise rise 6 dB":           (92, [(5, 50), (10, 400)], 50),
    "noise rise 12 dB":          (92, [(5, 50), (20, 500)], 50),
}


def noise_levels(sigma, columns, seed):
    rng = np.random.default_rng(seed)
    i_values, q_values = waveform.render([], 128 * columns, sigma, rng)
    return fft.waterfall_columns(i_values.reshape(-1, 128), q_values.reshape(-1, 128))


# The floor rule before eco/0006: every bin that is not detected updates.
def column_before(self, seq, levels, pass_number=0, update_floor=True):
    levels = np.asarray(levels, dtype=np.int64)
    quiet = ~self.detect(levels)
    floor = self.floor.copy()
    closed = RULE(self, seq, levels, pass_number, update_floor)
    if update_floor:
        floor[quiet] += ((levels[quiet] << 4) - floor[quiet]) >> 4
        self.floor = floor
    return closed


RULE = search.Search.column


def settle_columns(start_floor, steps, change):
    """Columns after the last change until WINDOW columns average under SETTLED detections."""
    finder = search.Search(threshold=THRESHOLD, floor=start_floor)
    detections = []
    seq = 0
    for index, (sigma, columns) in enumerate(steps):
        for levels in noise_levels(sigma, columns, 7 + index):
            detections.append(int(finder.detect(levels).sum()))
            finder.column(seq, levels)
            seq += 1
    for column in range(change, len(detections) - WINDOW):
        if np.mean(detections[column:column + WINDOW]) < SETTLED:
            return column - change
    return None


def main():
    parser = argparse.ArgumentParser(description="Settling time of the noise floor on noise alone.")
    parser.add_argument("--before", action="store_true", help="the floor rule before eco/0006")
    arguments = parser.parse_args()
    if arguments.before:
        search.Search.column = column_before
    for name, (start_floor, steps, change) in SCENARIOS.items():
        columns = settle_columns(start_floor, steps, change)
        text = "not settled" if columns is None else f"{columns} columns"
        print(f"{name:<26} {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
