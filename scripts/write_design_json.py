#!/usr/bin/env python3
# ============================================================================
# write_design_json.py : writes design.json and designs/unbrx_cancel.json
# ============================================================================
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
# The copy of the frozen RTL with the ECO patches, which make writes.
RTL = ROOT / "build" / "eco" / "rtl"

MACROS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
KEYWORDS = {"module", "if", "else", "begin", "end", "case", "for", "assign", "always_ff",
            "always_comb", "always_latch", "logic", "input", "output", "import", "localparam",
            "parameter", "typedef", "function", "return", "generate", "endgenerate"}

BENCH_RUNS = [
    "+test=workload +seed=1",
    "+test=single +seed=1 +ready_pct=70",
    "+test=collision +seed=1",
    "+test=overlap +seed=1",
    "+test=power +seed=1",
    "+test=longoff +seed=1",
    "+test=midcol +seed=1",
    "+test=start +seed=1",
    "+test=resets +seed=3",
    "+test=resets_min +seed=4",
    "+test=backpressure +seed=1",
    "+test=config +seed=1",
    "+test=mbist +seed=1",
]


# ---------------------------------------------------------------- module graph
def read_modules():
    modules = {}
    packages = []
    for path in sorted(RTL.glob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        if re.search(r"^\s*package\s+\w+", text, re.M):
            packages.append(path)
            continue
        name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        children = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\))?\s*(?:u_\w+|\w+)\s*\(", text, re.M | re.S))
        modules[name] = (path, children - KEYWORDS)
    return packages, modules


def closure(top, modules):
    seen = []
    stack = [top]
    while stack:
        name = stack.pop()
        if name in seen or name not in modules:
            continue
        seen.append(name)
        stack.extend(sorted(modules[name][1]))
    return seen


def package_order(packages):
    # unbrx_pkg first: the other packages import it
    return sorted(packages, key=lambda p: (p.stem != "unbrx_pkg", p.stem))


def rel(path):
    return str(path.relative_to(ROOT))


# ---------------------------------------------------------------- design files
def main():
    packages, modules = read_modules()
    for name in ("unbrx_slice", "unbrx_cancel"):
        if name not in modules:
            sys.exit(f"write_design_json: module {name} not found in {rel(RTL)}, run make first")

    top_modules = closure("unbrx_slice", modules)
    cancel_modules = closure("unbrx_cancel", modules)
    pkg_files = [rel(p) for p in package_order(packages)]
    top_files = pkg_files + sorted(rel(modules[m][0]) for m in top_modules)
    cancel_files = pkg_files + sorted(rel(modules[m][0]) for m in cancel_modules)
    others = closure("unbrx_slice", {k: v for k, v in modules.items() if k != "unbrx_cancel"})
    rest_files = pkg_files + sorted(rel(modules[m][0]) for m in others)

    clocks_top = [
        {"port": "clk_core", "period_ns": 9.765625, "target_ns": 9.765625},
        {"port": "clk_host", "period_ns": 20.0, "target_ns": 20.0},
    ]
    bench = {
        "top": "unbrx_tb",
        "files": ["tb/unbrx_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": BENCH_RUNS,
    }
    top = {
        "top": "unbrx_slice",
        "files": top_files,
        "inc": [],
        "clocks": clocks_top,
        "reset": {"port": "rst_core_n", "active": "low", "sync": False},
        "more_resets": [
            {"port": "rst_host_n", "active": "low", "sync": False},
            {"port": "pwr_sw_rst_n", "active": "low", "sync": False},
        ],
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/receiver.py",
        "macros": MACROS + ["unbrx_cancel"],
        "platform": "ihp-sg13g2",
        "flow": {"config": "Makefile", "sdc": ["constraints/unbrx_slice.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    cancel = dict(top)
    cancel.update({
        "top": "unbrx_cancel",
        "files": cancel_files,
        "clocks": [{"port": "clk_core", "period_ns": 9.765625, "target_ns": 9.765625}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [],
        "bench": dict(bench, files=rest_files + ["tb/unbrx_tb.sv"], instance="dut.u_cancel"),
        "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
        "flow": {"config": "Makefile", "sdc": ["constraints/unbrx_cancel.sdc"]},
    })

    (ROOT / "design.json").write_text(json.dumps(top, indent=2) + "\n")
    (ROOT / "designs").mkdir(exist_ok=True)
    (ROOT / "designs" / "unbrx_cancel.json").write_text(json.dumps(cancel, indent=2) + "\n")
    print(f"design.json: {len(top_files)} files; designs/unbrx_cancel.json: {len(cancel_files)} files")


if __name__ == "__main__":
    main()
