#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order of a level and its views' ports
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

EDGES = ["north", "east", "south", "west"]

# Pin shapes are turned by the pin's orientation, then moved to its place.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def report(faults, word, summary):
    for fault in faults:
        print(f"  FAIL  {fault}")
    if faults:
        print(f"{word} FAIL: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    print(f"{word} PASS: {summary}")
    return 0


# ---------------------------------------------------------------- DEF
def read_def_pins(path):
    """Die, declared pin count and the pin entries; the file is read up to END PINS."""
    head = []
    with open(path) as handle:
        for line in handle:
            head.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(head)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")

    pins = []
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(2), re.M | re.S):
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        use = re.search(r"\+ USE (\w+)", body)
        shape = re.search(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "supply": "+ SPECIAL" in body or (use is not None and use.group(1) in ("POWER", "GROUND")),
            "layer": shape.group(1) if shape else "",
            "shape": [int(value) for value in shape.groups()[1:]] if shape else None,
            "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
        })
    return units, die, int(section.group(1)), pins


def edge_of(pin, die):
    """Edge and position along it in database units, or a fault."""
    if pin["shape"] is None or pin["place"] is None:
        return None, None, "has no placed shape"
    x, y, orient = pin["place"]
    if orient not in TURNS:
        return None, None, f"has orientation {orient}"
    corners = [TURNS[orient](*point) for point in ((pin["shape"][0], pin["shape"][1]), (pin["shape"][2], pin["shape"][3]))]
    left, right = sorted(x + corner[0] for corner in corners)
    bottom, top = sorted(y + corner[1] for corner in corners)
    touched = [edge for edge, hit in zip(EDGES, (top >= die[3], right >= die[2], bottom <= die[1], left <= die[0])) if hit]
    if len(touched) != 1:
        return None, None, f"touches {len(touched)} edges of the die"
    if touched[0] in ("north", "south"):
        return touched[0], (left + right) / 2, None
    return touched[0], (bottom + top) / 2, None


# ---------------------------------------------------------------- netlist
def read_ports(path, level):
    """Port bits of the level's module with their directions."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(level)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
                if not match:
                    continue
                way, high, low, name = match.groups()
                if high is None:
                    ports[name] = way
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = way
    return ports


# ---------------------------------------------------------------- Liberty
def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def first_value(body, table):
    match = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*\"\s*([-\d.eE+]+)", body)
    return float(match.group(1)) if match else None


def read_liberty(path, cell):
    """Pins of the cell with their directions, the late clock-to-output of each output and the nominal corner."""
    text = Path(path).read_text()
    start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not start:
        return None
    body = text[start.start():group_end(text, start.start())]
    nominal = {key: float(value) for key, value in re.findall(r"\bnom_(voltage|temperature)\s*:\s*([-\d.]+)", text)}

    pins = {}
    delays = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body):
        block = body[match.start():group_end(body, match.start())]
        name = match.group(1)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", block)
        pins[name] = direction.group(1) if direction else ""
        for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
            timing = block[arc.start():group_end(block, arc.start())]
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", timing)
            # The groups with an sdf_cond hold the early times.
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge") or "sdf_cond" in timing:
                continue
            clock = re.search(r"\brelated_pin\s*:\s*\"([^\"]+)\"", timing)
            values = [value for value in (first_value(timing, "cell_rise"), first_value(timing, "cell_fall")) if value is not None]
            if clock and values:
                key = (name, clock.group(1))
                delays[key] = max(values + [delays.get(key, values[0])])
    return pins, delays, nominal


def corner_of(name):
    """Voltage and temperature from a corner's name, such as fast_1p32V_m40C."""
    match = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C$", name)
    if not match:
        return None
    volts, fraction, minus, degrees = match.groups()
    return float(f"{volts}.{fraction}"), -float(degrees) if minus else float(degrees)


