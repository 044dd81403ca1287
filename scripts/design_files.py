#!/usr/bin/env python3
"""Rewrite the file lists of designs/bombarral.json and designs/swcore.json from rtl/*.f. Both name the copy
under build/src that make writes with the bench's patches applied.

The lists in the JSON files are generated: edit rtl/bombarral.f or rtl/swcore.f and run this script.
With --check it rewrites nothing and exits 1 when a JSON file is out of date.
"""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["model/bombarral_model.sv", "tb/bombarral_tb.sv"]
MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
]
CLOCKS = [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_ref", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sck", "period_ns": 100.0, "target_ns": 100.0},
]
RUNS = [
    "+test=workload",
    "+test=reset_chip",
    "+test=reset_core",
    "+test=reset_rmii",
    "+test=spi",
    "+test=cut_through",
    "+test=forwarding",
    "+test=errors",
    "+test=bist",
    "+test=overload",
    "+test=ptp",
    "+test=test_mode",
]
SOURCE = "build/src"


def read_list(path, seen=None):
    """Files of a .f list in order, nested -f lists expanded, each file once."""
    seen = [] if seen is None else seen
    for line in (ROOT / path).read_text().splitlines():
        words = line.split("//")[0].split()
        if not words:
            continue
        if words[0] in ("-f", "-F"):
            read_list(words[1], seen)
        elif words[0].startswith(("-", "+")):
            raise SystemExit(f"{path}: option {words[0]} is not supported in a design file list")
        elif words[0] not in seen:
            seen.append(words[0])
    return seen


def design(top, files, bench, old):
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": CLOCKS if top == "bombarral" else CLOCKS[:1],
        "reset": {"port": "rst_n" if top == "bombarral" else "rst_core_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/bombarral_model.sv",
        "macros": MACROS + (["swcore"] if top == "bombarral" else []),
        "platform": "ihp-sg13g2",
        "flow": None,
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }
    for key in ("flow", "goal", "more_resets", "defines"):
        if key in old:
            entry[key] = old[key]
    if "seconds" in old.get("bench", {}):
        entry["bench"]["seconds"] = old["bench"]["seconds"]
    return entry


def patched_copy(entry):
    """The design read from the patched copy."""
    def moved(path):
        return f"{SOURCE}/{path}" if path.startswith(("rtl/", "tb/", "model/")) else path
    entry = dict(entry, files=[moved(path) for path in entry["files"]], model=moved(entry["model"]))
    entry["bench"] = dict(entry["bench"], files=[moved(path) for path in entry["bench"]["files"]], inc=[SOURCE])
    return entry


def main():
    check = "--check" in sys.argv[1:]
    chip_files = read_list("rtl/bombarral.f")
    core_files = read_list("rtl/swcore.f")
    chip_bench = {"top": "bombarral_tb", "files": BENCH, "inc": ["."], "data": [], "seconds": 40,
                  "plusargs": RUNS, "timescale": "1ns/1ps"}
    core_bench = dict(chip_bench)
    core_bench["files"] = [f for f in chip_files if f not in core_files] + BENCH
    core_bench["instance"] = "dut.u_swcore"
    stale = False
    levels = [("bombarral", "bombarral", chip_files, chip_bench), ("swcore", "swcore", core_files, core_bench)]
    for name, top, files, bench in levels:
        path = ROOT / "designs" / f"{name}.json"
        old = json.loads(path.read_text()) if path.exists() else {}
        entry = patched_copy(design(top, files, bench, old))
        text = json.dumps(entry, indent=2) + "\n"
        if path.exists() and path.read_text() == text:
            continue
        stale = True
        if check:
            print(f"{path.relative_to(ROOT)} is out of date with rtl/*.f")
        else:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")
    return 1 if check and stale else 0


if __name__ == "__main__":
    sys.exit(main())
