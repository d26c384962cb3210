#!/usr/bin/env python3
# ============================================================================
# source_current.py : current at each supply entry of an IR-drop run
# ============================================================================
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# share of the expected current that the sources may miss, besides the
# rounding of the power in the log
BALANCE = 0.002


# ---------------------------------------------------------------- sign-off's IR files
def read_sources(script):
    """Layer and box in um of each source that sign-off's solver script places."""
    text = Path(script).read_text()
    found = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not found:
        sys.exit(f"{script}: no source list")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found.group(1))
    return [(layer, *(int(value) / 1000 for value in box)) for layer, *box in boxes]


def read_total(log, script):
    """Total power in W, its rounding in W, and the supply voltage."""
    power = re.search(r"^Total power\s*:\s*(\d)\.(\d+)e([-+]\d+) W", Path(log).read_text(), re.M)
    volts = re.search(r'^set ::so::volts "([^"]+)"', Path(script).read_text(), re.M)
    if not power or not volts:
        sys.exit(f"{log}: no total power or supply voltage")
    digits = len(power.group(2))
    exponent = int(power.group(3))
    value = float(f"{power.group(1)}.{power.group(2)}e{exponent}")
    return value, 0.5 * 10.0 ** (exponent - digits), float(volts.group(1))


def read_pieces(currents):
    with open(currents) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            yield (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])), float(row[6])


# ---------------------------------------------------------------- currents
def source_of(sources, node):
    layer, x, y = node
    for index, (source_layer, left, bottom, right, top) in enumerate(sources):
        if layer == source_layer and left <= x <= right and bottom <= y <= top:
            return index
    return None


def source_currents(pieces, sources):
    """Current in A through every piece that has exactly one node on a source."""
    totals = [0.0] * len(sources)
    for first, second, current in pieces:
        first_source = source_of(sources, first)
        second_source = source_of(sources, second)
        if (first_source is None) != (second_source is None):
            totals[first_source if first_source is not None else second_source] += current
    return totals


def unbalanced_nodes(pieces, layer, tolerance):
    """Nodes of a layer whose listed pieces cannot balance, with the remainder in A.

    A node that carries a block's terminal is joined to it by links that the
    current file does not list, so its pieces leave a remainder."""
    at_node = defaultdict(list)
    for first, second, current in pieces:
        for node in (first, second):
            if node[0] == layer:
                at_node[node].append(current)
    found = {}
    for node, currents in at_node.items():
        remainder = 2 * max(currents) - sum(currents)
        if remainder > tolerance:
            found[node] = remainder
    return found, at_node


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the ir folder of a sign-off run")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--offset", nargs=2, type=float, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="added to every position, to give a partition's entries in the top's frame")
    parser.add_argument("--joint", nargs=2, type=float, metavar=("Y", "MA"),
                        help="height in um at which the analysis joins a block's terminal to its straps, "
                             "and the block's own current in mA")
    arguments = parser.parse_args()

    status = 0
    for net in arguments.nets:
        stem = Path(arguments.folder) / net
        sources = read_sources(f"{stem}.tcl")
        pieces = list(read_pieces(f"{stem}.current.csv"))
        totals = source_currents(pieces, sources)
        power, rounding, volts = read_total(f"{stem}.log", f"{stem}.tcl")
        expected = power / volts
        allowed = rounding / volts + BALANCE * expected
        layer = sources[0][0]

        # A block's terminal joined to a source passes current that no piece
        # lists. Every piece at a joined node then flows into the joint, so
        # it counts with that source, and so does the block's own current.
        joint_current = 0.0
        if arguments.joint:
            height, block_milliamps = arguments.joint
            found, at_node = unbalanced_nodes(pieces, layer, 1e-6)
            # the joint spans the unbalanced nodes at its height, and takes
            # in a strap between them whose two sides happen to be equal
            span = [node[1] for node in found if abs(node[2] - height) < 0.005]
            if not span:
                print(f"{net}: no unbalanced node at y {height}")
                status = 1
                continue
            joined = [node for node in at_node
                      if abs(node[2] - height) < 0.005 and min(span) <= node[1] <= max(span)]
            holders = {source_of(sources, node) for node in joined} - {None}
            if len(holders) != 1:
                print(f"{net}: the nodes at y {height} hold {len(holders)} sources, so their current is not known")
                status = 1
                continue
            holder = holders.pop()
            for node in joined:
                if source_of(sources, node) is None:
                    joint_current += sum(at_node[node])
            joint_current += block_milliamps / 1e3
            totals[holder] += joint_current

        print(f"{net}: {len(sources)} sources, {sum(totals) * 1e3:.2f} mA in all, "
              f"{expected * 1e3:.2f} mA from {power * 1e3:.2f} mW at {volts} V")
        if joint_current:
            print(f"  {joint_current * 1e3:.2f} mA of it through the block's joint at y {arguments.joint[0]}")
        print(f"  {'x_um':>10}  {'y_um':>10}  {'mA':>8}")
        straps = defaultdict(float)
        for (_, left, bottom, right, top), current in zip(sources, totals):
            x = (left + right) / 2 + arguments.offset[0]
            y = (bottom + top) / 2 + arguments.offset[1]
            straps[x] += current
            print(f"  {x:10.2f}  {y:10.2f}  {current * 1e3:8.3f}")
        if len(straps) < len(sources):
            for x, current in sorted(straps.items()):
                print(f"  strap at x {x:.2f}: {current * 1e3:.3f} mA")

        # balance
        missing = expected - sum(totals)
        if abs(missing) <= allowed:
            print(f"  balance: {missing * 1e3:+.2f} mA, within {allowed * 1e3:.2f} mA")
            continue
        status = 1
        print(f"  UNBALANCED: the sources miss {missing * 1e3:+.2f} mA, more than {allowed * 1e3:.2f} mA")
        found, _ = unbalanced_nodes(pieces, layer, 1e-6)
        heights = defaultdict(list)
        for node, remainder in found.items():
            if source_of(sources, node) is None:
                heights[round(node[2], 3)].append(remainder)
        for height, remainders in sorted(heights.items(), key=lambda item: -sum(item[1]))[:5]:
            print(f"  pieces on {layer} leave {sum(remainders) * 1e3:.3f} mA at {len(remainders)} nodes of y {height}")
    return status


if __name__ == "__main__":
    sys.exit(main())
