#!/usr/bin/env python3
# ============================================================================
# sweep_crowd.py : twelve frames at one start, single pass against cancellation
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import cases, gen_cases  # noqa: E402

NAMES = ["start_crowd", "start_crowd_inside"]
LIMITS = (0, 1)

FRAME = re.compile(r"frame: column (\d+) bin (\d+) increment \w+ length \d+ pass (\d) CRC \w+ = expected frame (\d+)")
STATUS = re.compile(r"status: ts_drop (\d+) dup (\d+) jq_full (\d+) trace_drop (\d+) job_drop (\d+)")
LARGEST = re.compile(r"FIGURE cancel_column_cycles (\d+)")
FAILURE = re.compile(r"BENCH FAIL at [^:]*: (.*)")


def label(name, seed, limit):
    return f"{name}_{seed}_{limit}"


# ---------------------------------------------------------------- cases
def write(root, seeds, names):
    folder = Path(root) / "tests" / "cases"
    for name in names:
        for seed in seeds:
            for limit in LIMITS:
                gen_cases.generate(name, folder, seed=seed, iteration_limit=limit,
                                   folder_name=label(name, seed, limit))


# ---------------------------------------------------------------- tally
def outcome(log):
    """Pass of each expected frame, final status, largest column count and failures of one run."""
    text = log.read_text() if log.exists() else ""
    if "BENCH PASS" not in text and "BENCH FAIL" not in text:
        return None
    # Frames count up to the final status read, as its counters do.
    statuses = list(STATUS.finditer(text))
    end = statuses[-1].start() if statuses else len(text)
    passes = {}
    for match in FRAME.finditer(text, 0, end):
        passes.setdefault(int(match.group(4)), int(match.group(3)))
    status = [tuple(map(int, match.groups())) for match in statuses]
    largest = LARGEST.findall(text)
    failures = [message for message in FAILURE.findall(text)
                if "not decoded" not in message and "no cancellation in this run" not in message]
    return {"passes": passes, "status": status[-1] if status else None,
            "largest": int(largest[-1]) if largest else 0, "failures": failures}


def compare(single, cancel):
    lost = [e for e in single["passes"] if e not in cancel["passes"]]
    late = [e for e in single["passes"] if cancel["passes"].get(e, 0) > 0]
    gained = [e for e in cancel["passes"] if e not in single["passes"]]
    return lost, late, gained


def tally(root, designs, names):
    folder = Path(root) / "tests" / "cases"
    print(f"{'design':<12} {'case':<26} {'frames':>6} {'single':>6} {'cancel':>6} {'lost':>4} {'pass 1':>6} "
          f"{'gained':>6} {'ts_drop':>9} {'dup':>7} {'jq_full':>7} {'column':>6}  failures with cancellation")
    totals = {}
    for design in designs:
        for name in names:
            for meta in sorted(folder.glob(f"{name}_*_0/meta.hex")):
                match = re.fullmatch(rf"{name}_(\d+)_0", meta.parent.name)
                if not match:
                    continue
                seed = int(match.group(1))
                frames = cases.read_hex(meta)[1]
                single = outcome(Path(root) / "logs" / design / f"{label(name, seed, 0)}.log")
                cancel = outcome(Path(root) / "logs" / design / f"{label(name, seed, 1)}.log")
                if single is None or cancel is None:
                    print(f"{design:<12} {label(name, seed, 'x'):<26} no verdict")
                    continue
                lost, late, gained = compare(single, cancel)
                row = totals.setdefault((design, name), [0, 0, 0, 0, 0, 0])
                for index, value in enumerate((1, len(single["passes"]), len(cancel["passes"]),
                                               len(lost), len(late), len(gained))):
                    row[index] += value
                # A run that the testbench ends early reads no final status.
                single_status = single["status"] or ("-",) * 5
                cancel_status = cancel["status"] or ("-",) * 5
                drops = f"{single_status[0]}/{cancel_status[0]}"
                dups = f"{single_status[1]}/{cancel_status[1]}"
                failures = sorted({re.sub(r"\d+", "N", message) for message in cancel["failures"]})
                print(f"{design:<12} {meta.parent.name[:-2]:<26} {frames:6d} {len(single['passes']):6d} "
                      f"{len(cancel['passes']):6d} {len(lost):4d} {len(late):6d} {len(gained):6d} {drops:>9} "
                      f"{dups:>7} {cancel_status[2]:>7} {cancel['largest']:6d}  {'; '.join(failures)}")
                for index in lost:
                    print(f"{'':<39} lost frame {index}")
                for index in late:
                    print(f"{'':<39} frame {index} at pass {cancel['passes'][index]}")
    print()
    print(f"{'design':<12} {'case':<20} {'seeds':>5} {'single':>6} {'cancel':>6} {'lost':>4} {'pass 1':>6} {'gained':>6}")
    for (design, name), row in totals.items():
        print(f"{design:<12} {name:<20} " + " ".join(f"{value:{width}d}" for value, width in zip(row, (5, 6, 6, 4, 6, 6))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "tally"])
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(3000, 3008)))
    parser.add_argument("--designs", nargs="+", default=["eco", "without_0008"])
    parser.add_argument("--names", nargs="+", default=NAMES)
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.root, arguments.seeds, arguments.names)
    else:
        tally(arguments.root, arguments.designs, arguments.names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
