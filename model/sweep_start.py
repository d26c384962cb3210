#!/usr/bin/env python3
# ============================================================================
# sweep_start.py : decoded start of the job-start cases over noise draws
# ============================================================================
# The model decodes every frame of a case single pass and compares the
# reference symbol's first sample with its burst's, for seeds from the
# case's base seed on.
import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import cases  # noqa: E402


def draw(name_seed):
    name, seed = name_seed
    case = cases.build(name, seed)
    case.iteration_limit = 0
    beats = case.beats()
    result = case.model().run(beats)
    found = {(d.payload, d.crc): d for d in result.frames}
    rows = []
    for b in case.bursts:
        d = found.get((b.payload, b.crc))
        rows.append((b.start, None if d is None else d.start))
    return name, seed, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="+")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()
    work = [(name, cases.BASE_SEEDS[name] + n) for name in arguments.names for n in range(arguments.count)]
    totals = {}
    with ProcessPoolExecutor(arguments.jobs) as pool:
        for name, seed, rows in pool.map(draw, work):
            errors = [None if got is None else got - want for want, got in rows]
            exact = sum(e == 0 for e in errors)
            good, frames, draws = totals.get(name, (0, 0, 0))
            totals[name] = (good + exact, frames + len(rows), draws + (exact == len(rows)))
            print(f"{name} {seed}: {exact}/{len(rows)} exact, errors {errors}", flush=True)
    for name, (good, frames, draws) in totals.items():
        print(f"TOTAL {name}: {good}/{frames} frames exact, {draws}/{arguments.count} draws all exact")


if __name__ == "__main__":
    main()
