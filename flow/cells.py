#!/usr/bin/env python3
# ============================================================================
# cells.py : cell count and area of a netlist
# ============================================================================
import argparse
import re
import sys
from pathlib import Path


# ---------------------------------------------------------------- LEF sizes
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            continue
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                masters[match.group(1)] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1) if kind else "CORE",
                }
    return masters


# ---------------------------------------------------------------- netlist instances
def read_instances(netlist, masters):
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(Path(netlist).read_text()):
        master = match.group(1)
        if master in masters:
            instances.append((match.group(2).lstrip("\\"), master))
    return instances


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


def is_filler(master):
    return re.match(r"sg13g2_(fill|decap|antenna)", master) is not None


def summarize(netlist, lefs, blocks=()):
    masters = read_lef_masters(lefs)
    for block in blocks:
        masters.setdefault(block, {"width": 0.0, "height": 0.0, "class": "BLOCK"})
    summary = {"cells": 0, "cells_no_buffers": 0, "flops": 0, "cell_area": 0.0,
               "macros": [], "macro_area": 0.0}
    for name, master in read_instances(netlist, masters):
        size = masters[master]
        area = size["width"] * size["height"]
        if size["class"] == "BLOCK":
            summary["macros"].append((name, master, size["width"], size["height"]))
            summary["macro_area"] += area
            continue
        if is_filler(master):
            continue
        summary["cells"] += 1
        summary["cell_area"] += area
        if not is_buffer(master):
            summary["cells_no_buffers"] += 1
        if re.match(r"sg13g2_s?df", master):
            summary["flops"] += 1
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    summary = summarize(args.netlist, args.lef, args.block)
    print(f"level             {args.level}")
    print(f"cells             {summary['cells']}")
    print(f"cells_no_buffers  {summary['cells_no_buffers']}")
    print(f"flops             {summary['flops']}")
    print(f"cell_area_um2     {summary['cell_area']:.1f}")
    print(f"macros            {len(summary['macros'])}")
    print(f"macro_area_um2    {summary['macro_area']:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
