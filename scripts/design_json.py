#!/usr/bin/env python3
"""Design descriptions

Writes design.json (top level) and designs/mpre_pass.json (partition) from the
RTL hierarchy, so that their file lists follow the sources.
"""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "rtl/mpre_pkg.sv"
MACROS = {
    "mpre_pass": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
    "inlet_mpre": ["mpre_pass", "fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
}
BENCH_FILES = ["tb/mpre_tb_pkg.sv", "tb/inlet_mpre_tb.sv"]
# The sign-off bench allows twelve runs, so new reset checks are phases of the reset runs. Two of them start
# from the simulator's random fill, which the sign-off bench does not ask for on RTL.
BENCH_RUNS = [
    "+test=basic",
    "+test=workload",
    "+test=stalls +seed=2",
    "+test=errors",
    "+test=padded",
    "+test=wpp",
    "+test=every_pass",
    "+test=every_pass_stalls +seed=6",
    "+test=lite",
    "+test=reset_core +seed=3 +verilator+rand+reset+2",
    "+test=reset_lite +seed=4 +verilator+rand+reset+2",
    "+test=reset_both +seed=5",
]
# The partition's checks drive it through the top, so its runs are those that reach deep into a pass
PARTITION_RUNS = [
    "+test=workload",
    "+test=long_codes",
    "+test=held_output",
    "+test=wpp",
    "+test=malformed",
]
SDC = {
    "mpre_pass": ["constraints/mpre_pass/func.sdc"],
    "inlet_mpre": ["constraints/inlet_mpre/func.sdc"],
}


def modules():
    """Map each RTL module to its file and the modules it instantiates."""
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        match = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not match:
            continue
        children = set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?u_\w+\s*\(", text, re.M | re.S))
        found[match.group(1)] = (str(path.relative_to(ROOT)), children)
    return found


def file_list(top, found):
    """List the files under top, leaves first, the package ahead of all."""
    order = []

    def visit(name):
        if name not in found:
            return
        path, children = found[name]
        for child in sorted(children):
            visit(child)
        if path not in order:
            order.append(path)

    visit(top)
    return [PACKAGE] + [path for path in order if path != PACKAGE]


def description(top, files, bench):
    clocks = [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}]
    if top == "inlet_mpre":
        clocks.append({"port": "clk_lite", "period_ns": 2.5, "target_ns": 2.5})
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": top == "mpre_pass"},
        "bench": bench,
        "spec": "doc/plan.rst",
        "model": "model/passes.py",
        "macros": MACROS[top],
        "platform": "asap7",
        "flow": {"config": f"flow/{top}/config.mk", "sdc": SDC[top]},
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if top == "inlet_mpre":
        entry["more_resets"] = [{"port": "rst_lite_n", "active": "low", "sync": False}]
    return entry


def main():
    found = modules()
    top_files = file_list("inlet_mpre", found)
    pass_files = file_list("mpre_pass", found)
    rest = [path for path in top_files if path not in pass_files]

    top_bench = {"top": "inlet_mpre_tb", "files": BENCH_FILES, "inc": [], "data": ["tests/cases"],
                 "seconds": 40, "plusargs": BENCH_RUNS}
    pass_bench = {"top": "inlet_mpre_tb", "files": rest + BENCH_FILES, "inc": [], "data": ["tests/cases"],
                  "seconds": 40, "instance": "dut.u_pass0", "plusargs": PARTITION_RUNS}

    outputs = {
        ROOT / "design.json": description("inlet_mpre", top_files, top_bench),
        ROOT / "designs" / "mpre_pass.json": description("mpre_pass", pass_files, pass_bench),
    }
    for path, entry in outputs.items():
        path.parent.mkdir(exist_ok=True)
        path.write_text(json.dumps(entry, indent=2) + "\n")
        print(f"design_json: wrote {path.relative_to(ROOT)} with {len(entry['files'])} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
