#!/usr/bin/env python3
"""Standard-cell power of the workload windows on a gate-level netlist, against the power targets."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells  # noqa: E402

TOP = "scorpius_ce"
BENCH_TOP = "scorpius_ce_tb"
BENCH_FILES = ["tb/sce_ahb_master.sv", "tb/scorpius_ce_tb.sv"]
MAIN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_windows_main.cpp")
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_windows.tcl")
WINDOWS = ["full_load", "one_branch", "idle"]
TARGETS = {"idle": 15.0, "one_branch": 60.0}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
MIN_ANNOTATED_PCT = 95.0
VERILATOR_OPTIONS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
                     "--timescale", "1ns/1ps", "+define+FUNCTIONAL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/scorpius_ce/base/1_2_yosys.v")
    parser.add_argument("--sdc", default="constraints/scorpius_ce_func.sdc")
    parser.add_argument("--spef", default="", help="parasitics of the netlist; none for a synthesized netlist")
    parser.add_argument("--corner", default="typ", choices=sorted(kit_cells.CORNERS))
    parser.add_argument("--period-ns", default="8.51", help="clk period of the workload run")
    parser.add_argument("--build", default="build/checks/power")
    parser.add_argument("--build-timeout", type=int, default=5400, help="seconds for the Verilator build")
    parser.add_argument("--run-timeout", type=int, default=3600, help="seconds for each simulation and STA run")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the window dumps after reading them")
    parser.add_argument("--instances", type=int, default=0, help="list this many instances that draw most, per window")
    args = parser.parse_args()
    try:
        check(args)
    except kit_cells.CheckError as error:
        kit_cells.fail(f"power_windows: {error}")


def check(args):
    started = time.time()
    for tool in ("verilator", "openroad"):
        kit_cells.need_tool(tool)
    for path in [args.netlist, args.sdc, *BENCH_FILES] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            raise kit_cells.CheckError(f"file not found: {path}")
    os.makedirs(args.build, exist_ok=True)
    timings = {}

    # netlist snapshot, since the flow may rewrite it meanwhile
    netlist = os.path.join(args.build, "netlist.v")
    shutil.copyfile(args.netlist, netlist)
    with open(netlist, "rb") as handle:
        digest = hashlib.sha1(handle.read()).hexdigest()

    # kit models
    cells = os.path.join(args.build, "cells.v")
    kit_cells.write_cell_models(kit_cells.stdcell_liberty(args.corner), cells, os.path.join(args.build, "cells.log"))
    sram = kit_cells.sram_models()

    # netlist model, a library of its own with its trace
    step = time.time()
    library = os.path.join(args.build, "netlist_model")
    bench_objects = os.path.join(args.build, "bench_model")
    for folder in (library, bench_objects):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
    kit_cells.run(["verilator", "--cc", "--lib-create", TOP, "--timing", "--trace-vcd", "--trace-underscore",
                   *VERILATOR_OPTIONS, "--top-module", TOP, "-Mdir", library, cells, *sram, netlist],
                  os.path.join(args.build, "verilator_netlist.log"), args.build_timeout)
    patch_library(os.path.join(library, f"{TOP}.cpp"))
    kit_cells.run(["make", "-C", library, "-f", f"V{TOP}.mk", "-j", "4", f"lib{TOP}.a"],
                  os.path.join(args.build, "make_netlist.log"), args.build_timeout)

    # Tracing the bench's own processes stops Verilator 5.046 in V3Localize, so only
    # the instance of the design is traced, and the netlist inside it from its library.
    control = os.path.join(args.build, "bench.vlt")
    first, last = instance_lines(BENCH_FILES[1], TOP, "dut")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write(f'tracing_off -file "{BENCH_FILES[1]}" -lines 1-{first - 1}\n')
        handle.write(f'tracing_off -file "{BENCH_FILES[1]}" -lines {last + 1}-1000000\n')
        for name in BENCH_FILES[:-1]:
            handle.write(f'tracing_off -file "{name}"\n')
    kit_cells.run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace-vcd", "-j", "4",
                   *VERILATOR_OPTIONS, "--top-module", BENCH_TOP, "-Mdir", bench_objects,
                   "-CFLAGS", f"-I{os.path.abspath(library)}", control,
                   os.path.join(library, f"{TOP}.sv"), *BENCH_FILES, MAIN,
                   os.path.abspath(os.path.join(library, f"lib{TOP}.a")), "-o", "sim"],
                  os.path.join(args.build, "verilator_bench.log"), args.build_timeout)
    timings["build"] = time.time() - step
    simulation = os.path.join(bench_objects, "sim")

    # first run: the bench's verdict and its window bounds
    step = time.time()
    plain_log = os.path.join(args.build, "workload.log")
    kit_cells.run([simulation, "+test=workload", f"+period_ns={args.period_ns}"], plain_log, args.run_timeout)
    timings["run"] = time.time() - step
    figures = bench_figures(plain_log)
    bounds = {}
    for window in WINDOWS:
        start = figures.get(f"window_{window}_start_ns")
        end = figures.get(f"window_{window}_end_ns")
        if start is None or end is None or end <= start:
            raise kit_cells.CheckError(f"window {window} not printed by the run, see {plain_log}")
        bounds[window] = (start, end)

    # second run: one dump for each window
    step = time.time()
    dumps = {window: os.path.join(args.build, f"{window}.vcd") for window in WINDOWS}
    dump_log = os.path.join(args.build, "workload_dump.log")
    kit_cells.run([simulation, "+test=workload", f"+period_ns={args.period_ns}"]
                  + [f"+window={bounds[w][0]},{bounds[w][1]},{dumps[w]}" for w in WINDOWS],
                  dump_log, args.run_timeout)
    timings["dump run"] = time.time() - step
    if bench_figures(dump_log) != figures:
        raise kit_cells.CheckError(f"the dumping run printed other figures than the first, see {dump_log}")
    dump_bytes = sum(os.path.getsize(path) for path in dumps.values())

    # power of each window
    step = time.time()
    environment = dict(os.environ,
                       POWER_STDCELL_LIB=kit_cells.stdcell_liberty(args.corner),
                       POWER_SRAM_LIB=kit_cells.sram_liberty(args.corner),
                       POWER_LEFS=" ".join(kit_cells.lefs()),
                       POWER_NETLIST=netlist, POWER_TOP=TOP, POWER_SDC=args.sdc, POWER_SPEF=args.spef,
                       POWER_SCOPE=design_scope(dumps["full_load"]))

    def analyse(window):
        log_path = os.path.join(args.build, f"power_{window}.log")
        run_environment = dict(environment, POWER_VCD=dumps[window], POWER_INSTANCES=str(args.instances))
        run_sta(["openroad", "-no_init", "-exit", "-threads", "1", TCL], log_path, args.run_timeout, run_environment)
        return read_power(log_path)

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = dict(zip(WINDOWS, pool.map(analyse, WINDOWS)))
    timings["sta"] = time.time() - step
    if not args.keep_vcd:
        for path in dumps.values():
            os.remove(path)

    # figures and targets
    full = results["full_load"]["cells_mw"]
    if full <= 0:
        raise kit_cells.CheckError("full-load power is not positive")
    lines = [
        f"netlist      {args.netlist} (sha1 {digest[:12]})",
        f"sdc          {args.sdc}",
        f"spef         {args.spef or 'none, wire loads only'}",
        f"liberty      {os.path.basename(kit_cells.stdcell_liberty(args.corner))}",
        f"run          +test=workload +period_ns={args.period_ns}, bench verdict BENCH PASS",
        f"dumps        {dump_bytes / 1e6:.0f} MB of VCD",
        "",
        f"{'window':<12}{'from ns':>10}{'to ns':>10}{'annotated':>11}"
        f"{'seq mW':>10}{'comb mW':>10}{'clock mW':>10}{'cells mW':>10}{'macro mW':>10}",
    ]
    for window in WINDOWS:
        result = results[window]
        groups = result["groups"]
        lines.append(f"{window:<12}{bounds[window][0]:>10}{bounds[window][1]:>10}{result['annotated_pct']:>10.1f}%"
                     f"{groups['Sequential']:>10.3f}{groups['Combinational']:>10.3f}{groups['Clock']:>10.3f}"
                     f"{result['cells_mw']:>10.3f}{groups['Macro']:>10.3f}")
    lines.append("")
    missed = []
    for window, limit in TARGETS.items():
        ratio = 100.0 * results[window]["cells_mw"] / full
        verdict = "met" if ratio <= limit else "MISSED"
        if ratio > limit:
            missed.append(window)
        lines.append(f"{window}/full_load  {ratio:6.2f}%  (target at most {limit:g}%)  {verdict}")
    lines.append("")
    lines.append("run time     " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in timings.items())
                 + f", total {time.time() - started:.0f} s")
    summary = os.path.join(args.build, "power_windows.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missed:
        print(f"power_windows FAIL: {', '.join(missed)} over target")
        sys.exit(1)
    print("power_windows PASS")


def patch_library(path):
    """Let the library's create function hand its model to the main, which traces it."""
    with open(path) as handle:
        text = handle.read()
    create = f"        V{TOP}_container* const handlep__V = new V{TOP}_container{{scopep__V}};\n"
    if text.count(create) != 1 or text.count('extern "C" {\n') != 1:
        raise kit_cells.CheckError(f"{path}: the library's create function is not the one expected")
    text = text.replace(create, create + "        power_register_model(handlep__V);\n")
    text = text.replace('extern "C" {\n', f'void power_register_model(V{TOP}* model);\n\nextern "C" {{\n')
    with open(path, "w") as handle:
        handle.write(text)


