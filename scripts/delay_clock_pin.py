#!/usr/bin/env python3
# ============================================================================
# delay_clock_pin.py : register clock pin moved behind delay cells
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

PREFIX = "fault_delay"


def spef_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ---------------------------------------------------------------- netlist
def edit_netlist(text, register, pin, cell, count):
    found = list(re.finditer(rf"^ (\w+) \\?({re.escape(register)}(?:\$\S*)?) *\((.*?)\);", text, re.S | re.M))
    if len(found) != 1:
        raise SystemExit(f"delay_clock_pin: {len(found)} registers named {register}")
    match = found[0]
    instance, master, body = match.group(2), match.group(1), match.group(3)
    connection = re.search(rf"\.{pin}\((\\?\S+?\s?)\)", body)
    if not connection:
        raise SystemExit(f"delay_clock_pin: {instance} has no pin {pin}")
    clock_net = connection.group(1)

    nets = [f"{PREFIX}_net_{index}" for index in range(count)]
    cells = [f"{PREFIX}_{index}" for index in range(count)]
    inputs = [clock_net] + nets[:-1]
    new_body = body[:connection.start(1)] + nets[-1] + body[connection.end(1):]
    wires = "".join(f" wire {net};\n" for net in nets)
    statement = text[match.start():match.end()].replace(body, new_body, 1)
    delays = "".join(f" {cell} {name} (.A({source}),\n    .X({net}));\n"
                     for name, source, net in zip(cells, inputs, nets))
    end = text.index("endmodule", match.end())
    text = text[:match.start()] + wires + statement + text[match.end():end] + delays + text[end:]
    return text, instance, master, clock_net.strip().lstrip("\\")


# ---------------------------------------------------------------- parasitics
# The register's node on the clock net becomes the first delay cell's input,
# and each new net gets a short lumped wire.
def edit_spef(text, instance, master, pin, cell, count):
    mapped = re.search(rf"^(\*\d+) {re.escape(spef_name(instance))}$", text, re.M)
    node = f"{mapped.group(1) if mapped else spef_name(instance)}:{pin}"
    first = f"{PREFIX}_0:A"
    text, changed = re.subn(rf"(?<!\S){re.escape(node)}(?!\S)", first, text)
    if not changed:
        raise SystemExit(f"delay_clock_pin: {node} is not in the parasitics")
    text = text.replace(f"*I {first} I *D {master}", f"*I {first} I *D {cell}")
    nets = []
    for index in range(count):
        driver = f"{PREFIX}_{index}:X"
        load, load_master = (f"{PREFIX}_{index + 1}:A", cell) if index + 1 < count else (node, master)
        nets.append(f"\n*D_NET {PREFIX}_net_{index} 0.001\n*CONN\n*I {driver} O *D {cell}\n"
                    f"*I {load} I *D {load_master}\n*CAP\n1 {driver} 0.0005\n2 {load} 0.0005\n"
                    f"*RES\n1 {driver} {load} 1.0\n*END\n")
    return text.rstrip("\n") + "\n" + "".join(nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--register", required=True, help="register name without the synthesis suffix")
    parser.add_argument("--pin", default="CLK")
    parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-spef", required=True)
    args = parser.parse_args()

    netlist, instance, master, clock_net = edit_netlist(Path(args.netlist).read_text(), args.register,
                                                        args.pin, args.cell, args.count)
    spef = edit_spef(Path(args.spef).read_text(), instance, master, args.pin, args.cell, args.count)
    Path(args.out_netlist).write_text(netlist)
    Path(args.out_spef).write_text(spef)
    print(f"{instance}/{args.pin} behind {args.count} x {args.cell} on {clock_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