# ---------------------------------------------------------------- commands
def write_order(arguments):
    units, die, declared, pins = read_def_pins(arguments.def_file)
    faults = []
    if declared != len(pins):
        faults.append(f"PINS declares {declared} pins and lists {len(pins)}")

    seen = {}
    for pin in pins:
        seen[pin["name"]] = seen.get(pin["name"], 0) + 1
    faults += [f"{name} is listed {count} times" for name, count in sorted(seen.items()) if count > 1]

    rows = []
    for pin in pins:
        if pin["supply"]:
            continue
        edge, position, fault = edge_of(pin, die)
        if fault:
            faults.append(f"{pin['name']} {fault}")
            continue
        rows.append((EDGES.index(edge), position, pin["name"], pin["direction"], edge, pin["layer"]))
    rows.sort()

    ports = read_ports(arguments.netlist, arguments.level)
    if not ports:
        faults.append(f"{arguments.netlist} has no ports of module {arguments.level}")
    signals = {pin["name"]: pin["direction"] for pin in pins if not pin["supply"]}
    faults += [f"{name} is a port of the netlist and no pin of the DEF" for name in sorted(set(ports) - set(signals))]
    faults += [f"{name} is a pin of the DEF and no port of the netlist" for name in sorted(set(signals) - set(ports))]
    faults += [f"{name} is {signals[name]} in the DEF and {ports[name]} in the netlist"
               for name in sorted(set(ports) & set(signals)) if signals[name] != ports[name]]

    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    supplies = " ".join(sorted(pin["name"] for pin in pins if pin["supply"]))
    counts = ", ".join(f"{sum(1 for row in rows if row[4] == edge)} {edge}" for edge in EDGES)
    status = report(faults, "PINS", f"{len(rows)} signal pins ({counts}), supplies {supplies or 'none'} left out")
    if status == 0:
        lines = ["pin,direction,edge,layer,position_um"]
        lines += [f"{name},{direction},{edge},{layer},{position / units:.3f}" for _, position, name, direction, edge, layer in rows]
        out.write_text("\n".join(lines) + "\n")
    return status


def check_views(arguments):
    listed = {}
    for line in Path(arguments.pins).read_text().splitlines()[1:]:
        name, direction = line.split(",")[:2]
        listed[name] = direction

    faults = []
    views = []
    for entry in arguments.liberty:
        corner, _, path = entry.partition("=")
        found = read_liberty(path, arguments.level)
        if found is None:
            faults.append(f"{path} has no cell {arguments.level}")
            continue
        pins, delays, nominal = found
        faults += [f"{corner}: {name} is missing from the view" for name in sorted(set(listed) - set(pins))]
        faults += [f"{corner}: {name} is in the view and not in the pin order" for name in sorted(set(pins) - set(listed))]
        faults += [f"{corner}: {name} is {pins[name]} in the view and {listed[name]} in the pin order"
                   for name in sorted(set(pins) & set(listed)) if pins[name] != listed[name]]
        expected = corner_of(corner)
        stated = (nominal.get("voltage"), nominal.get("temperature"))
        if expected is None or stated != expected:
            faults.append(f"{corner}: the view states {stated[0]} V and {stated[1]} C")
        if not delays:
            faults.append(f"{corner}: the view has no clock-to-output arc")
        views.append((corner, delays))

    # Every view must be faster than the one given before it, arc by arc.
    summary = ""
    if len(views) == len(arguments.liberty) and all(delays for _, delays in views):
        for (slower, slow_delays), (faster, fast_delays) in zip(views, views[1:]):
            if set(slow_delays) != set(fast_delays):
                faults.append(f"{slower} and {faster} have different clock-to-output arcs")
            for key in sorted(set(slow_delays) & set(fast_delays)):
                if fast_delays[key] >= slow_delays[key]:
                    faults.append(f"{key[0]} from {key[1]}: {fast_delays[key]:.3f} ns at {faster}, "
                                  f"not below {slow_delays[key]:.3f} ns at {slower}")
        first = views[0][1]
        name, clock = max(first, key=lambda key: (first[key], key))
        times = ", ".join(f"{corner} {delays[(name, clock)]:.3f}" for corner, delays in views if (name, clock) in delays)
        print(f"clock-to-output {name} from {clock} (ns): {times}")
        summary = f"{len(listed)} ports in {len(views)} views, {len(first)} clock-to-output arcs ordered by corner"
    return report(faults, "VIEWS", summary)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    order = commands.add_parser("write")
    order.add_argument("--level", required=True)
    order.add_argument("--def", dest="def_file", required=True)
    order.add_argument("--netlist", required=True)
    order.add_argument("--out", required=True)

    views = commands.add_parser("views")
    views.add_argument("--level", required=True)
    views.add_argument("--pins", required=True)
    views.add_argument("--liberty", action="append", required=True, help="CORNER=FILE, slowest first")

    arguments = parser.parse_args()
    sys.exit(write_order(arguments) if arguments.command == "write" else check_views(arguments))


if __name__ == "__main__":
    main()
