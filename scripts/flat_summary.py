#!/usr/bin/env python3
# ============================================================================
# flat_summary.py : flat timing table and verdict of all modes
# ============================================================================
import argparse
import sys
from pathlib import Path

FIELDS = ["mode", "corner"] + [f"{check}_{item}" for check in
                               ("setup", "recovery", "boundary_setup", "hold", "removal", "boundary_hold")
                               for item in ("slack", "failing", "start", "end")]
JUDGED = ["setup", "hold", "recovery", "removal"]


def read_row(path):
    values = path.read_text().rstrip("\n").split("\t")
    if len(values) != len(FIELDS):
        raise ValueError(f"{path}: {len(values)} fields, {len(FIELDS)} expected")
    return dict(zip(FIELDS, values))


def slack_text(row, check):
    return "n/a" if row[f"{check}_slack"] == "none" else row[f"{check}_slack"]


def failed(row, check):
    return row[f"{check}_slack"] != "none" and float(row[f"{check}_slack"]) < 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True, help="folder of the sessions' row files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, problems = [], []
    for corner in args.corners:
        for mode in args.modes:
            path = Path(args.rows) / f"{corner}_{mode}.row"
            if not path.exists():
                problems.append(f"{mode} {corner}: no result, see {corner}_{mode}.log")
                continue
            try:
                rows.append(read_row(path))
            except ValueError as error:
                problems.append(str(error))

    # ---------------------------------------------------------------- slack table
    lines = ["Worst slack (ns) and failing endpoints of each mode and corner.", ""]
    head = ("mode", "corner", "setup", "fails", "hold", "fails", "recovery", "fails", "removal", "fails",
            "boundary setup", "boundary hold", "fails", "result")
    form = "{:<11} {:<7} {:>8} {:>6} {:>8} {:>6} {:>9} {:>6} {:>8} {:>6} {:>15} {:>14} {:>6}  {}"
    lines.append(form.format(*head))
    verdicts = []
    for row in rows:
        bad = [check for check in JUDGED if failed(row, check)]
        verdicts.append(not bad)
        lines.append(form.format(
            row["mode"], row["corner"],
            slack_text(row, "setup"), row["setup_failing"], slack_text(row, "hold"), row["hold_failing"],
            slack_text(row, "recovery"), row["recovery_failing"], slack_text(row, "removal"), row["removal_failing"],
            slack_text(row, "boundary_setup"), slack_text(row, "boundary_hold"), row["boundary_hold_failing"],
            "FAIL" if bad else "pass"))
    lines += ["", "Boundary columns count only the setup and hold paths that cross the partition's ports,",
              "which the hierarchical sign-off times against the partition's timing view."]

    # ---------------------------------------------------------------- worst paths
    lines += ["", "Worst path of each check.", ""]
    form = "{:<11} {:<7} {:<15} {:>8}  {}  ->  {}"
    for row in rows:
        for check in ("setup", "hold", "recovery", "removal", "boundary_setup", "boundary_hold"):
            if row[f"{check}_slack"] != "none":
                lines.append(form.format(row["mode"], row["corner"], check, row[f"{check}_slack"],
                                         row[f"{check}_start"], row[f"{check}_end"]))

    # ---------------------------------------------------------------- verdict
    passed = not problems and len(rows) == len(args.modes) * len(args.corners) and all(verdicts)
    lines.append("")
    lines += [f"not checked: {problem}" for problem in problems]
    failing = verdicts.count(False) + len(problems)
    lines.append("FLAT PASS" if passed else
                 f"FLAT FAIL: {failing} of {len(args.modes) * len(args.corners)} mode and corner pairs fail")

    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
