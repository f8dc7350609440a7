#!/usr/bin/env python3
"""Shows that the numeric_edges run fails when the tracker rounds a negative tie toward zero.

The RTL is copied once for each rounding below, the copy is changed so that a
negative product takes the constant of a positive one, and the bench is built
and run on the real RTL and on each copy. The check passes only when the real
RTL gives BENCH PASS and every copy gives BENCH FAIL.
"""

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUN = ["+test=numeric_edges", "+period_ns=8.51"]
STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_VERILOG = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
CLOCK_GATE_MODEL = "tests/models/sg13g2_slgcp_1.v"
PLAIN_CELLS = ["sg13g2_mux2_1"]

# name, file, text as designed, text that takes 2^eS or 2^13 for either sign
ROUNDINGS = [
    ("k1", "sce_tracker.sv",
     "m1_addend <= predict_entry.p01[15] ? 30'(gain_below) : 30'(gain_select);",
     "m1_addend <= 30'(gain_select);"),
    ("k0_p01", "sce_tracker.sv",
     "30'({!(m3_a[15] ^ m3_b[16]), {13{m3_a[15] ^ m3_b[16]}}})",
     "30'({1'b1, 13'd0})"),
]


class RunError(Exception):
    """A step that could not run, which fails the check."""


def run_tool(command, log_path, timeout, cwd=ROOT):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            raise RunError(f"{command[0]} could not start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RunError(f"{os.path.basename(command[0])} timed out after {timeout} s ({log_path})")
    return returncode


def kit_file(relative):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise RunError("PDK_ROOT is not set")
    path = os.path.join(pdk_root, relative)
    if not os.path.isfile(path):
        raise RunError(f"kit file not found: {path}")
    return path


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return design["files"], design["bench"]["files"]


def plain_cells(build, timeout):
    liberty = kit_file(STDCELL_LIBERTY)
    cells = os.path.join(build, "cells.v")
    selection = " ".join(PLAIN_CELLS)
    returncode = run_tool(["yosys", "-q", "-p",
                           f"read_liberty -ignore_miss_func {liberty}; select -module {selection}; "
                           f"write_verilog -noattr -selected {cells}"],
                          os.path.join(build, "cells.log"), timeout)
    if returncode != 0 or not os.path.isfile(cells):
        raise RunError(f"Yosys wrote no cell models ({build}/cells.log)")
    return cells


def changed_copy(build, rtl_files, name, file_name, designed, changed):
    """The RTL in build/NAME/rtl, with one rounding constant changed."""
    folder = os.path.join(build, name, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for path in rtl_files:
        shutil.copy(os.path.join(ROOT, path), folder)
    target = os.path.join(folder, file_name)
    with open(target) as handle:
        text = handle.read()
    if text.count(designed) != 1:
        raise RunError(f"the rounding of {name} is not found once in rtl/{file_name}: {designed}")
    with open(target, "w") as handle:
        handle.write(text.replace(designed, changed))
    return [os.path.join(folder, os.path.basename(path)) for path in rtl_files]


def failures(lines):
    return [line for line in lines if line.startswith(("BENCH FAIL", "%Error"))]


def verdict(lines):
    """The last line that the bench prints, without the simulator's report lines."""
    own = [line for line in lines if line and not line.startswith("- ")]
    return own[-1] if own else "no output"


def passed(lines):
    return verdict(lines) == "BENCH PASS" and not failures(lines)


def bench(name, build, sources, cases, timeout, jobs):
    """Builds the bench on the given RTL and returns the lines of the numeric_edges run.

    The run starts in the build folder, where tests/cases leads to the given cases.
    """
    folder = os.path.join(build, name, "bench")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "tests"))
    os.symlink(cases, os.path.join(folder, "tests", "cases"))
    returncode = run_tool(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                           "-j", str(jobs), "--x-assign", "unique", "--x-initial", "unique",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                           "--top-module", "scorpius_ce_tb", "-Mdir", os.path.join(folder, "obj"),
                           "-o", "bench", *sources],
                          os.path.join(folder, "build.log"), timeout)
    if returncode != 0:
        raise RunError(f"the bench does not build on the {name} RTL ({folder}/build.log)")
    log_path = os.path.join(folder, "numeric_edges.log")
    returncode = run_tool([os.path.join(folder, "obj", "bench"), *RUN], log_path, timeout,
                          cwd=folder)
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    if returncode != 0 and not failures(lines):
        lines.append(f"%Error: the bench exited with {returncode}")
    return lines, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "k1_tie"))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of the case files")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--jobs", type=int, default=1, help="compile jobs of each Verilator build")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    cases = os.path.abspath(args.cases)
    os.makedirs(build, exist_ok=True)
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise RunError(f"tool not found on PATH: {tool}")
        rtl_files, bench_files = design_files()
        models = [plain_cells(build, args.timeout), os.path.join(ROOT, CLOCK_GATE_MODEL)]
        models += [kit_file(os.path.join(SRAM_VERILOG, model)) for model in SRAM_MODELS]
        tb = [os.path.join(ROOT, path) for path in bench_files]
        copies = [("real", [os.path.join(ROOT, path) for path in rtl_files])]
        copies += [(name, changed_copy(build, rtl_files, name, *texts))
                   for name, *texts in ROUNDINGS]
        results = {name: bench(name, build, models + rtl + tb, cases, args.timeout, args.jobs)
                   for name, rtl in copies}
    except RunError as error:
        print(f"NEGATIVE TIE CHECK FAIL: {error}")
        return 1

    failed = []
    for name, (lines, log_path) in results.items():
        print(f"{name:<8} {verdict(lines)} ({log_path})")
        if name == "real":
            if not passed(lines):
                failed.append("the bench does not pass the real RTL")
            continue
        for line in failures(lines)[:4]:
            print(f"    {line}")
        if passed(lines) or not any(line.startswith("BENCH FAIL") for line in lines):
            failed.append(f"the bench does not fail the RTL with {name} rounded toward zero")
    for reason in failed:
        print(f"NEGATIVE TIE CHECK FAIL: {reason}")
    if not failed:
        print("NEGATIVE TIE CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
