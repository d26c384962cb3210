#!/usr/bin/env python3
# ============================================================================
# partition.py : partition placement, VSS straps and sign-off's joint
# ============================================================================
import argparse
import csv
import json
import sys
from collections import defaultdict

# smallest remainder in A that marks a node of the current file as joined
REMAINDER = 1e-6


def read_layout(path):
    facts = {"pins": []}
    with open(path) as handle:
        for line in handle:
            key, *values = line.split()
            if key == "instance":
                facts["instance"], facts["master"], facts["orient"] = values
            elif key == "pin":
                facts["pins"].append((values[0], *map(int, values[1:])))
            else:
                facts[key] = [int(value) for value in values]
    return facts


def unbalanced_nodes(currents, layer, xs, low, high):
    """Nodes of the straps whose listed pieces leave a remainder, by strap."""
    at_node = defaultdict(list)
    with open(currents) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            for node_layer, x, y in (row[0:3], row[3:6]):
                x, y = round(float(x), 3), round(float(y), 3)
                if node_layer == layer and x in xs and low <= y <= high:
                    at_node[(x, y)].append(float(row[6]))
    found = defaultdict(list)
    for (x, y), values in at_node.items():
        remainder = 2 * max(values) - sum(values)
        if remainder > REMAINDER:
            found[x].append((y, remainder))
    return found


# ---------------------------------------------------------------- derive
def derive(arguments):
    facts = read_layout(arguments.layout)
    if facts.get("orient") != "R0":
        sys.exit(f"{arguments.layout}: the partition is placed {facts.get('orient')}, only R0 is handled")
    layers = {pin[0] for pin in facts["pins"]}
    if len(layers) != 1:
        sys.exit(f"{arguments.layout}: VSS pins on {len(layers)} layers")
    layer = layers.pop()
    dbu = facts["dbu"][0]
    origin = facts["origin"]
    straps = sorted((left + right) // 2 for _, left, _, right, _ in facts["pins"])

    # Sign-off's analysis joins the abstract's VSS terminal to one node of
    # each strap, which the current file does not list. The joint height is
    # where those nodes lie. The pins' own middle is not used, because the
    # layout tool's nodes nearest to it differ on four straps.
    xs = {round((origin[0] + x) / dbu, 3) for x in straps}
    low, high = origin[1] / dbu, (origin[1] + facts["size"][1]) / dbu
    found = unbalanced_nodes(arguments.currents, layer, xs, low, high)
    heights = {y for nodes in found.values() for y, _ in nodes}
    missing = sorted(xs - set(found))
    if missing or len(heights) != 1 or any(len(nodes) != 1 for nodes in found.values()):
        print(f"{arguments.currents}: no single joint height over the {len(xs)} straps: "
              f"heights {sorted(heights)[:6]}, straps without a joined node {missing[:4]}")
        return 1
    joint = heights.pop()
    remainders = [nodes[0][1] for nodes in found.values()]

    with open(arguments.report) as handle:
        watts = sum(float(row["total_w"]) for row in csv.DictReader(handle, delimiter="\t"))

    result = {"instance": facts["instance"], "dbu": dbu, "origin": origin, "layer": layer, "straps": straps,
              "joint_y": round(joint * dbu), "partition_watts": watts, "volts": arguments.volts}
    with open(arguments.out, "w") as out:
        json.dump(result, out, indent=1)
        out.write("\n")
    print(f"partition {facts['instance']} ({facts['master']}, R0) at ({origin[0] / dbu:g}, {origin[1] / dbu:g}), "
          f"{len(straps)} VSS straps on {layer} at x {min(xs):g} to {max(xs):g}")
    print(f"  sign-off joins them at y {joint:g}, remainders {min(remainders) * 1e3:.3f} to "
          f"{max(remainders) * 1e3:.3f} mA")
    print(f"  partition power {watts * 1e3:.4f} mW, {watts / arguments.volts * 1e3:.4f} mA")
    return 0


# ---------------------------------------------------------------- show
def show(arguments):
    with open(arguments.facts) as handle:
        facts = json.load(handle)
    dbu = facts["dbu"]
    if arguments.field == "offset":
        print(f"{facts['origin'][0] / dbu:g} {facts['origin'][1] / dbu:g}")
    elif arguments.field == "joint":
        print(f"{facts['joint_y'] / dbu:g} {facts['partition_watts'] / facts['volts'] * 1e3:.2f}")
    else:
        print(dbu)
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("derive")
command.add_argument("--layout", required=True, help="partition.txt written by slice_ir.tcl")
command.add_argument("--currents", required=True, help="VSS current file of the slice's sign-off")
command.add_argument("--report", required=True, help="instances.tsv of the partition's sign-off")
command.add_argument("--volts", type=float, required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=derive)
command = commands.add_parser("show")
command.add_argument("facts")
command.add_argument("field", choices=("offset", "joint", "dbu"))
command.set_defaults(run=show)
arguments = parser.parse_args()
sys.exit(arguments.run(arguments))
