#!/usr/bin/env python3
# ===========================================================================
# generate.py  Writes the design files of both levels
# ===========================================================================
"""Writes designs/ann_top.json and designs/ann_slice.json from the RTL tree.

Each RTL file holds one module named after the file, so a level's files are
the package and every file that its top module reaches.
"""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "rtl/ann_pkg.sv"

# Bench runs, at most 12; the workload's run gives the figures and the power
RUNS = [
    "+test=workload",
    "+test=burst",
    "+test=holds +seed=2",
    "+test=partitions +seed=3",
    "+test=loads +seed=4",
    "+test=core_resets +seed=5",
    "+test=crossing_resets +seed=6",
    "+test=pll +seed=7",
    "+test=apb +seed=8",
    "+test=random +seed=9",
    "+test=random +seed=10",
    "+test=wrap +seed=11",
]

BENCH_FILES = ["tb/ann_pll_control_pkg.sv", "tb/ann_model_pkg.sv", "tb/ann_tb_pkg.sv", "tb/ann_tb.sv"]
MACROS = ["fakeram_256x128", "fakeram7_64x256"]


def tree(top):
    """Files of every ann_* module that top reaches, in a stable order."""
    seen, todo = [], [top]
    while todo:
        name = todo.pop(0)
        path = ROOT / "rtl" / f"{name}.sv"
        if name in seen or not path.exists():
            continue
        seen.append(name)
        text = re.sub(r"//.*", "", path.read_text())
        todo += sorted(set(re.findall(r"^\s*(ann_\w+)\s+(?:#\s*\(|\w+\s*\()", text, re.M)))
    return [f"rtl/{name}.sv" for name in sorted(seen) if f"rtl/{name}.sv" != PACKAGE]


def design(top, files, bench, macros, clocks, reset, more_resets, flow):
    return {
        "generated_by": "designs/generate.py",
        "top": top,
        "files": [PACKAGE] + files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "more_resets": more_resets,
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "tb/ann_model_pkg.sv",
        "macros": macros,
        "platform": "asap7",
        "flow": flow,
        "goal": {"figure": "bench_query_interval_cycles", "claimed": 256},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    top_files = tree("ann_top")
    slice_files = tree("ann_slice")
    if "rtl/ann_slice.sv" not in top_files:
        sys.exit("ann_top does not reach ann_slice")
    timescale = "1ns/1ps"
    bench = {"top": "ann_tb", "files": BENCH_FILES, "inc": [], "data": [],
             "plusargs": RUNS, "timescale": timescale}
    top_clocks = [
        {"port": "ref_clk", "period_ns": 10, "target_ns": 10},
        {"port": "pclk", "period_ns": 10, "target_ns": 10},
        {"port": "scan_clk", "period_ns": 10, "target_ns": 10},
    ]
    top = design(
        "ann_top", top_files, bench, MACROS + ["ann_pll", "ann_slice"], top_clocks,
        {"port": "rst_n", "active": "low", "sync": False},
        [{"port": "presetn", "active": "low", "sync": False}, {"port": "ref_rst_n", "active": "low", "sync": False}],
        {"config": "flow/ann_top/config.tcl", "sdc": ["constraints/ann_top.sdc"]})

    # The slice is tested where it stands, by the top's bench. The PLL's
    # model stands in for its stub, since no macro entry at this level gives it.
    others = [name for name in top_files if name not in slice_files]
    others = ["sim/ann_pll_model.sv" if name == "rtl/ann_pll.sv" else name for name in others]
    slice_bench = dict(bench, files=[PACKAGE] + others + BENCH_FILES, instance="dut.u_slice0")
    slice_level = design(
        "ann_slice", slice_files, slice_bench, MACROS, [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
        {"port": "rst_n", "active": "low", "sync": True}, [],
        {"config": "flow/ann_slice/config.tcl", "sdc": ["constraints/ann_slice.sdc"]})

    for name, content in (("ann_top", top), ("ann_slice", slice_level)):
        (ROOT / "designs" / f"{name}.json").write_text(json.dumps(content, indent=2) + "\n")


if __name__ == "__main__":
    main()
