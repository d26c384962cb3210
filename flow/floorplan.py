#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline, macros, pins and supply straps of both levels
# ============================================================================
import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import cells  # noqa: E402

ROW = 3.78
SITE = 0.48
GRID = 0.005


# ---------------------------------------------------------------- helpers
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if not match:
            continue
        value = match.group(2).strip("{}")
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value.split() if " " in value else value
    return settings


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def indices(name):
    return [int(number) for number in re.findall(r"\d+", name)]


def spread(names, start, end):
    if not names:
        return []
    step = (end - start) / len(names)
    return [(name, start + step * (index + 0.5)) for index, name in enumerate(names)]


def bus(name, width, reverse=False):
    bits = [f"{name}[{bit}]" for bit in range(width)]
    return bits[::-1] if reverse else bits


# ---------------------------------------------------------------- sizes
def plan_cancel(summary, settings, width):
    cell_area = summary["cell_area"] * settings["growth"]
    area = (cell_area + summary["macro_area"]) / settings["utilization"]
    width = snap(width, SITE * 25)
    height = snap(area / width, 2 * ROW)
    margin_x = math.ceil(settings["core_margin"] / SITE - 1e-9) * SITE
    margin_y = math.ceil(settings["core_margin"] / ROW - 1e-9) * ROW
    return {
        "cell_area_synth": summary["cell_area"],
        "cell_area_placed": cell_area,
        "macro_area": summary["macro_area"],
        "core_area": area,
        "core": [round(margin_x, 3), round(margin_y, 3), round(margin_x + width, 3), round(margin_y + height, 3)],
        "die": [0.0, 0.0, round(2 * margin_x + width, 3), round(2 * margin_y + height, 3)],
    }


def plan_slice(summary, cancel, settings):
    block = cancel["die"]
    block_area = block[2] * block[3]
    cell_area = summary["cell_area"] * settings["growth"]
    area = (cell_area + summary["macro_area"] + block_area) / settings["utilization"]
    width, height = settings["core_width"], settings["core_height"]
    margin_x = math.ceil(settings["core_margin"] / SITE - 1e-9) * SITE
    margin_y = math.ceil(settings["core_margin"] / ROW - 1e-9) * ROW
    return {
        "cell_area_synth": summary["cell_area"],
        "cell_area_placed": cell_area,
        "macro_area": summary["macro_area"],
        "block_area": block_area,
        "core_area": area,
        "core": [round(margin_x, 3), round(margin_y, 3), round(margin_x + width, 3), round(margin_y + height, 3)],
        "die": [0.0, 0.0, round(2 * margin_x + width, 3), round(2 * margin_y + height, 3)],
    }


# ---------------------------------------------------------------- macros
def place_strips(plan, macros, settings):
    x0, y0, x1, y1 = plan["core"]
    gap = settings["macro_gap"]
    rings = sorted([m for m in macros if "u_ring" in m[0] and m[3] > 300], key=lambda m: indices(m[0]))
    falls = sorted([m for m in macros if "u_waterfall" in m[0] and m[3] > 300], key=lambda m: indices(m[0]))
    if len(rings) != 8 or len(falls) != 4:
        raise SystemExit(f"floorplan: expected 8 ring and 4 waterfall banks, found {len(rings)} and {len(falls)}")
    north = [rings[0], rings[1], falls[0], falls[1], rings[2], rings[3]]
    south = [rings[4], rings[5], falls[2], falls[3], rings[6], rings[7]]
    length = sum(m[2] for m in north) + gap * (len(north) - 1)
    start = snap(x0 + (x1 - x0 - length) / 2, SITE)
    placements = []
    for strip, orient in ((north, "R0"), (south, "MX")):
        x = start
        for name, master, width, height in strip:
            y = snap_down(y1 - height, GRID) if orient == "R0" else y0
            placements.append({"name": name, "master": master, "x": x, "y": y,
                               "width": width, "height": height, "orient": orient})
            x = snap(x + width + gap, SITE)
    return placements, start, length


