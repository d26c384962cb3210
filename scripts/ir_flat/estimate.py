#!/usr/bin/env python3
# ============================================================================
# estimate.py : flat VSS drop of the slice scaled to sign-off
# ============================================================================
import argparse
import re
import sys
import pandas as pd

parser = argparse.ArgumentParser()
parser.add_argument("analysis", help="output of analyze.py")
parser.add_argument("--signoff", required=True, help="sign-off folder of the analysed layout")
parser.add_argument("--tool-vdd", required=True, help="the layout tool's VDD voltage file of the slice")
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--margin", type=float, default=1.25)
arguments = parser.parse_args()


def worst_percent(path, supply):
    table = pd.read_csv(path)
    return (table["Voltage"] - supply).abs().max() / arguments.volts * 100


# ---------------------------------------------------------------- cases
worst = {}
text = open(arguments.analysis).read()
for case, millivolts in re.findall(r"^(\w+): .*\n  worst slice terminal ([\d.]+) mV", text, re.M):
    worst[case] = float(millivolts) / arguments.volts / 10
if not {"alone", "joined", "flat"} <= set(worst):
    sys.exit(f"{arguments.analysis}: cases missing, found {sorted(worst)}")

# ---------------------------------------------------------------- sign-off figures
signoff_vss = worst_percent(f"{arguments.signoff}/unbrx_slice/ir/VSS.voltage.csv", 0.0)
signoff_vdd = worst_percent(f"{arguments.signoff}/unbrx_slice/ir/VDD.voltage.csv", arguments.volts)
partition_vss = worst_percent(f"{arguments.signoff}/unbrx_cancel/ir/VSS.voltage.csv", 0.0)
tool_vdd = worst_percent(arguments.tool_vdd, arguments.volts)

# ---------------------------------------------------------------- estimates
# Two scales of the flat case: its ratio to the joined case applied to
# sign-off's VSS figure, and sign-off's VDD figure over the tool's.
ratio = worst["flat"] / worst["joined"]
by_ratio = ratio * signoff_vss
by_vdd = worst["flat"] * signoff_vdd / tool_vdd
for case in ("alone", "joined", "flat"):
    print(f"worst VSS of the slice, {case}: {worst[case]:.3f}%")
print(f"sign-off VSS {signoff_vss:.4f}%, VDD {signoff_vdd:.4f}%, partition VSS {partition_vss:.4f}%; tool VDD {tool_vdd:.4f}%")
print(f"flat over joined {ratio:.4f}")
print(f"slice VSS by the ratio {by_ratio:.4f}%, by the VDD scale {by_vdd:.4f}%")
low, high = sorted((by_ratio, by_vdd))
print(f"both levels {low + partition_vss:.4f}% to {high + partition_vss:.4f}% at peak, "
      f"{(low + partition_vss) * arguments.margin:.4f}% to {(high + partition_vss) * arguments.margin:.4f}% "
      f"at {arguments.margin:g} x peak")
