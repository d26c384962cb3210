#!/usr/bin/env python3
# ============================================================================
# cases.py : joined and flat VSS networks of the slice
# ============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict
from raw import write_deck

NODE = re.compile(r"(ITermNode|Node)_(\w+?)_(-?\d+)_(-?\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=("joined", "flat"))
parser.add_argument("--top", required=True, help="VSS network of the slice's cells alone")
parser.add_argument("--partition", help="VSS network of the partition, for the flat case")
parser.add_argument("--facts", required=True, help="partition.json of partition.py")
parser.add_argument("--out", required=True, help="deck to write")
arguments = parser.parse_args()

with open(arguments.facts) as handle:
    facts = json.load(handle)
ORIGIN = facts["origin"]
LAYER = facts["layer"]
CENTRES = {x + ORIGIN[0] for x in facts["straps"]}


def parse(name):
    found = NODE.match(name)
    return found.group(1), found.group(2), int(found.group(3)), int(found.group(4))


def lines(path):
    with open(path) as handle:
        for line in handle:
            if line[:1] in "RIV":
                yield line.split()


def on_strap(layer_a, x_a, layer_b, x_b):
    return layer_a == layer_b == LAYER and x_a == x_b and x_a in CENTRES


def top_elements(skip_straps=False):
    for parts in lines(arguments.top):
        if parts[0][0] == "R":
            parts = [parts[0], parts[1], parts[2], parts[3][2:]]
            if skip_straps:
                _, layer_a, x_a, _ = parse(parts[1])
                _, layer_b, x_b, _ = parse(parts[2])
                if on_strap(layer_a, x_a, layer_b, x_b):
                    continue
        yield parts


def strap_segments(path, offset):
    """Strap pieces by x in the slice's frame, with their ohms per database unit."""
    segments = defaultdict(list)
    for parts in lines(path):
        if parts[0][0] != "R":
            continue
        _, layer_a, x_a, y_a = parse(parts[1])
        _, layer_b, x_b, y_b = parse(parts[2])
        x_a, x_b, y_a, y_b = x_a + offset[0], x_b + offset[0], y_a + offset[1], y_b + offset[1]
        if on_strap(layer_a, x_a, layer_b, x_b) and y_a != y_b:
            low, high = sorted((y_a, y_b))
            segments[x_a].append((low, high, float(parts[3][2:]) / (high - low)))
    return segments


def gaps(segments):
    """Stretches of a strap between its lowest and highest node that no piece covers."""
    found = []
    for x, pieces in segments.items():
        pieces = sorted(pieces)
        reach = pieces[0][1]
        for low, high, _ in pieces[1:]:
            if low > reach:
                found.append((x, reach, low))
            reach = max(reach, high)
    return found


# ---------------------------------------------------------------- joined straps
# As in sign-off, one node of every partition strap, the one nearest the
# joint height, is tied to a single terminal that takes the partition's
# current.
def joined():
    elements = list(top_elements())
    nodes = defaultdict(list)
    for parts in elements:
        if parts[0][0] == "R":
            for name in parts[1:3]:
                _, layer, x, y = parse(name)
                if layer == LAYER and x in CENTRES:
                    nodes[x].append((abs(y - facts["joint_y"]), name))
    for index, x in enumerate(sorted(CENTRES)):
        elements.append([f"Rjoin{index}", "joint", min(nodes[x])[1], "1e-4"])
        print(f"joint node of strap {x / facts['dbu']:.2f}: {min(nodes[x])[1]}")
    elements.append(["Ipartition", "0", "joint", "DC", f"{facts['partition_watts'] / facts['volts']:.6e}"])
    return elements


# ---------------------------------------------------------------- flat
# The partition's network is moved into the slice's frame. Its strap pins
# and the slice's straps over them are one metal, so each strap is chained
# anew through the nodes of both at the slice's resistance per length.
def flat():
    if not arguments.partition:
        sys.exit("the flat case needs the partition's network")
    dbu = facts["dbu"]
    top_straps = strap_segments(arguments.top, (0, 0))
    partition_straps = strap_segments(arguments.partition, ORIGIN)
    for label, segments in (("slice", top_straps), ("partition", partition_straps)):
        values = sorted(ohms for pieces in segments.values() for _, _, ohms in pieces)
        spans = [(min(low for low, _, _ in pieces), max(high for _, high, _ in pieces)) for pieces in segments.values()]
        print(f"{label} straps: {len(segments)}, {len(values)} pieces, {values[0] * dbu:.6f} to "
              f"{values[-1] * dbu:.6f} ohm/um, y {min(s[0] for s in spans) / dbu:.2f} to {max(s[1] for s in spans) / dbu:.2f} um")
    holes = gaps(top_straps)
    if len(top_straps) != len(CENTRES) or len(partition_straps) != len(CENTRES) or holes:
        sys.exit(f"slice straps over the partition are not whole: {len(top_straps)} straps of the slice, "
                 f"{len(partition_straps)} of the partition, gaps {holes[:4]}")
    values = sorted(ohms for pieces in top_straps.values() for _, _, ohms in pieces)
    resistivity = values[len(values) // 2]

    elements = list(top_elements(skip_straps=True))
    strap_nodes = defaultdict(set)
    for x, pieces in top_straps.items():
        for low, high, _ in pieces:
            strap_nodes[x].update((low, high))

    def rename(name):
        kind, layer, x, y = parse(name)
        x, y = x + ORIGIN[0], y + ORIGIN[1]
        if layer == LAYER and x in CENTRES:
            strap_nodes[x].add(y)
            return f"Node_{LAYER}_{x}_{y}"
        return f"{kind}_{layer}_{x}_{y}_p"

    for parts in lines(arguments.partition):
        if parts[0][0] == "R":
            first, second = rename(parts[1]), rename(parts[2])
            if not first.endswith("_p") and not second.endswith("_p"):
                continue
            elements.append([parts[0] + "p", first, second, parts[3][2:]])
        elif parts[0][0] == "I":
            elements.append([parts[0] + "p", parts[1], rename(parts[2]) if parts[1] == "0" else parts[2]] + parts[3:])
    for x, heights in strap_nodes.items():
        heights = sorted(heights)
        for index, (low, high) in enumerate(zip(heights, heights[1:])):
            elements.append([f"Rstrap{x}_{index}", f"Node_{LAYER}_{x}_{low}", f"Node_{LAYER}_{x}_{high}",
                             f"{resistivity * (high - low):.6e}"])
    print(f"strap resistance {resistivity * dbu:.6f} ohm/um")
    return elements


elements = {"joined": joined, "flat": flat}[arguments.case]()
write_deck(arguments.out, elements)
print(arguments.case, len(elements), "elements")