def place_live_fft(plan, macros, band_end):
    x0, y0, x1, y1 = plan["core"]
    small = [m for m in macros if m[3] < 100]
    if len(small) != 1:
        raise SystemExit(f"floorplan: expected one live FFT buffer, found {len(small)}")
    name, master, width, height = small[0]
    x = snap(x0 + (band_end - x0 - width) / 2, SITE)
    y = snap((y0 + y1) / 2 - height / 2, ROW)
    return {"name": name, "master": master, "x": x, "y": y,
            "width": width, "height": height, "orient": "R0"}


def place_buffers(plan, macros, settings):
    x0, y0, x1, y1 = plan["core"]
    gap = settings["macro_gap"]
    ordered = sorted(macros, key=lambda m: indices(m[0]))
    length = sum(m[2] for m in ordered) + gap * (len(ordered) - 1)
    x = snap(x0 + (x1 - x0 - length) / 2, SITE)
    placements = []
    for name, master, width, height in ordered:
        placements.append({"name": name, "master": master, "x": x, "y": y0,
                           "width": width, "height": height, "orient": "MX"})
        x = snap(x + width + gap, SITE)
    return placements, length


# ---------------------------------------------------------------- supply straps
def chip_straps(width, x0):
    supply = [(x0 + width * (index + 0.5) / 6, "VDD" if index % 2 == 0 else "VSS") for index in range(6)]
    switched = [(x0 + width / 4 + width / 2 * (index + 0.5) / 4, "VDD_SW") for index in range(4)]
    return supply, switched


def slice_straps(plan):
    x0, _, x1, _ = plan["core"]
    width = x1 - x0
    # Nine straps for every chip strap, so that each chip strap lands on a
    # slice strap of its own net.
    spacing = width / 54
    return [(snap(x0 + spacing * (index + 0.5), GRID), "VDD" if index % 2 == 0 else "VSS")
            for index in range(54)], spacing


# ---------------------------------------------------------------- pins
def slice_pins(plan, settings):
    x0, y0, x1, y1 = plan["die"]
    margin = settings["pin_margin"]
    middle = (y0 + y1) / 2
    west_low = ["s_axis_tvalid"] + bus("s_axis_tdata", 8, reverse=True)
    west_high = ["rst_core_n", "s_axis_tuser", "s_axis_tready"] + bus("s_axis_tdata", 16)[8:]
    west = spread(west_low, middle - 160, middle - 10) + [("clk_core", middle)] \
        + spread(west_high, middle + 10, middle + 190)
    east_order = (["m_axis_tlast", "m_axis_tvalid", "m_axis_tready"] + bus("m_axis_tdata", 32, True)
                  + ["rst_host_n", "clk_host",
                     "pwr_req", "pwr_ack", "pwr_iso_en", "pwr_sw_rst_n",
                     "test_mode", "scan_en"]
                  + [bit for index in range(int(settings["scan_ports"])) for bit in (f"scan_in[{index}]", f"scan_out[{index}]")]
                  + ["mbist_run", "mbist_done"] + bus("mbist_fail", 15))
    east = spread(east_order, y1 - margin, y0 + margin)
    return [(name, "west", y) for name, y in west] + [(name, "east", y) for name, y in east]


