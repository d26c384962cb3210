#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py : faulty inputs for the checks of the flat IR analysis
# ============================================================================
import argparse
import csv
import json
import re
import sys
import pandas as pd

NODE = re.compile(r"Node_(\w+?)_(-?\d+)_(-?\d+)$")


# ---------------------------------------------------------------- power report without totals
def report(arguments):
    with open(arguments.source) as handle, open(arguments.out, "w", newline="") as out:
        rows = csv.DictReader(handle, delimiter="\t")
        fields = [field for field in rows.fieldnames if field != "total_w"]
        writer = csv.DictWriter(out, fields, delimiter="\t", extrasaction="ignore")
        writer.writeheader()
        for index, row in enumerate(rows):
            if index == 100:
                break
            writer.writerow(row)


# ---------------------------------------------------------------- every tenth power missing
def powers(arguments):
    with open(arguments.source) as handle, open(arguments.out, "w") as out:
        for number, line in enumerate(handle, 1):
            if number % 10:
                out.write(line)


# ---------------------------------------------------------------- one terminal moved by 20 uV
def voltage(arguments):
    table = pd.read_csv(arguments.source)
    row = (table["Voltage"] - table["Voltage"].median()).abs().idxmax()
    table.loc[row, "Voltage"] += 20e-6
    table.to_csv(arguments.out, index=False)
    print(f"moved {table.loc[row, 'Instance']} by 20 uV")


# ---------------------------------------------------------------- slice strap with a piece missing
# The piece nearest the joint lies well inside the strap, so it leaves a gap.
def strap(arguments):
    with open(arguments.facts) as handle:
        facts = json.load(handle)
    x = facts["origin"][0] + facts["straps"][0]
    best = None
    with open(arguments.source) as handle:
        for line in handle:
            if line[:1] != "R":
                continue
            name, first, second = line.split()[:3]
            ends = [NODE.match(node) for node in (first, second)]
            if all(end and end.group(1) == facts["layer"] and int(end.group(2)) == x for end in ends):
                distance = min(abs(int(end.group(3)) - facts["joint_y"]) for end in ends)
                if ends[0].group(3) != ends[1].group(3) and (best is None or distance < best[0]):
                    best = (distance, name)
    if best is None:
        sys.exit(f"{arguments.source}: no piece of the strap at x {x}")
    with open(arguments.source) as handle, open(arguments.out, "w") as out:
        for line in handle:
            if not line.startswith(best[1] + " "):
                out.write(line)
    print(f"removed {best[1]}")


# ---------------------------------------------------------------- sink that the solution lacks
def sink(arguments):
    with open(arguments.source) as handle:
        lines = handle.readlines()
    node = next(line.split()[2] for line in lines if line.startswith("I") and line.split()[1] == "0")
    lines.insert(1, f"Iextra 0 {node} DC 1.0e-3\n")
    with open(arguments.out, "w") as out:
        out.writelines(lines)


# ---------------------------------------------------------------- analysis without the flat case
def analysis(arguments):
    with open(arguments.source) as handle:
        lines = handle.readlines()
    with open(arguments.out, "w") as out:
        out.writelines(lines[:3])


# ---------------------------------------------------------------- source file with an entry moved by 1 um
def sources(arguments):
    with open(arguments.source) as handle:
        lines = handle.readlines()
    x, rest = lines[0].split(",", 1)
    lines[0] = f"{float(x) + 1:g},{rest}"
    with open(arguments.out, "w") as out:
        out.writelines(lines)


# ---------------------------------------------------------------- partition moved off its straps
def layout(arguments):
    with open(arguments.source) as handle, open(arguments.out, "w") as out:
        lines = handle.readlines()
        dbu = int(next(line.split()[1] for line in lines if line.startswith("dbu ")))
        for line in lines:
            if line.startswith("origin "):
                _, x, y = line.split()
                line = f"origin {int(x) + 10 * dbu} {y}\n"
            out.write(line)


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=("report", "powers", "voltage", "strap", "sink", "analysis", "sources", "layout"))
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--facts", help="partition.json, for the strap")
arguments = parser.parse_args()
globals()[arguments.kind](arguments)
