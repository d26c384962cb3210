#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : GDS of a routed DEF with the cells' layouts
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


# ---------------------------------------------------------------- reader options
def reader_options(lyt, lefs):
    technology = db.Technology()
    technology.load(str(Path(lyt).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its map file and LEF files relative to itself or
    # to the DEF's folder. Both are given as full paths, because a DEF read
    # from another folder loses its vias with only a warning.
    config.map_file = str((Path(lyt).parent / Path(config.map_file).name).resolve())
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    return options


# ---------------------------------------------------------------- merge
def stream(def_path, lyt, lefs, gds_files, placeholders):
    layout = db.Layout()
    layout.read(def_path, reader_options(lyt, lefs))
    top = layout.top_cell()

    # The abstracts of cells and macros are emptied, so that the layouts
    # read next fill them in under the same names.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    # A partition's GDS holds its own copies of the kit's cells, and those
    # replace the cells read before rather than adding their shapes twice.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in gds_files:
        layout.read(gds, options)

    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and not re.match(placeholders, cell.name) and cell.cell_index() != top.cell_index()]

    # Only the design's own tree is written, without the unused cells of the
    # libraries.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    used = {cell.name for cell in result.each_cell()}
    empty = sorted(name for name in empty if name in used)
    return result, empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    # The SRAMs' GDS holds a few empty placeholder cells of its bit kit.
    parser.add_argument("--placeholders", default=r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout, empty = stream(args.def_path, args.lyt, args.lef, args.gds, args.placeholders)
    if empty:
        print(f"stream_gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")
        return 1

    top = layout.top_cell()
    print(f"stream_gds: {top.name}, {layout.cells()} cells, box {top.dbbox()}")
    layout.write(args.out)
    print(f"stream_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
