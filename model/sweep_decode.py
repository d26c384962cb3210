#!/usr/bin/env python3
# ============================================================================
# sweep_decode.py : decode time of one frame over noise draws
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import cases, gen_cases  # noqa: E402

NAME = "decode"
FIGURES = ("decode_cycles", "refine_cycles")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$", re.MULTILINE)
FAILURE = re.compile(r"BENCH FAIL at [^:]*: (.*)")


def label(seed):
    return f"{NAME}_{seed}"


# ---------------------------------------------------------------- cases
def write(root, draws):
    folder = Path(root) / "tests" / "cases"
    base = cases.BASE_SEEDS[NAME]
    for seed in range(base, base + draws):
        gen_cases.generate(NAME, folder, seed=seed, folder_name=label(seed))


# ---------------------------------------------------------------- tally
def burst_bin(root, seed):
    words = cases.read_hex(Path(root) / "tests" / "cases" / label(seed) / "frames.hex")
    return words[1] & 0xFF


def outcome(log):
    """Verdict, figures and first failure of one run, or None without a verdict."""
    text = log.read_text() if log.exists() else ""
    if "BENCH PASS" not in text and "BENCH FAIL" not in text:
        return None
    figures = {}
    for name, value in FIGURE.findall(text):
        figures.setdefault(name, int(value))
    failures = FAILURE.findall(text)
    return {"passed": "BENCH PASS" in text, "figures": figures, "failure": failures[0] if failures else ""}


def tally(root, draws):
    base = cases.BASE_SEEDS[NAME]
    values = {name: [] for name in FIGURES}
    failed = 0
    print(f"{'seed':>5}  {'bin':>3}  {'verdict':<7}  {'decode':>7}  {'refine':>6}  failure")
    for seed in range(base, base + draws):
        result = outcome(Path(root) / "logs" / f"{label(seed)}.log")
        k = burst_bin(root, seed)
        if result is None:
            failed += 1
            print(f"{seed:5d}  {k:3d}  {'none':<7}  {'-':>7}  {'-':>6}  no verdict")
            continue
        shown = [str(result["figures"].get(name, "-")) for name in FIGURES]
        complete = all(name in result["figures"] for name in FIGURES)
        good = result["passed"] and complete
        failed += not good
        failure = result["failure"] or ("" if complete else "figure missing")
        print(f"{seed:5d}  {k:3d}  {'pass' if good else 'FAIL':<7}  {shown[0]:>7}  {shown[1]:>6}  {failure or '-'}")
        if good:
            for name in FIGURES:
                values[name].append(result["figures"][name])
    for name in FIGURES:
        if values[name]:
            print(f"{name}: min {min(values[name])}, max {max(values[name])} over {len(values[name])} draws")
        else:
            print(f"{name}: no draw")
    print(f"total: {draws - failed} of {draws} draws decoded with both figures")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Write and tally the decode draws.")
    parser.add_argument("action", choices=["write", "tally"])
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--draws", type=int, default=8)
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.root, arguments.draws)
        return 0
    return tally(arguments.root, arguments.draws)


if __name__ == "__main__":
    sys.exit(main())
