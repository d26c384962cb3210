#!/usr/bin/env python3
# ============================================================================
# picture.py : cell density, macros and pins of a placed level
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).parent))
import cells  # noqa: E402

ROW = 3.78
BIN = 6 * ROW
PIN_SIZE = 24.0
DENSITY_LEVELS = [0.1, 0.3, 0.5, 0.7, 0.9]
DENSITY_COLOURS = [0xd6e6f5, 0x9ecae1, 0x5b9bd0, 0x2b6cb0, 0x08306b]
MACRO_COLOUR = 0xe0a040
BLOCK_COLOUR = 0xb05a7a
REGION_COLOUR = 0x18a018
PIN_COLOUR = 0xd02020
OUTLINE_COLOUR = 0x404040
CONGESTION_COLOURS = {"Horizontal": 0xff2020, "Vertical": 0x20c020}


# ---------------------------------------------------------------- DEF
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            components.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            pins.append((int(place.group(1)) / units, int(place.group(2)) / units))

    regions = []
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
            regions.append([int(v) / units for v in box])
    return die, components, pins, regions


# ---------------------------------------------------------------- congestion report
def read_congestion(path):
    edges = []
    direction = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"violation type: (\w+) congestion", line)
        if match:
            direction = match.group(1)
            continue
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match and direction:
            edges.append((direction, [float(value) for value in match.groups()]))
    return edges


# ---------------------------------------------------------------- shapes
def size_of(master, orient):
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def build_layout(die, components, pins, regions, masters, congestion):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(
        ["outline", "macro", "block", "region", "pin"] + [f"density{level}" for level in range(len(DENSITY_LEVELS))]
        + [f"congestion{direction}" for direction in CONGESTION_COLOURS])}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)

    top.shapes(layers["outline"]).insert(box(*die))

    # cell area per bin, counted at each cell's centre
    columns = int((die[2] - die[0]) / BIN) + 1
    rows = int((die[3] - die[1]) / BIN) + 1
    area = [[0.0] * columns for _ in range(rows)]
    for master_name, x, y, orient in components:
        master = masters.get(master_name)
        if master is None:
            continue
        width, height = size_of(master, orient)
        if master["class"] == "BLOCK":
            layer = "macro" if master_name.startswith("RM_") else "block"
            top.shapes(layers[layer]).insert(box(x, y, x + width, y + height))
        elif not cells.is_filler(master_name):
            column = int((x + width / 2 - die[0]) / BIN)
            row = int((y + height / 2 - die[1]) / BIN)
            area[row][column] += width * height

    density_regions = [db.Region() for _ in DENSITY_LEVELS]
    for row in range(rows):
        for column in range(columns):
            density = area[row][column] / (BIN * BIN)
            level = sum(1 for threshold in DENSITY_LEVELS if density >= threshold) - 1
            if level >= 0:
                x = die[0] + column * BIN
                y = die[1] + row * BIN
                density_regions[level].insert(box(x, y, x + BIN, y + BIN))
    for level, region in enumerate(density_regions):
        top.shapes(layers[f"density{level}"]).insert(region.merged())

    for region in regions:
        top.shapes(layers["region"]).insert(box(*region))

    # Pins are drawn as squares large enough to see, held inside the die.
    half = PIN_SIZE / 2
    for x, y in pins:
        x = min(max(x, die[0] + half), die[2] - half)
        y = min(max(y, die[1] + half), die[3] - half)
        top.shapes(layers["pin"]).insert(box(x - half, y - half, x + half, y + half))

    # Overflowing gcells are drawn three gcells wide, so that single ones show.
    for direction, (x0, y0, x1, y1) in congestion:
        grow = x1 - x0
        top.shapes(layers[f"congestion{direction}"]).insert(box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    return layout, layers


# ---------------------------------------------------------------- drawing
def draw(layout, layers, die, image, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    # later entries are drawn on top
    styles = [(f"density{level}", colour, colour, 0) for level, colour in enumerate(DENSITY_COLOURS)]
    styles += [("macro", MACRO_COLOUR, OUTLINE_COLOUR, 0), ("block", BLOCK_COLOUR, OUTLINE_COLOUR, 0),
               ("region", REGION_COLOUR, REGION_COLOUR, 1), ("pin", PIN_COLOUR, PIN_COLOUR, 0),
               ("outline", OUTLINE_COLOUR, OUTLINE_COLOUR, 1)]
    styles += [(f"congestion{direction}", colour, colour, 0) for direction, colour in CONGESTION_COLOURS.items()]
    for name, fill, frame, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    margin = 0.01 * (die[2] - die[0])
    view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
    height = int(round(width * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin)))
    view.save_image(image, width, height)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--congestion", help="global route congestion report to overlay")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = cells.read_lef_masters(args.lef)
    die, components, pins, regions = read_def(args.def_file)
    congestion = read_congestion(args.congestion) if args.congestion else []
    layout, layers = build_layout(die, components, pins, regions, masters, congestion)
    draw(layout, layers, die, args.out, args.width)
    print(f"picture: {len(components)} components, {len(pins)} pins, {len(regions)} regions, "
          f"{len(congestion)} congested edges in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
