#!/usr/bin/env python3
# ============================================================================
# power_cycle_nets.py : netlist names for the power-cycling testbench
# ============================================================================
"""Names that the power-cycling testbench takes from the netlists.

lists writes a SystemVerilog include with the partition's storage, the
top's nets at the partition outputs and the always-on registers. bypass
writes a copy of the top netlist in which the clamp of one partition
output bit passes the bit through.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
SRAM = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
CLAMP_GATE = re.compile(r"sg13g2_(and[234]|nand[234]b?|or[234]|nor[234]b?)_\d+$")

PARTITION = "u_cancel"
PARTITION_OUTPUTS = ("job_busy", "job_done", "job_inc_out", "job_phase_out", "job_amp_out", "ring_req",
                     "ring_col", "ring_rd", "ring_wr", "ring_word", "ring_wdata", "wf_valid", "wf_col",
                     "wf_group", "wf_data", "bist_fail", "scan_out")

# always-on registers watched from reset on: power control, BIST, the
# record path without the frame FIFO's storage, and the reset synchronizers
WATCHED = re.compile(r"^\\?u_(power|mbist|host|\w*reset)\.")
UNWATCHED = re.compile(r"^\\?u_host\.u_fifo\.entries")

# ---------------------------------------------------------------- netlist reading
class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.readers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in ("module", "primitive"):
                continue
            pins = {pin: split_nets(value) for pin, value in PIN.findall(body)}
            self.instances[name] = (cell, pins, match)
            outputs = cell_outputs(cells, cell)
            for pin, nets in pins.items():
                if pin in outputs:
                    continue
                for net in nets:
                    self.readers.setdefault(net, []).append((name, pin))


def cell_outputs(cells, cell):
    if cell in cells:
        return cells[cell]["outputs"]
    if cell == "unbrx_cancel":
        return PARTITION_OUTPUTS
    if SRAM.match(cell):
        return ("A_DOUT",)
    sys.exit(f"cell {cell} is unknown")


def split_nets(value):
    value = value.strip()
    if value.startswith("{"):
        value = value[1:-1]
    return [net.strip() for net in value.split(",") if net.strip()]


def read_cells(path):
    """Outputs of every kit cell and whether it holds state (a notifier)."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for name, body in MODULE.findall(text):
        outputs = set()
        for line in re.findall(r"^\s*output\s+([^;]*);", body, re.M):
            outputs.update(word.strip() for word in line.split(","))
        cells[name] = {"outputs": outputs, "storage": re.search(r"\breg\s+notifier\b", body) is not None}
    return cells


def reference(scope, name):
    """A hierarchical reference, with the blank that ends an escaped name."""
    if name.startswith("\\"):
        return f"{scope}.{name} "
    if re.fullmatch(r"\w+(\[\d+\])?", name):
        return f"{scope}.{name}"
    sys.exit(f"net {name} cannot be referenced")


def partition_bits(top):
    for cell, pins, _ in top.instances.values():
        if cell == "unbrx_cancel":
            break
    else:
        sys.exit("the top netlist has no unbrx_cancel instance")
    bits = []
    for port in PARTITION_OUTPUTS:
        nets = pins.get(port)
        if not nets:
            sys.exit(f"partition output {port} is not connected in the top netlist")
        width = len(nets)
        for bit, net in enumerate(reversed(nets)):
            bits.append((f"{port}[{bit}]" if width > 1 else port, net))
    return bits


def combinational_fanout(netlist, cells, nets):
    """Storage cells reached from nets through combinational cells."""
    reached = set()
    seen = set()
    front = list(nets)
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in netlist.readers.get(net, ()):
            cell, pins, _ = netlist.instances[name]
            info = cells.get(cell)
            if info is None:
                continue
            if info["storage"]:
                reached.add(name)
                continue
            for pin in info["outputs"]:
                front.extend(pins.get(pin, ()))
    return reached


# ---------------------------------------------------------------- include writing
def state_pin(netlist, cells, scope, name):
    outputs = sorted(cells[netlist.instances[name][0]]["outputs"])
    return reference(scope, name) + "." + ("Q" if "Q" in outputs else outputs[0])


def vector(lines, name, width_name, items, labels=True):
    """items are (label, reference); bit k of the vector is item k."""
    if labels:
        lines.append(f"localparam int {width_name} = {len(items)};")
    lines.append(f"wire [{width_name}-1:0] {name} = {{")
    lines.append(",\n".join(f"  {ref}" for _, ref in reversed(items)))
    lines.append("};")
    if labels:
        lines.append(f"string {name}_names [{width_name}] = '{{")
        lines.append(",\n".join(f'  "{label.lstrip(chr(92)).split("$")[0]}"' for label, _ in items))
        lines.append("};")
    lines.append("")


