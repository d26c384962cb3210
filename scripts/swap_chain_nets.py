#!/usr/bin/env python3
# ============================================================================
# swap_chain_nets.py : faulty netlist copy with two scan inputs swapped
# ============================================================================
"""Copy a netlist with the scan data inputs of two flops of one chain swapped.

The flops sit at a third and two thirds of the chain, so the chain from
scan_in to scan_out loses the third between them, which the shift test
must see as a wrong length.
"""
import argparse
import re
import sys

from scan_chains import read_chains


def instance_span(text, name):
    pattern = re.compile(r"(?:\\)?" + re.escape(name) + r"\s+\(")
    match = pattern.search(text)
    if not match:
        sys.exit(f"instance {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the netlist")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = read_chains(args.chains)[args.chain]["flops"]
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]

    with open(args.netlist) as handle:
        text = handle.read()

    spans = sorted([instance_span(text, first), instance_span(text, second)])
    scan_pin = re.compile(r"\.SCD\((.*?)\)")
    nets = []
    for start, end in spans:
        match = scan_pin.search(text, start, end)
        if not match:
            sys.exit(f"no SCD pin in instance at offset {start}")
        nets.append(match)

    # Replace from the back, so that the first span keeps its offsets.
    later, earlier = nets[1], nets[0]
    text = text[:later.start(1)] + earlier.group(1) + text[later.end(1):]
    text = text[:earlier.start(1)] + later.group(1) + text[earlier.end(1):]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: SCD of {first} ({earlier.group(1).strip()}) "
          f"swapped with SCD of {second} ({later.group(1).strip()})")


if __name__ == "__main__":
    main()
