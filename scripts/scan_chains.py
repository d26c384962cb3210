#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain lengths from the stitched chain lists
# ============================================================================
"""Write the chain lengths that the scan shift testbench reads.

A chain list of the partition can be given with an offset, so that the
top-level run finds the partition's chains at their top-level scan ports.
"""
import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) flops (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"clock": match.group(2), "count": int(match.group(3)), "flops": []}
            elif line.strip() and current is not None:
                chains[current]["flops"].append(line.strip().replace("\\", ""))
    for index, chain in chains.items():
        if chain["count"] != len(chain["flops"]):
            sys.exit(f"{path}: chain {index} lists {len(chain['flops'])} flops, its header {chain['count']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", action="append", required=True, metavar="FILE[:OFFSET]",
                        help="chain list, with the index of its first top-level port")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in")
    parser.add_argument("--out", required=True, help="lengths file, one hex value a port")
    args = parser.parse_args()

    lengths = [0] * args.ports
    for spec in args.chains:
        path, _, offset = spec.partition(":")
        for index, chain in sorted(read_chains(path).items()):
            port = index + int(offset or 0)
            if port >= args.ports or lengths[port]:
                sys.exit(f"{path}: chain {index} lands on port {port}, which is out of range or taken")
            lengths[port] = chain["count"]
            print(f"scan_out[{port}]  {chain['clock']:<9}  {chain['count']:4d} flops  ({path} chain {index})")

    missing = [port for port, length in enumerate(lengths) if length == 0]
    if missing:
        sys.exit(f"no chain on ports {missing}")

    with open(args.out, "w") as handle:
        handle.write("// chain lengths by port\n")
        for length in lengths:
            handle.write(f"{length:x}\n")


if __name__ == "__main__":
    main()
