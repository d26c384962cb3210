#!/usr/bin/env python3
# ============================================================================
# inst_powers.py : instance powers of a power report as Tcl
# ============================================================================
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="instances.tsv of a sign-off power run")
parser.add_argument("output")
parser.add_argument("--table", action="store_true",
                    help="write a Tcl array 'power' in place of set_pdnsim_inst_power lines")
arguments = parser.parse_args()

# ---------------------------------------------------------------- read
with open(arguments.report) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows or "total_w" not in rows[0] or "instance" not in rows[0]:
    sys.exit(f"{arguments.report}: no instance or total_w column")

# ---------------------------------------------------------------- write
# Powers keep seven significant digits. That rounding reproduces the
# partition's powers table of run r25 byte for byte.
total = 0.0
written = 0.0
with open(arguments.output, "w") as out:
    if arguments.table:
        out.write("array set power {\n")
    for row in rows:
        text = f"{float(row['total_w']):.6e}"
        total += float(row["total_w"])
        written += float(text)
        if arguments.table:
            out.write(f"  {{{row['instance']}}} {text}\n")
        else:
            out.write(f"set_pdnsim_inst_power -inst {{{row['instance']}}} -power {text}\n")
    if arguments.table:
        out.write("}\n")

# ---------------------------------------------------------------- verdict
print(f"{arguments.output}: {len(rows)} instances, {written * 1e3:.4f} mW written, "
      f"{total * 1e3:.4f} mW in the report")
if abs(written - total) > 1e-6 * total:
    sys.exit("the written powers differ from the report")
