#!/usr/bin/env python3
# ============================================================================
# floor_neighbours.py : bursts two bins beside an older carrier or burst
# ============================================================================
import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from model import cases, search, waveform  # noqa: E402
from model.floor_settle import column_before  # noqa: E402

RULE = search.Search.column


def build(kind, seed):
    """A late burst two bins beside a carrier, or a second burst two bins beside an older one."""
    rng = np.random.default_rng(seed)
    k = int(rng.integers(8, 56))
    side = 1 if rng.random() < 0.5 else -1
    tones, bursts = [], []
    if kind == "carrier":
        tones.append(waveform.Tone(start=0, frequency=cases.frequency(k, float(rng.uniform(-0.5, 0.5))),
                                   amplitude=float(rng.uniform(3, 30)), phase=float(rng.uniform(0, 2 * math.pi))))
        start = int(rng.integers(2, 30)) * 128 + int(rng.integers(0, 128))
        columns = 200
    else:
        bursts.append(waveform.Burst(start=2 * 128 + int(rng.integers(0, 128)), payload=cases.payload(rng, 1),
                                     frequency=cases.frequency(k, float(rng.uniform(-0.3, 0.3))),
                                     amplitude=float(rng.uniform(20, 36)), phase=float(rng.uniform(0, 2 * math.pi))))
        start = int(rng.integers(4, 30)) * 128 + int(rng.integers(0, 128))
        columns = 100
    bursts.append(waveform.Burst(start=start, payload=cases.payload(rng, 1),
                                 frequency=cases.frequency(k + 2 * side, float(rng.uniform(-0.3, 0.3))),
                                 amplitude=float(rng.uniform(20, 36)), phase=float(rng.uniform(0, 2 * math.pi))))
    case = cases.Case(f"{kind}_neighbour", seed, 5.0, columns, 0, bursts, tones=tones, bin_slack=1)
    case.floor = cases.noise_floor(case.sigma, seed)
    return case


# A burst is captured when a track that opened earlier, at least two bins
# away, covers its start and ends within a bin of it.
def outcome(case, before):
    search.Search.column = column_before if before else RULE
    result = case.model().run(case.beats())
    search.Search.column = RULE
    burst = case.bursts[-1]
    if (len(burst.payload), burst.payload, burst.crc) in result.frame_keys():
        return "decoded"
    for track in result.tracks:
        covers = track.first_seq < burst.first_column and track.last_seq >= burst.first_column + 20
        if covers and cases.bin_distance(track.first_bin, burst.bin) >= 2 \
                and any(cases.bin_distance(k, burst.bin) <= 1 for k in track.bins[-10:]):
            return "captured"
    return "other"


def point(arguments):
    kind, seed = arguments
    case = build(kind, seed)
    return kind, outcome(case, True), outcome(case, False)


def main():
    parser = argparse.ArgumentParser(description="Outcome of a burst two bins beside an older signal.")
    parser.add_argument("--seeds", type=int, default=400)
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()
    work = [(kind, seed) for kind in ("carrier", "burst") for seed in range(arguments.seeds)]
    table = {}
    lost = {"carrier": 0, "burst": 0}
    with Pool(arguments.jobs) as pool:
        for kind, before, after in pool.imap_unordered(point, work, chunksize=2):
            for rule, result in (("before 0006", before), ("with 0006", after)):
                table[(kind, rule, result)] = table.get((kind, rule, result), 0) + 1
            lost[kind] += before == "decoded" and after != "decoded"
    print(f"{'beside':<8} {'rule':<12} {'decoded':>8} {'captured':>9} {'other':>6}")
    for kind in ("carrier", "burst"):
        for rule in ("before 0006", "with 0006"):
            counts = [table.get((kind, rule, result), 0) for result in ("decoded", "captured", "other")]
            print(f"{kind:<8} {rule:<12} {counts[0]:>8} {counts[1]:>9} {counts[2]:>6}")
    for kind in ("carrier", "burst"):
        print(f"beside a {kind}: {lost[kind]} decoded only before 0006")
    return 0


if __name__ == "__main__":
    sys.exit(main())
