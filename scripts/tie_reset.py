#!/usr/bin/env python3
# ============================================================================
# tie_reset.py : faulty netlist copy with one flop reset tied off
# ============================================================================
"""Copy a netlist with the reset pin of the flop behind an output tied high.

The flop is found from the output port back through buffers and inverters.
A reset check that starts from unknown flops must then fail on that output.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output port of the top module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # driver of every net
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        for output in ("Q", "X", "Y"):
            if output in pins:
                driver[pins[output]] = (cell, name, pins, match)

    net = args.port
    path = []
    while net in driver:
        cell, name, pins, match = driver[net]
        path.append(f"{name} ({cell})")
        if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_dfr"):
            break
        if not cell.startswith(PASS_THROUGH):
            sys.exit(f"{args.port} is driven through {cell} {name}, not a buffer, inverter or flop")
        net = pins["A"]
    else:
        sys.exit(f"no flop found behind {args.port}")

    start, end = match.span(3)
    body = text[start:end]
    body, count = re.subn(r"\.RESET_B\((.*?)\)", ".RESET_B(1'b1)", body, count=1)
    if count != 1:
        sys.exit(f"{name} has no RESET_B pin")
    text = text[:start] + body + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.port}: RESET_B of {name} tied high (path {' <- '.join(path)})")


if __name__ == "__main__":
    main()