def instance_lines(path, module, name):
    """First and last line of the design's instance in the bench."""
    with open(path) as handle:
        text = handle.read().splitlines()
    first = None
    for number, line in enumerate(text, start=1):
        if first is None and re.match(rf"\s*{module}\s+{name}\s*\(", line):
            first = number
        elif first is not None and re.match(r"\s*\);", line):
            return first, number
    raise kit_cells.CheckError(f"{path}: instance {name} of {module} not found")


def design_scope(vcd_path, port="fft_valid"):
    """Scope of the dump in which the design's ports are declared, as OpenSTA's -scope wants it."""
    scopes = []
    with open(vcd_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["$scope"] and len(fields) >= 3:
                scopes.append(fields[2])
            elif fields[:1] == ["$upscope"]:
                scopes.pop()
            elif fields[:1] == ["$var"] and len(fields) >= 5 and fields[4] == port:
                return "/".join(scopes)
            elif fields[:1] == ["$enddefinitions"]:
                break
    raise kit_cells.CheckError(f"{vcd_path}: no scope declares the port {port}")


def bench_figures(log_path):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    if any(line.startswith("BENCH FAIL") for line in lines) or "BENCH PASS" not in lines:
        raise kit_cells.CheckError(f"the workload run did not pass on the netlist, see {log_path}")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        elif line.startswith("FIGURE"):
            raise kit_cells.CheckError(f"{log_path}: figure line not understood: {line}")
    return figures


def run_sta(command, log_path, timeout, environment):
    import subprocess
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise kit_cells.CheckError(f"openroad timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise kit_cells.CheckError(f"openroad exited with {result.returncode}, see {log_path}")


def read_power(log_path):
    with open(log_path) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.match(r"\[?ERROR", line)]
    if errors:
        raise kit_cells.CheckError(f"{log_path}: {errors[0]}")
    table = re.search(r"POWER TABLE BEGIN\n(.*?)POWER TABLE END", text, flags=re.S)
    if not table:
        raise kit_cells.CheckError(f"{log_path}: no power table")
    groups = {}
    total = None
    for line in table.group(1).splitlines():
        fields = line.split()
        if not fields or fields[0] not in GROUPS + ["Total"]:
            continue
        try:
            values = [float(field) for field in fields[1:5]]
        except ValueError:
            raise kit_cells.CheckError(f"{log_path}: power line not understood: {line}")
        if len(values) != 4:
            raise kit_cells.CheckError(f"{log_path}: power line not understood: {line}")
        if fields[0] == "Total":
            total = values[3] * 1e3
        else:
            groups[fields[0]] = values[3] * 1e3
    missing = [group for group in GROUPS if group not in groups]
    if missing or total is None:
        raise kit_cells.CheckError(f"{log_path}: power table without {', '.join(missing or ['Total'])}")
    cells_mw = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(cells_mw + groups["Macro"] + groups["Pad"] - total) > 1e-3 * max(total, 1e-3):
        raise kit_cells.CheckError(f"{log_path}: groups do not add up to the total")
    summary = re.search(r"ANNOTATION BEGIN\n(.*?)ANNOTATION END", text, flags=re.S)
    if not summary or not re.search(r"Annotated \d+ pin activities", text):
        raise kit_cells.CheckError(f"{log_path}: no activity annotation summary")
    origins = {}
    for line in summary.group(1).splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            raise kit_cells.CheckError(f"{log_path}: annotation line not understood: {line}")
        origins[match.group(1)] = int(match.group(2))
    pins = sum(origins.values())
    annotated_pct = 100.0 * origins.get("vcd", 0) / pins if pins else 0.0
    if annotated_pct < MIN_ANNOTATED_PCT:
        raise kit_cells.CheckError(f"{log_path}: only {annotated_pct:.1f}% of pins annotated from the dump")
    return {"groups": groups, "total_mw": total, "cells_mw": cells_mw, "annotated_pct": annotated_pct}


if __name__ == "__main__":
    main()