def write_lists(args):
    cells = read_cells(args.cells)
    top = Netlist(args.top, cells)
    partition = Netlist(args.partition, cells)

    # partition storage
    flops, srams = [], []
    for name, (cell, _, _) in sorted(partition.instances.items()):
        if cell in cells:
            if cells[cell]["storage"]:
                flops.append(name)
            continue
        match = SRAM.match(cell)
        if not match:
            sys.exit(f"partition cell {name} of {cell} is neither a kit cell nor an SRAM")
        srams.append((name, int(match.group(1))))

    # always-on registers
    storage = sorted(name for name, (cell, _, _) in top.instances.items() if cells.get(cell, {}).get("storage"))
    outputs = partition_bits(top)
    behind = combinational_fanout(top, cells, [net for _, net in outputs])
    watched = [name for name in storage
               if (WATCHED.match(name) and not UNWATCHED.match(name)) or name in behind]

    lines = [f"// generated by python3 scripts/power_cycle_nets.py from {args.top} and {args.partition}", ""]
    vector(lines, "partition_outputs", "OUTPUT_BITS", [(label, reference("dut", net)) for label, net in outputs])
    vector(lines, "watched_state", "WATCHED_BITS", [(name, state_pin(top, cells, "dut", name)) for name in watched])
    vector(lines, "always_on_state", "ALWAYS_ON_BITS",
           [(name, state_pin(top, cells, "dut", name)) for name in storage])
    vector(lines, "partition_state", "PARTITION_FLOPS",
           [(name, state_pin(partition, cells, f"dut.{PARTITION}", name)) for name in flops])
    vector(lines, "partition_resets", "PARTITION_FLOPS",
           [(name, reference(f"dut.{PARTITION}", name) + ".RESET_B"
             if "RESET_B" in partition.instances[name][1] else "1'b1") for name in flops], labels=False)

    # Each kit cell's table turns its state unknown on any change of its
    # notifier, and a notifier starts unknown, so it is driven to a level.
    lines.append(f"localparam int PARTITION_SRAMS = {len(srams)};")
    lines.append("task automatic partition_storage_unknown();")
    for name in flops:
        notifier = reference(f"dut.{PARTITION}", name) + ".notifier"
        lines.append(f"  {notifier} = ({notifier} === 1'b1) ? 1'b0 : 1'b1;")
    for name, words in srams:
        macro = reference(f"dut.{PARTITION}", name) + ".i_SRAM_1P_behavioral_bm_bist"
        lines.append(f"  for (int word = 0; word < {words}; word++)")
        lines.append(f"    {macro}.memory[word] = 'x;")
        lines.append(f"  {macro}.dr_r = 'x;")
    lines.append("endtask")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"partition: {len(flops)} flops, {len(srams)} SRAMs; top: {len(outputs)} partition output bits, "
          f"{len(watched)} watched of {len(storage)} always-on registers ({len(behind)} behind the clamps)")


# ---------------------------------------------------------------- clamp bypass
def iso_cone(top, cells):
    cone = {"pwr_iso_en"}
    front = ["pwr_iso_en"]
    while front:
        for name, _ in top.readers.get(front.pop(), ()):
            cell, pins, _ = top.instances[name]
            if PASS_THROUGH.match(cell):
                for pin in cells[cell]["outputs"]:
                    for net in pins.get(pin, ()):
                        if net not in cone:
                            cone.add(net)
                            front.append(net)
    return cone


def enable_cone(top, cells, cone):
    """The enable's nets, and the outputs of gates that one of them drives."""
    nets = set(cone)
    for net in cone:
        for name, _ in top.readers.get(net, ()):
            cell, pins, _ = top.instances[name]
            if CLAMP_GATE.match(cell):
                for pin in cells[cell]["outputs"]:
                    nets.update(pins.get(pin, ()))
    return nets


def clamp_readers(top, cells, net, cone):
    """AND or OR gates that take the bit and one clamp enable, or None.

    Synthesis can merge a clamp with other logic of the always-on side, as it
    merged the BIST fail clamp with the flag of an untested buffer, so the
    enable may come through one gate, and the clamp may have further inputs
    outside the enable's cone."""
    readers = []
    front = [net]
    while front:
        for name, pin in top.readers.get(front.pop(), ()):
            cell, pins, _ = top.instances[name]
            if PASS_THROUGH.match(cell):
                for output in cells[cell]["outputs"]:
                    front.extend(pins.get(output, ()))
                continue
            if cell not in cells:
                return None
            # antenna diodes beside the partition's outputs read the bit too
            if not cells[cell]["outputs"]:
                continue
            others = [(other, nets[0]) for other, nets in pins.items()
                      if other != pin and other not in cells[cell]["outputs"]]
            enables = [(other, net) for other, net in others if net in cone]
            if not CLAMP_GATE.match(cell) or len(enables) != 1:
                return None
            readers.append((name, cell, enables[0][0], enables[0][1]))
    return readers or None


def write_bypass(args):
    cells = read_cells(args.cells)
    top = Netlist(args.top, cells)
    cone = enable_cone(top, cells, iso_cone(top, cells))
    for label, net in partition_bits(top):
        if label.split("[")[0] != args.port:
            continue
        readers = clamp_readers(top, cells, net, cone)
        if readers:
            break
    else:
        sys.exit(f"no bit of {args.port} has a clamp of AND or OR gates")

    text = top.text
    for name, cell, pin, enable in sorted(readers, key=lambda r: -top.instances[r[0]][2].start(3)):
        constant = "1'b1" if "and" in cell else "1'b0"
        start, end = top.instances[name][2].span(3)
        body, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(enable) + r"\s*\)", f".{pin}({constant})",
                              text[start:end])
        if count != 1:
            sys.exit(f"pin {pin} of {name} not found")
        text = text[:start] + body + text[end:]
        print(f"{label}: clamp {cell} {name.lstrip(chr(92))} bypassed, {pin} tied to {constant}")

    with open(args.out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("lists", "bypass"))
    parser.add_argument("--top", required=True, help="netlist of unbrx_slice")
    parser.add_argument("--partition", help="netlist of unbrx_cancel (lists)")
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--port", default="bist_fail", help="partition output whose clamp is bypassed (bypass)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "lists":
        if not args.partition:
            sys.exit("lists needs --partition")
        write_lists(args)
    else:
        write_bypass(args)


if __name__ == "__main__":
    main()
