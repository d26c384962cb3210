#!/usr/bin/env python3
# ============================================================================
# analyze.py : entry currents and worst VSS drop of each case
# ============================================================================
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from raw import raw_of, read_raw

NODE = re.compile(r"(itermnode|node)_(\w+?)_(-?\d+)_(-?\d+)(_p)?$")

parser = argparse.ArgumentParser()
parser.add_argument("cases", nargs="+", metavar="NAME=DECK", help="a case and its deck, solved beside it")
parser.add_argument("--entries", required=True, help="power_sources.toml of the slice")
parser.add_argument("--sources", required=True, help="the layout tool's VSS source file of the slice")
parser.add_argument("--facts", required=True, help="partition.json of partition.py")
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--balance-ma", type=float, default=0.01, help="largest difference of entries and sinks")
arguments = parser.parse_args()

# ---------------------------------------------------------------- entries
# The layout tool's sources must be the configured entry points, and each
# takes the pad of its source file.
with open(arguments.facts) as handle:
    DBU = json.load(handle)["dbu"]
with open(arguments.entries, "rb") as handle:
    points = tomllib.load(handle)["power"]["sources"]["VSS"]
with open(arguments.sources) as handle:
    pads = {(float(row[0]), float(row[1])): float(row[2]) for row in csv.reader(handle)}
if set(pads) != {(x, y) for _, x, y in points}:
    sys.exit(f"{arguments.sources} does not hold the entry points of {arguments.entries}")
LAYERS = {layer.lower() for layer, _, _ in points}
if len(LAYERS) != 1:
    sys.exit(f"{arguments.entries}: VSS entries on {len(LAYERS)} layers")
LAYER = LAYERS.pop()
ENTRIES = sorted((round(x * DBU), round(y * DBU), round(pads[(x, y)] * DBU / 2)) for _, x, y in points)
COLUMNS = sorted({x for x, _, _ in ENTRIES})
ROWS = sorted({y for _, y, _ in ENTRIES})
if len(ENTRIES) != len(COLUMNS) * len(ROWS):
    sys.exit(f"{arguments.entries}: the VSS entries do not form a grid")


def entry_of(x, y):
    for index, (entry_x, entry_y, half) in enumerate(ENTRIES):
        if abs(x - entry_x) <= half and abs(y - entry_y) <= half:
            return index
    return None


status = 0
for case in arguments.cases:
    name, deck = case.split("=")
    solution = read_raw(raw_of(deck))
    volts = {key[2:-1]: value for key, value in solution.items() if key.startswith("v(")}

    # ---------------------------------------------------------------- worst terminals
    worst = {False: (0.0, None), True: (0.0, None)}
    for node, value in volts.items():
        found = NODE.match(node)
        if found and found.group(1) == "itermnode":
            inside = found.group(5) is not None
            if value > worst[inside][0]:
                worst[inside] = (value, (int(found.group(3)) / DBU, int(found.group(4)) / DBU))

    # ---------------------------------------------------------------- entries and listed pieces
    # Listed pieces are those with exactly one slice node on the entry layer
    # in an entry box, as a current file would give them. The joint is not listed.
    sunk = 0.0
    sources = {}
    listed = defaultdict(float)
    with open(deck) as handle:
        for line in handle:
            parts = line.split()
            if not parts or parts[0][0] not in "IVR":
                continue
            if parts[0][0] == "I":
                sunk += float(parts[4]) if parts[1] == "0" else -float(parts[4])
            elif parts[0][0] == "V":
                sources[parts[0].lower()] = parts[1].lower()
            elif not parts[0].startswith("Rjoin"):
                first, second, ohms = parts[1].lower(), parts[2].lower(), float(parts[3])
                where = []
                for node in (first, second):
                    found = NODE.match(node)
                    where.append(entry_of(int(found.group(3)), int(found.group(4)))
                                 if found and found.group(2) == LAYER and not found.group(5) else None)
                if (where[0] is None) != (where[1] is None):
                    current = (volts.get(first, 0.0) - volts.get(second, 0.0)) / ohms
                    listed[where[0] if where[0] is not None else where[1]] += abs(current)
    entries = defaultdict(float)
    for source, node in sources.items():
        found = NODE.match(node)
        # ngspice counts a source's current positive into its plus node
        entries[entry_of(int(found.group(3)), int(found.group(4)))] += solution[f"i({source})"]
    if None in entries:
        print(f"{name}: a source lies outside every entry box")
        status = 1

    # ---------------------------------------------------------------- report
    total = sum(entries.values())
    print(f"{name}: sinks {sunk * 1e3:.2f} mA, entries {total * 1e3:.2f} mA, listed pieces {sum(listed.values()) * 1e3:.2f} mA")
    print(f"  worst slice terminal {worst[False][0] * 1e3:.3f} mV ({worst[False][0] / arguments.volts * 100:.3f}%) at {worst[False][1]}")
    if worst[True][1]:
        print(f"  worst partition terminal {worst[True][0] * 1e3:.3f} mV ({worst[True][0] / arguments.volts * 100:.3f}%) at {worst[True][1]}")
    if "joint" in volts:
        print(f"  joint at {volts['joint'] * 1e6:.1f} uV")
    labels = [f"y {y / DBU:g}" for y in ROWS]
    print(f"  {'x_um':>9}  " + "  ".join(f"{label:>8}" for label in labels) + f"  {'strap':>7}  (mA, listed in brackets)")
    for column, x in enumerate(COLUMNS):
        indices = [len(ROWS) * column + row for row in range(len(ROWS))]
        values = [entries[index] * 1e3 for index in indices]
        print(f"  {x / DBU:9.2f}  " + "  ".join(f"{value:8.2f}" for value in values)
              + f"  {sum(values):7.2f}  (" + " ".join(f"{listed[index] * 1e3:.2f}" for index in indices) + ")")

    # ---------------------------------------------------------------- balance
    if abs(total - sunk) * 1e3 > arguments.balance_ma:
        print(f"  UNBALANCED: entries and sinks differ by {(total - sunk) * 1e3:+.3f} mA")
        status = 1
    else:
        print(f"  balance: {(total - sunk) * 1e3:+.4f} mA, within {arguments.balance_ma} mA")
sys.exit(status)
