#!/usr/bin/env python3
# ============================================================================
# check_solution.py : ngspice terminal voltages against the layout tool's
# ============================================================================
import argparse
import re
import sys
import numpy as np
import pandas as pd
from raw import read_raw

parser = argparse.ArgumentParser()
parser.add_argument("raw")
parser.add_argument("voltages", help="voltage file of the layout tool")
parser.add_argument("--supply", type=float, required=True)
parser.add_argument("--dbu", type=int, required=True, help="database units per micron")
parser.add_argument("--limit-uv", type=float, default=10.0)
parser.add_argument("--skip", default=r"^u_cancel$|u_macro$",
                    help="instances that the voltage file gives at their centre, not at a node")
arguments = parser.parse_args()

# ---------------------------------------------------------------- terminals
solution = read_raw(arguments.raw)
pattern = re.compile(r"v\(itermnode_(\w+?)_(-?\d+)_(-?\d+)\)$")
ours = {}
for name, value in solution.items():
    found = pattern.match(name)
    if found:
        ours[(int(found.group(2)), int(found.group(3)))] = value
table = pd.read_csv(arguments.voltages)
skipped = table["Instance"].str.replace("\\", "", regex=False).str.contains(arguments.skip)
table = table[~skipped]
keys = zip((table["X location"] * arguments.dbu).round().astype(int),
           (table["Y location"] * arguments.dbu).round().astype(int))
mine = np.array([ours.get(key, np.nan) for key in keys])
tool = table["Voltage"].to_numpy()
difference = np.abs(mine - tool)
matched = int(np.isfinite(mine).sum())
largest = np.nanmax(difference) if matched else np.inf
supply = arguments.supply
print(f"{arguments.raw}: terminals matched {matched} of {len(mine)} ({int(skipped.sum())} macro terminals skipped), "
      f"largest difference {largest * 1e6:.2f} uV, worst drop {np.nanmax(np.abs(supply - mine)) * 1e3:.3f} mV here, "
      f"{np.max(np.abs(supply - tool)) * 1e3:.3f} mV in the tool")

# ---------------------------------------------------------------- verdict
if len(mine) == 0 or matched != len(mine) or not largest <= arguments.limit_uv * 1e-6:
    print(f"  MISMATCH: limit {arguments.limit_uv} uV over every terminal")
    sys.exit(1)
print(f"  match within {arguments.limit_uv} uV")
