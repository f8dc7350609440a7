#!/usr/bin/env python3
"""Four-state simulation in Icarus: no control output of scorpius_ce is unknown after both resets."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells  # noqa: E402

BENCH = "tests/xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--rtl-dir", help="take the RTL files of the same names from this folder instead")
    parser.add_argument("--build", default="build/checks/xcheck", help="build folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    try:
        check(args)
    except kit_cells.CheckError as error:
        kit_cells.fail(f"xcheck: {error}")


def check(args):
    for tool in ("yosys", "iverilog", "vvp"):
        kit_cells.need_tool(tool)
    if not os.path.isfile(args.design):
        raise kit_cells.CheckError(f"design description not found: {args.design}")
    with open(args.design) as handle:
        design = json.load(handle)
    files = design.get("files") or []
    if not files or design.get("top") != "scorpius_ce":
        raise kit_cells.CheckError(f"{args.design}: no RTL files or another top")
    if args.rtl_dir:
        files = [os.path.join(args.rtl_dir, os.path.basename(name)) for name in files]
    for name in files + [BENCH]:
        if not os.path.isfile(name):
            raise kit_cells.CheckError(f"file not found: {name}")
    os.makedirs(args.build, exist_ok=True)

    # kit models
    cells = os.path.join(args.build, "cells.v")
    kit_cells.write_cell_models(kit_cells.stdcell_liberty("typ"), cells, os.path.join(args.build, "cells.log"))
    sram = kit_cells.sram_models()

    # Icarus reads neither struct assignment patterns nor packed array parameters, so Yosys
    # elaborates the RTL into plain Verilog first. Every case statement becomes a tree of
    # two-way muxes, which merge their inputs on an unknown select where the RTL's if or case
    # would take one branch. Written as a function, a case would take its default instead.
    elaborated = os.path.join(args.build, "scorpius_ce_elaborated.v")
    script = os.path.join(args.build, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv -lib {cells}\n")
        handle.write(f"read_verilog -lib -DFUNCTIONAL {sram[0]}\n")
        handle.write(f"read_slang {' '.join(files)} --top scorpius_ce\n")
        handle.write("hierarchy -check -top scorpius_ce\n")
        handle.write("proc\n")
        handle.write("pmuxtree\n")
        handle.write("chformal -remove\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {elaborated}\n")
    kit_cells.run(["yosys", "-q", "-l", os.path.join(args.build, "elaborate.log"), "-s", script],
                  os.path.join(args.build, "elaborate.run"), args.timeout)

    # simulation
    image = os.path.join(args.build, "xcheck.vvp")
    kit_cells.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", image,
                   cells, *sram, elaborated, BENCH],
                  os.path.join(args.build, "iverilog.log"), args.timeout)
    log_path = os.path.join(args.build, "xcheck.log")
    kit_cells.run(["vvp", "-n", image], log_path, args.timeout)

    with open(log_path) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if line.startswith("XCHECK")]
    for line in results:
        print(line)
    failed = [line for line in results if line.startswith("XCHECK FAIL")]
    passed = results and results[-1] == "XCHECK PASS"
    edges = [line for line in results if re.match(r"XCHECK edges checked: clk \d+, hclk \d+$", line)]
    if failed:
        print(f"xcheck FAIL: {len(failed)} failure lines, see {log_path}")
        sys.exit(1)
    if not passed or not edges:
        raise kit_cells.CheckError(f"the run ended without its verdict, see {log_path}")
    print(f"xcheck PASS ({len(files)} RTL files, log {log_path})")


if __name__ == "__main__":
    main()