def cancel_pins(plan, buffers_length, settings):
    x0, y0, x1, y1 = plan["die"]
    margin = settings["pin_margin"]
    north_order = (["ring_req", "ring_gnt", "ring_rd", "ring_wr", "ring_rvalid"] + bus("ring_col", 8)
                   + bus("ring_word", 5)
                   + [bit for index in range(64) for bit in (f"ring_wdata[{index}]", f"ring_rdata[{index}]")])
    south_order = ["wf_valid", "wf_ready"] + bus("wf_col", 8) + bus("wf_group", 4) + bus("wf_data", 64)
    east_order = (["clk_core", "rst_n", "test_mode", "scan_en"] + bus("scan_in", 4) + bus("scan_out", 4)
                  + ["job_start", "job_busy", "job_done", "job_sym_a", "job_sym_b"]
                  + bus("job_col", 8) + bus("job_seq", 16) + bus("job_mask_first", 7)
                  + bus("job_mask_last", 7) + bus("job_sym_split", 7)
                  + [bit for name in ("job_inc", "job_phase") for index in range(16)
                     for bit in (f"{name}[{index}]", f"{name}_out[{index}]")]
                  + [bit for index in range(12) for bit in (f"job_amp[{index}]", f"job_amp_out[{index}]")]
                  + ["bist_clear", "bist_en", "bist_men", "bist_wen", "bist_ren", "bist_data",
                     "bist_cmp", "bist_expect"] + bus("bist_addr", 6) + bus("bist_fail", 2))
    # The buffers sit on the south edge, so the waterfall pins use the
    # stretches west and east of them.
    middle = (x0 + x1) / 2
    half = buffers_length / 2 + settings["macro_halo"]
    south_west = south_order[: len(south_order) // 2]
    south_east = south_order[len(south_order) // 2:]
    pins = [(name, "north", x) for name, x in spread(north_order, x0 + margin, x1 - margin)]
    pins += [(name, "south", x) for name, x in spread(south_west, x0 + margin, middle - half)]
    pins += [(name, "south", x) for name, x in spread(south_east, middle + half, x1 - margin)]
    pins += [(name, "east", y) for name, y in spread(east_order, y1 - margin, y0 + margin)]
    return pins


# ---------------------------------------------------------------- Tcl output
def write_tcl(path, plan, placements, pins, blockages, straps, settings):
    lines = [
        f"set die_area  {{{' '.join(str(v) for v in plan['die'])}}}",
        f"set core_area {{{' '.join(str(v) for v in plan['core'])}}}",
        "",
        "proc place_objects {} {",
    ]
    for macro in placements:
        lines.append(f"  place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']} {macro['y']}}} "
                     f"-orientation {macro['orient']} -exact")
    lines.append("")
    for region in blockages:
        lines.append(f"  create_blockage -region {{{' '.join(f'{v:.3f}' for v in region)}}}")
    lines.append("")
    die = plan["die"]
    for name, edge, position in pins:
        if edge in ("west", "east"):
            layer = settings["pin_layer_ew"]
            x = die[0] if edge == "west" else die[2]
            location = f"{x:.3f} {snap(position, 0.42):.3f}"
        else:
            layer = settings["pin_layer_ns"]
            y = die[1] if edge == "south" else die[3]
            location = f"{snap(position, 0.48):.3f} {y:.3f}"
        lines.append(f"  place_pin -pin_name {{{name}}} -layer {layer} -location {{{location}}} -force_to_die_boundary")
    lines.append("}")
    lines.append("")
    lines.append("set supply_straps {")
    for x, net in straps:
        lines.append(f"  {{{net} {x:.3f}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def halo_blockages(placements, core, halo):
    regions = []
    for macro in placements:
        region = [max(core[0], macro["x"] - halo), max(core[1], macro["y"] - halo),
                  min(core[2], macro["x"] + macro["width"] + halo),
                  min(core[3], macro["y"] + macro["height"] + halo)]
        regions.append(region)
    return regions


def gap_blockages(placements, halo):
    regions = []
    strips = {}
    for macro in placements:
        strips.setdefault(macro["y"], []).append(macro)
    for row in strips.values():
        row.sort(key=lambda macro: macro["x"])
        for left, right in zip(row, row[1:]):
            top = max(left["y"] + left["height"], right["y"] + right["height"])
            regions.append([left["x"] + left["width"], min(left["y"], right["y"]), right["x"], top])
    return regions


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--cancel-netlist", required=True)
    parser.add_argument("--slice-settings", required=True)
    parser.add_argument("--cancel-settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    slice_settings = read_settings(args.slice_settings)
    cancel_settings = read_settings(args.cancel_settings)
    slice_summary = cells.summarize(args.slice_netlist, args.lef, ["unbrx_cancel"])
    cancel_summary = cells.summarize(args.cancel_netlist, args.lef)

    # partition outline and buffers
    # The partition spans the four VDD_SW straps of the chip, which lie over
    # the middle half of the slice, so its width follows the slice and its
    # height follows its area.
    first = plan_cancel(cancel_summary, cancel_settings, 1000.0)
    top = plan_slice(slice_summary, first, slice_settings)
    slice_width = top["core"][2] - top["core"][0]
    cancel = plan_cancel(cancel_summary, cancel_settings, 0.375 * slice_width + 2 * cancel_settings["strap_reach"])
    buffers, buffers_length = place_buffers(cancel, cancel_summary["macros"], cancel_settings)

    # slice outline, strips, live FFT buffer and partition
    top = plan_slice(slice_summary, cancel, slice_settings)
    sram = [m for m in slice_summary["macros"] if m[1].startswith("RM_")]
    strips, strip_start, strip_length = place_strips(top, sram, slice_settings)
    x0, y0, x1, y1 = top["core"]
    west_end = x0 + (x1 - x0) / 4
    live = place_live_fft(top, sram, west_end)
    block_width = cancel["die"][2]
    block_height = cancel["die"][3]
    block_x = snap((x0 + x1) / 2 - block_width / 2, SITE)
    block_y = snap((y0 + y1) / 2 - block_height / 2, ROW)
    blocks = [m for m in slice_summary["macros"] if not m[1].startswith("RM_")]
    if len(blocks) != 1:
        raise SystemExit(f"floorplan: expected one partition instance, found {len(blocks)}")
    block = {"name": blocks[0][0], "master": blocks[0][1], "x": block_x, "y": block_y,
             "width": block_width, "height": block_height, "orient": "R0"}
    top_macros = strips + [live, block]

    # supply straps, the partition's aligned with the slice's
    straps, spacing = slice_straps(top)
    supply, switched = chip_straps(x1 - x0, x0)
    # Inside the partition, VSS straps lie in line with the slice's VSS straps
    # and join them in metal. VDD_SW straps lie under the chip's four straps
    # and halfway between the slice's straps, clear of the slice's VDD straps
    # that cross the partition.
    clear = 3 * cancel_settings["strap_width"]
    inside = [(x, net) for x, net in straps if block_x + clear < x < block_x + block_width - clear]
    cancel_straps = [(round(x - block_x, 3), "VSS") for x, net in inside if net == "VSS"]
    cancel_straps += [(round(snap(x, GRID) - block_x, 3), "VDD_SW") for x, _ in switched]
    for x, net in inside:
        middle = x + spacing / 2
        if net == "VDD" and middle < block_x + block_width - clear and \
                min(abs(middle - s) for s, _ in switched) > spacing / 2:
            cancel_straps.append((round(snap(middle, GRID) - block_x, 3), "VDD_SW"))
    cancel_straps.sort()

    # supply entry points, on the slice's straps under the chip's TopMetal2
    sources = {"VDD": [], "VSS": [], "VDD_SW": []}
    for x, net in supply:
        nearest = min((s for s in straps if s[1] == net), key=lambda s: abs(s[0] - x))
        for fraction in (0.25, 0.5, 0.75):
            sources[net].append(["TopMetal1", round(nearest[0], 3), round(y0 + (y1 - y0) * fraction, 3)])
    for x, _ in switched:
        sources["VDD_SW"].append(["TopMetal1", round(snap(x, GRID), 3), round(block_y + block_height / 2, 3)])

    # The partition's own entry points: VDD_SW under the chip's four straps at
    # mid-height, and every VSS strap, which the slice's straps continue, at a
    # quarter, half and three quarters of its core height.
    _, core_y0, _, core_y1 = cancel["core"]
    cancel_sources = {"VDD_SW": [], "VSS": []}
    for x, _ in switched:
        cancel_sources["VDD_SW"].append(["TopMetal1", round(snap(x, GRID) - block_x, 3),
                                         round((core_y0 + core_y1) / 2, 3)])
    for x, net in cancel_straps:
        if net == "VSS":
            for fraction in (0.25, 0.5, 0.75):
                cancel_sources["VSS"].append(["TopMetal1", x, round(core_y0 + (core_y1 - core_y0) * fraction, 3)])

    # placement blockages: halos and the macro gaps
    halo = slice_settings["macro_halo"]
    top_blockages = halo_blockages(strips + [live], top["core"], halo)
    top_blockages += gap_blockages(strips, halo)
    top_blockages += halo_blockages([block], top["core"], slice_settings["block_halo"])
    cancel_blockages = halo_blockages(buffers, cancel["core"], cancel_settings["macro_halo"])
    cancel_blockages += gap_blockages(buffers, cancel_settings["macro_halo"])

    # Tcl and plan files
    for level in ("unbrx_slice", "unbrx_cancel"):
        (out / level).mkdir(parents=True, exist_ok=True)
    write_tcl(out / "unbrx_slice" / "floorplan_objects.tcl", top, top_macros,
              slice_pins(top, slice_settings), top_blockages, straps, slice_settings)
    write_tcl(out / "unbrx_cancel" / "floorplan_objects.tcl", cancel, buffers,
              cancel_pins(cancel, buffers_length, cancel_settings), cancel_blockages, cancel_straps, cancel_settings)
    plan = {"unbrx_slice": dict(top, macros=top_macros, blockages=top_blockages, strap_spacing=spacing),
            "unbrx_cancel": dict(cancel, macros=buffers, blockages=cancel_blockages),
            "power_sources": sources}
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    for level, level_sources in (("unbrx_slice", sources), ("unbrx_cancel", cancel_sources)):
        with open(out / level / "power_sources.toml", "w") as sources_file:
            sources_file.write("[power]\n")
            for net, points in level_sources.items():
                sources_file.write(f"sources.{net} = {json.dumps(points)}\n")

    # The same points as sources of the flow's own drop map, which guides the
    # decap cells. Each is a 10 um pad on its strap.
    for level, level_sources in (("unbrx_slice", sources), ("unbrx_cancel", cancel_sources)):
        for net, points in level_sources.items():
            volts = 0.0 if net == "VSS" else 1.2
            lines = [f"{x}, {y}, 10, {volts}\n" for _, x, y in points]
            (out / level / f"power_sources_{net}.csv").write_text("".join(lines))

    # derivation
    print("floorplan derivation (um, um2)")
    for level, data in (("unbrx_cancel", cancel), ("unbrx_slice", top)):
        width = data["core"][2] - data["core"][0]
        height = data["core"][3] - data["core"][1]
        print(f"  {level}")
        print(f"    cells at synthesis       {data['cell_area_synth']:12.0f}")
        print(f"    cells placed (x growth)  {data['cell_area_placed']:12.0f}")
        print(f"    macros                   {data['macro_area']:12.0f}")
        if "block_area" in data:
            print(f"    partition block          {data['block_area']:12.0f}")
        print(f"    core at utilization      {data['core_area']:12.0f}")
        if "block_area" in data:
            used = data["cell_area_placed"] + data["macro_area"] + data["block_area"]
            fixed = (data["core"][2] - data["core"][0]) * (data["core"][3] - data["core"][1])
            print(f"    fixed core, expected     {100 * used / fixed:11.1f}%")
        print(f"    core                     {width:8.2f} x {height:8.2f}")
        print(f"    die                      {data['die'][2]:8.2f} x {data['die'][3]:8.2f}")
    print(f"  north and south strips start at x {strip_start:.2f}, {strip_length:.2f} long")
    print(f"  partition at ({block_x:.2f}, {block_y:.2f}), live FFT buffer at ({live['x']:.2f}, {live['y']:.2f})")
    print(f"  supply entry points in {out / 'unbrx_slice' / 'power_sources.toml'} and {out / 'unbrx_cancel' / 'power_sources.toml'}")
    middle = y1 - y0 - 2 * 336.46 - 2 * halo
    if block_height > middle:
        raise SystemExit(f"floorplan: partition {block_height:.1f} high, middle band {middle:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
