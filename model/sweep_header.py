#!/usr/bin/env python3
# ============================================================================
# sweep_header.py : start cases over noise draws
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import cases, gen_cases  # noqa: E402

NAMES = ["start_header", "start_header_phases", "start_strong", "start_strong_before", "start_spread", "start_six", "start_pair", "handover"]

FRAME_OFF = re.compile(r"frame (\d+) \(bin (\d+)\) sent with start column (\d+)")
JOB_STATUS = re.compile(r"job (\d+) ends with status (\d+)")
JOB_COLUMNS = re.compile(r"job (\d+) rewrote columns (\d+) to (\d+)")
FAILURE = re.compile(r"BENCH FAIL at [^:]*: (.*)")


def label(name, seed):
    return f"{name}_{seed}"


# ---------------------------------------------------------------- cases
def write(root, draws, name):
    folder = Path(root) / "tests" / "cases"
    base = cases.BASE_SEEDS[name]
    for seed in range(base, base + draws):
        gen_cases.generate(name, folder, seed=seed, folder_name=label(name, seed))


# ---------------------------------------------------------------- tally
def outcome(log):
    """Frames and jobs off their burst's start, and other failures, of one run."""
    text = log.read_text() if log.exists() else ""
    if "BENCH PASS" not in text and "BENCH FAIL" not in text:
        return None
    frames, jobs, others = [], [], []
    for message in FAILURE.findall(text):
        if match := FRAME_OFF.match(message):
            frames.append((int(match.group(2)), int(match.group(3))))
        elif match := JOB_STATUS.match(message):
            jobs.append(f"job {match.group(1)} status {match.group(2)}")
        elif match := JOB_COLUMNS.match(message):
            jobs.append(f"job {match.group(1)} columns {match.group(2)} to {match.group(3)}")
        else:
            others.append(message)
    return {"frames": frames, "jobs": jobs, "others": others, "passed": "BENCH PASS" in text}


def tally(root, draws, name):
    base = cases.BASE_SEEDS[name]
    failed = 0
    started_off = 0
    frame_count = 0
    job_count = 0
    by_bin = {}
    print(f"{'seed':>5}  {'verdict':<7}  frames or jobs off")
    for seed in range(base, base + draws):
        result = outcome(Path(root) / "logs" / f"{label(name, seed)}.log")
        if result is None:
            failed += 1
            print(f"{seed:5d}  {'none':<7}  no verdict")
            continue
        off = [f"bin {k} column {column}" for k, column in result["frames"]] + result["jobs"] + result["others"]
        failed += not result["passed"]
        started_off += bool(result["frames"] or result["jobs"])
        frame_count += len(result["frames"])
        job_count += len(result["jobs"])
        for k, _ in result["frames"]:
            by_bin[k] = by_bin.get(k, 0) + 1
        print(f"{seed:5d}  {'pass' if result['passed'] else 'FAIL':<7}  {'; '.join(off) or '-'}")
    bins = ", ".join(f"bin {k} in {count}" for k, count in sorted(by_bin.items())) or "none"
    print(f"total: {failed} of {draws} draws fail, {started_off} with a frame or job off its start, "
          f"{frame_count} frames off their start column ({bins}), {job_count} jobs off")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Write and tally the start_header draws.")
    parser.add_argument("action", choices=["write", "tally"])
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--draws", type=int, default=12)
    parser.add_argument("--name", choices=NAMES, default=NAMES[0])
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.root, arguments.draws, arguments.name)
        return 0
    return tally(arguments.root, arguments.draws, arguments.name)


if __name__ == "__main__":
    sys.exit(main())
