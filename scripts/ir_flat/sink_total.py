#!/usr/bin/env python3
# ============================================================================
# sink_total.py : cell currents of a network against its power report
# ============================================================================
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("deck", help="network written by write_pg_spice")
parser.add_argument("report", help="instances.tsv of the same level")
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--share", type=float, default=1e-4, help="largest difference as a share of the report")
arguments = parser.parse_args()

with open(arguments.report) as handle:
    watts = sum(float(row["total_w"]) for row in csv.DictReader(handle, delimiter="\t"))
amps = 0.0
count = 0
with open(arguments.deck) as handle:
    for line in handle:
        if line[:1] == "I":
            amps += float(line.split()[4])
            count += 1

# An instance left without a power keeps one that the layout tool computes
# itself, and its log does not say so. The sinks must therefore add up to
# the report.
expected = watts / arguments.volts
print(f"{arguments.deck}: {count} sinks, {amps * 1e3:.4f} mA; report {watts * 1e3:.4f} mW, {expected * 1e3:.4f} mA")
if count == 0 or abs(amps - expected) > arguments.share * expected:
    print(f"  MISSING: {(expected - amps) * 1e3:+.4f} mA")
    sys.exit(1)
print(f"  within {arguments.share * 100:g}%")
