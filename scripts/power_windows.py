#!/usr/bin/env python3
"""Standard-cell power of the workload windows on a gate-level netlist, against the power targets."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gated_flops  # noqa: E402
import kit_cells  # noqa: E402

TOP = "scorpius_ce"
BENCH_TOP = "scorpius_ce_tb"
BENCH_FILES = ["tb/sce_ahb_master.sv", "tb/scorpius_ce_tb.sv"]
MAIN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_windows_main.cpp")
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_windows.tcl")
WINDOWS = ["full_load", "one_branch", "idle"]
TARGETS = {"idle": 15.0, "one_branch": 60.0}
STA_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
GROUPS = ["clock tree", "gated flops", "ungated flops", "combinational", "hold buffers"]
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CLOCK_PORT = "clk"
MIN_ANNOTATED_PCT = 95.0
# report_power adds its instances in single precision
SUM_TOLERANCE = 1e-4
VERILATOR_OPTIONS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
                     "--timescale", "1ns/1ps", "+define+FUNCTIONAL"]

# Hold buffers are recognized by name: the flow's repair at load pins calls its delay
# cells hold_load_N, and repair_timing -hold would call its buffers holdN.
HOLD_NAME = re.compile(r"hold_load_\d+|hold\d+")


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
    parser.add_argument("--reuse", action="store_true",
                        help="analyse the dumps that an earlier run with --keep-vcd left in the build folder")
    parser.add_argument("--instances", type=int, default=0,
                        help="list this many standard cells that draw most, per window")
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
    jobs = len(os.sched_getaffinity(0))
    period_ns = float(args.period_ns)
    timings = {}

    # netlist snapshot, since the flow may rewrite it meanwhile
    netlist = os.path.join(args.build, "netlist.v")
    digest = sha1(args.netlist)
    if args.reuse:
        if not os.path.isfile(netlist) or sha1(netlist) != digest:
            raise kit_cells.CheckError(f"{netlist} is not a copy of {args.netlist}, so its dumps cannot be reused")
    else:
        shutil.copyfile(args.netlist, netlist)

    dumps = {window: os.path.join(args.build, f"{window}.vcd") for window in WINDOWS}
    plain_log = os.path.join(args.build, "workload.log")
    dump_log = os.path.join(args.build, "workload_dump.log")
    if args.reuse:
        figures = bench_figures(plain_log)
        bounds = window_bounds(figures, plain_log)
        if bench_figures(dump_log) != figures:
            raise kit_cells.CheckError(f"the dumping run printed other figures than the first, see {dump_log}")
        for path in dumps.values():
            if not os.path.isfile(path):
                raise kit_cells.CheckError(f"dump not found for --reuse: {path}")
    else:
        simulation = build_simulation(args, netlist, jobs, timings)

        # first run: the bench's verdict and its window bounds
        step = time.time()
        kit_cells.run([simulation, "+test=workload", f"+period_ns={args.period_ns}"], plain_log, args.run_timeout)
        timings["run"] = time.time() - step
        figures = bench_figures(plain_log)
        bounds = window_bounds(figures, plain_log)

        # second run: one dump for each window
        step = time.time()
        kit_cells.run([simulation, "+test=workload", f"+period_ns={args.period_ns}"]
                      + [f"+window={bounds[w][0]},{bounds[w][1]},{dumps[w]}" for w in WINDOWS],
                      dump_log, args.run_timeout)
        timings["dump run"] = time.time() - step
        if bench_figures(dump_log) != figures:
            raise kit_cells.CheckError(f"the dumping run printed other figures than the first, see {dump_log}")
    dump_bytes = sum(os.path.getsize(path) for path in dumps.values())

    # cell groups from the netlist's clock structure
    step = time.time()
    cells = kit_cells.read_cells(kit_cells.stdcell_liberty(args.corner))
    network = gated_flops.read_network(netlist, TOP, cells)
    groups, hold = cell_groups(network, cells)
    timings["netlist"] = time.time() - step

    # macro pins' activity and the window's own clock, from each dump
    step = time.time()
    sram_liberty = kit_cells.sram_liberty(args.corner)
    macro_cell = macro_power_model(sram_liberty)
    macros = {instance: pin_nets(network.netlist, pins)
              for instance, cell, pins in network.netlist.leaves if cell == MACRO}
    if not macros:
        raise kit_cells.CheckError(f"{args.netlist}: no {MACRO} instance")
    scope = design_scope(dumps["full_load"])
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = {window: pool.submit(scan_dump, dumps[window], scope, macros, sram_liberty)
                   for window in WINDOWS}
        scans = {window: future.result() for window, future in futures.items()}
    for window in WINDOWS:
        check_window(window, bounds[window], scans[window], period_ns, dumps[window])
    timings["dump scan"] = time.time() - step

    # power of each window
    step = time.time()
    environment = dict(os.environ,
                       POWER_STDCELL_LIB=kit_cells.stdcell_liberty(args.corner),
                       POWER_SRAM_LIB=sram_liberty,
                       POWER_LEFS=" ".join(kit_cells.lefs()),
                       POWER_NETLIST=netlist, POWER_TOP=TOP, POWER_SDC=args.sdc, POWER_SPEF=args.spef,
                       POWER_SCOPE=scope)

    def analyse(window):
        log_path = os.path.join(args.build, f"power_{window}.log")
        table = os.path.join(args.build, f"power_{window}.tsv")
        run_environment = dict(environment, POWER_VCD=dumps[window], POWER_TABLE=table)
        run_sta(["openroad", "-no_init", "-exit", "-threads", "1", TCL], log_path, args.run_timeout, run_environment)
        result = read_power(log_path)
        result["instances"] = read_instances(table)
        return result

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = dict(zip(WINDOWS, pool.map(analyse, WINDOWS)))
    timings["sta"] = time.time() - step
    if not args.keep_vcd:
        for path in dumps.values():
            os.remove(path)

    # groups of each window, which must add up to report_power's standard cells
    for window in WINDOWS:
        result = results[window]
        result["by_group"], result["sum_error_mw"] = group_power(result, groups, window)

    full = results["full_load"]["cells_mw"]
    if full <= 0:
        raise kit_cells.CheckError("full-load power is not positive")
    corner = re.sub(r"^sg13g2_stdcell_|\.lib$", "", kit_cells.CORNERS[args.corner])
    lines = [
        f"netlist      {os.path.abspath(args.netlist)} (sha1 {digest[:12]})",
        f"parasitics   {os.path.abspath(args.spef) if args.spef else 'none, wire loads only'}",
        f"sdc          {os.path.abspath(args.sdc)}",
        f"corner       {corner} ({os.path.basename(kit_cells.stdcell_liberty(args.corner))}, "
        f"{os.path.basename(sram_liberty)})",
        f"run          +test=workload +period_ns={args.period_ns}, bench verdict BENCH PASS"
        + (", dumps of an earlier run" if args.reuse else ""),
        f"dumps        {dump_bytes / 1e6:.0f} MB of VCD, scope {scope}",
        "",
        f"{'window':<12}{'from ns':>10}{'to ns':>10}{'cycles':>8}{'annotated':>11}",
    ]
    for window in WINDOWS:
        lines.append(f"{window:<12}{bounds[window][0]:>10}{bounds[window][1]:>10}{scans[window]['clock_edges']:>8}"
                     f"{results[window]['annotated_pct']:>10.1f}%")

    lines += ["", "standard-cell power, mW"]
    lines.append(f"{'window':<12}" + "".join(f"{name:>15}" for name in GROUPS) + f"{'total':>10}")
    for window in WINDOWS:
        by_group = results[window]["by_group"]
        lines.append(f"{window:<12}" + "".join(f"{by_group[name]:>15.3f}" for name in GROUPS)
                     + f"{results[window]['cells_mw']:>10.3f}")
    for window in WINDOWS:
        by_group = results[window]["by_group"]
        total = results[window]["cells_mw"]
        lines.append(f"{window + ' %':<12}" + "".join(f"{100.0 * by_group[name] / total:>15.1f}" for name in GROUPS)
                     + f"{100.0:>10.1f}")
    lines.append(f"{'cells':<12}" + "".join(f"{len(groups[name]):>15}" for name in GROUPS)
                 + f"{sum(len(groups[name]) for name in GROUPS):>10}")
    lines.append("")
    sums_ok = True
    for window in WINDOWS:
        error = results[window]["sum_error_mw"]
        limit = SUM_TOLERANCE * results[window]["cells_mw"]
        verdict = "ok" if abs(error) <= limit else "FAILED"
        sums_ok = sums_ok and verdict == "ok"
        lines.append(f"sum check    {window}: groups {sum(results[window]['by_group'].values()):.4f} mW, "
                     f"report_power {results[window]['cells_mw']:.4f} mW, difference {error:+.4f} mW "
                     f"(at most {limit:.4f})  {verdict}")
    for window in WINDOWS:
        own = results[window]["sta_groups"]
        lines.append(f"report_power {window}: Clock {own['Clock']:.3f}, Sequential {own['Sequential']:.3f}, "
                     f"Combinational {own['Combinational']:.3f} mW")
    lines.append(f"hold buffers {hold['matched']} cells named {hold['names']}, all delay cells or buffers; "
                 f"{hold['other_delay_cells']} delay cells under other names")
    lines.append("")

    lines += macro_report(scans, macros, macro_cell, bounds, results)
    lines.append("")

    if args.instances > 0:
        for window in WINDOWS:
            lines.append(f"standard cells that draw most, {window}")
            ranked = sorted(((instance, entry) for instance, entry in results[window]["instances"].items()
                             if instance not in groups["macros"]), key=lambda item: -item[1][1])[:args.instances]
            for instance, (cell, total_w) in ranked:
                lines.append(f"  {total_w * 1e3:9.4f} mW  {instance} ({cell})")
        lines.append("")

    missed = []
    for window, limit in TARGETS.items():
        ratio = 100.0 * results[window]["cells_mw"] / full
        verdict = "met" if ratio <= limit else "MISSED"
        if ratio > limit:
            missed.append(window)
        lines.append(f"{window}/full_load  {ratio:6.2f}%  (target at most {limit:g}%)  {verdict}")
    flops = len(network.flops)
    if flops == 0:
        raise kit_cells.CheckError(f"{args.netlist}: no flip-flop found")
    gated = sum(1 for cell, is_gated, where in network.flops.values() if is_gated)
    share = 100.0 * gated / flops
    verdict = "met" if share >= gated_flops.TARGET_PCT else "MISSED"
    if share < gated_flops.TARGET_PCT:
        missed.append("gated flip-flops")
    lines.append(f"gated flip-flops  {share:6.2f}%  ({gated} of {flops}, target at least "
                 f"{gated_flops.TARGET_PCT:g}%)  {verdict}")
    lines.append("")
    lines.append("run time     " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in timings.items())
                 + f", total {time.time() - started:.0f} s")
    summary = os.path.join(args.build, "power_windows.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not sums_ok:
        raise kit_cells.CheckError("the groups do not add up to report_power's standard-cell total")
    if missed:
        print(f"power_windows FAIL: {', '.join(missed)} off target")
        sys.exit(1)
    print("power_windows PASS")


def sha1(path):
    with open(path, "rb") as handle:
        return hashlib.sha1(handle.read()).hexdigest()


def build_simulation(args, netlist, jobs, timings):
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
    kit_cells.run(["make", "-C", library, "-f", f"V{TOP}.mk", "-j", str(jobs), f"lib{TOP}.a"],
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
    kit_cells.run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace-vcd", "-j", str(jobs),
                   *VERILATOR_OPTIONS, "--top-module", BENCH_TOP, "-Mdir", bench_objects,
                   "-CFLAGS", f"-I{os.path.abspath(library)}", control,
                   os.path.join(library, f"{TOP}.sv"), *BENCH_FILES, MAIN,
                   os.path.abspath(os.path.join(library, f"lib{TOP}.a")), "-o", "sim"],
                  os.path.join(args.build, "verilator_bench.log"), args.build_timeout)
    timings["build"] = time.time() - step
    return os.path.join(bench_objects, "sim")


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


def bench_figures(log_path):
    if not os.path.isfile(log_path):
        raise kit_cells.CheckError(f"run log not found: {log_path}")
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


def window_bounds(figures, log_path):
    bounds = {}
    for window in WINDOWS:
        start = figures.get(f"window_{window}_start_ns")
        end = figures.get(f"window_{window}_end_ns")
        if start is None or end is None or end <= start:
            raise kit_cells.CheckError(f"window {window} not printed by the run, or empty, see {log_path}")
        bounds[window] = (start, end)
    return bounds


# cell groups

def cell_groups(network, cells):
    """Every leaf instance in one group, or among the macros."""
    groups = {name: set() for name in GROUPS}
    groups["macros"] = set()
    matched = 0
    other_delay_cells = 0
    for instance, cell, pins in network.netlist.leaves:
        if cell == MACRO:
            groups["macros"].add(instance)
            continue
        if cell not in cells:
            raise kit_cells.CheckError(f"{instance}: cell {cell} is neither a standard cell nor {MACRO}")
        if HOLD_NAME.fullmatch(instance):
            if kit_cells.buffer_input(cells[cell]) is None or cell.startswith("sg13g2_inv"):
                raise kit_cells.CheckError(f"{instance}: named as a hold buffer, but a {cell}")
            if instance in network.tree:
                raise kit_cells.CheckError(f"{instance}: named as a hold buffer, but on a clock net")
            groups["hold buffers"].add(instance)
            matched += 1
            continue
        if cell.startswith("sg13g2_dlygate"):
            other_delay_cells += 1
        if instance in network.tree:
            groups["clock tree"].add(instance)
        elif instance in network.flops:
            groups["gated flops" if network.flops[instance][1] else "ungated flops"].add(instance)
        else:
            groups["combinational"].add(instance)
    hold = {"matched": matched, "names": "hold_load_N or holdN", "other_delay_cells": other_delay_cells}
    return groups, hold


def group_power(result, groups, window):
    """Each group's power in mW, and how far their sum lies from report_power's standard cells."""
    instances = result["instances"]
    members = {instance for group in groups.values() for instance in group}
    missing = members - set(instances)
    extra = set(instances) - members
    if missing or extra:
        example = sorted(missing or extra)[0]
        raise kit_cells.CheckError(f"{window}: the power table and the netlist differ in {len(missing)} missing "
                                   f"and {len(extra)} extra instances, such as {example}")
    by_group = {name: 1e3 * sum(instances[instance][1] for instance in groups[name]) for name in GROUPS}
    return by_group, sum(by_group.values()) - result["cells_mw"]


# power reports

def run_sta(command, log_path, timeout, environment):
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
    errors = [line for line in text.splitlines() if re.match(r"\[?ERROR|Error", line)]
    if errors:
        raise kit_cells.CheckError(f"{log_path}: {errors[0]}")
    if "POWER FINISHED" not in text:
        raise kit_cells.CheckError(f"{log_path}: the power script did not finish")
    table = re.search(r"POWER TABLE BEGIN\n(.*?)POWER TABLE END", text, flags=re.S)
    if not table:
        raise kit_cells.CheckError(f"{log_path}: no power table")
    groups = {}
    total = None
    for line in table.group(1).splitlines():
        fields = line.split()
        if not fields or fields[0] not in STA_GROUPS + ["Total"]:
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
    missing = [group for group in STA_GROUPS if group not in groups]
    if missing or total is None:
        raise kit_cells.CheckError(f"{log_path}: power table without {', '.join(missing or ['Total'])}")
    if abs(sum(groups.values()) - total) > 1e-3 * max(total, 1e-3):
        raise kit_cells.CheckError(f"{log_path}: report_power's groups do not add up to its total")
    cells_mw = total - groups["Macro"] - groups["Pad"]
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
    return {"sta_groups": groups, "total_mw": total, "cells_mw": cells_mw, "annotated_pct": annotated_pct}


def read_instances(table_path):
    """Instance, cell and total power in W of every leaf instance."""
    if not os.path.isfile(table_path):
        raise kit_cells.CheckError(f"instance power table not found: {table_path}")
    instances = {}
    with open(table_path) as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise kit_cells.CheckError(f"{table_path}: header not understood: {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise kit_cells.CheckError(f"{table_path}:{number}: line not understood: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12) + 1e-15:
                raise kit_cells.CheckError(f"{table_path}:{number}: parts do not add up: {line.strip()}")
            instance = fields[0].replace("\\", "")
            if instance in instances:
                raise kit_cells.CheckError(f"{table_path}:{number}: instance {instance} twice")
            instances[instance] = (fields[1], total)
    if not instances:
        raise kit_cells.CheckError(f"{table_path}: no instance")
    return instances


# dumps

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


def pin_nets(netlist, pins):
    """Net of each bit of a macro instance's pins, by bit name (A_ADDR[3])."""
    nets = {}
    for pin, bits in pins.items():
        for index, bit in enumerate(bits):
            name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
            nets[name] = netlist.net(bit)
    return nets


def scan_dump(vcd_path, scope, macros, sram_liberty):
    """Clock edges, time span and the macros' internal energy by pin, from one window's dump."""
    macro_cell = macro_power_model(sram_liberty)
    scope_path = scope.split("/")
    wanted = {}
    for instance, nets in macros.items():
        for pin, net in nets.items():
            if net is not None:
                wanted.setdefault(net, []).append((instance, pin))
    codes = {}
    clock_code = None
    scale_ps = None
    scopes = []
    with open(vcd_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scopes.append(fields[2])
            elif fields[0] == "$upscope":
                scopes.pop()
            elif fields[0] == "$timescale":
                text = line if "$end" in line else line + handle.readline()
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.replace("$timescale", ""))
                if not match:
                    raise kit_cells.CheckError(f"{vcd_path}: timescale not understood: {text.strip()}")
                scale_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3,
                                                  "ps": 1.0, "fs": 1e-3}[match.group(2)]
            elif fields[0] == "$var" and scopes == scope_path:
                width = int(fields[2])
                name = fields[4] + (fields[5] if fields[5].startswith("[") else "")
                bit_names = expand_bits(name) if width > 1 else [name]
                if len(bit_names) != width:
                    raise kit_cells.CheckError(f"{vcd_path}: declaration not understood: {line.strip()}")
                for position, bit in enumerate(bit_names):
                    if bit == CLOCK_PORT:
                        clock_code = fields[3]
                    for instance, pin in wanted.get(bit, []):
                        codes.setdefault(fields[3], []).append((position, width, instance, pin))
            elif fields[0] == "$enddefinitions":
                break
        else:
            raise kit_cells.CheckError(f"{vcd_path}: ends inside its header")
        if scale_ps is None:
            raise kit_cells.CheckError(f"{vcd_path}: no timescale")
        if clock_code is None:
            raise kit_cells.CheckError(f"{vcd_path}: no port {CLOCK_PORT} in scope {scope}")
        found = {(instance, pin) for entries in codes.values() for _, _, instance, pin in entries}
        absent = [(instance, pin) for instance, nets in macros.items() for pin, net in nets.items()
                  if net is not None and (instance, pin) not in found]
        if absent:
            raise kit_cells.CheckError(f"{vcd_path}: no dumped net for {len(absent)} macro pins, "
                                       f"such as {absent[0][0]}/{absent[0][1]}")

        state = {instance: {} for instance in macros}
        energy = {instance: {} for instance in macros}
        accesses = {instance: {} for instance in macros}
        changes = []
        clock_value = "x"
        clock_edges = 0
        first_time = None
        last_time = None

        def settle():
            for instance, pin, value in changes:
                pins = state[instance]
                old = pins.get(pin, "x")
                if old in "01" and value in "01" and old != value:
                    for label, joules in macro_cell.transition(pin, value == "1", pins):
                        energy[instance][label] = energy[instance].get(label, 0.0) + joules
                    if pin == macro_cell.CLOCKS[0] and value == "1":
                        key = macro_cell.access(pins)
                        accesses[instance][key] = accesses[instance].get(key, 0) + 1
            for instance, pin, value in changes:
                state[instance][pin] = value
            changes.clear()

        for line in handle:
            head = line[:1]
            try:
                if head == "#":
                    settle()
                    last_time = int(line[1:])
                    if first_time is None:
                        first_time = last_time
                elif head in ("0", "1", "x", "z", "X", "Z"):
                    value = head.lower()
                    code = line[1:].rstrip("\n")
                    if code == clock_code:
                        if clock_value == "0" and value == "1":
                            clock_edges += 1
                        clock_value = value
                    for _, _, instance, pin in codes.get(code, ()):
                        changes.append((instance, pin, value))
                elif head in ("b", "B"):
                    bits, code = line[1:].split()
                    for position, width, instance, pin in codes.get(code, ()):
                        padded = bits.lower().rjust(width, bits[0] if bits[0] in "xz" else "0")
                        changes.append((instance, pin, padded[position]))
            except ValueError:
                raise kit_cells.CheckError(f"{vcd_path}: line not understood: {line.strip()[:80]}")
        settle()
    if first_time is None:
        raise kit_cells.CheckError(f"{vcd_path}: no value change after its header")
    return {"first_ns": first_time * scale_ps / 1e3, "last_ns": last_time * scale_ps / 1e3,
            "clock_edges": clock_edges, "energy": energy, "accesses": accesses}


def check_window(window, bounds, scan, period_ns, vcd_path):
    """A window's dump must span its bounds and hold one clk edge for each cycle."""
    start, end = bounds
    if scan["first_ns"] > start + period_ns or scan["last_ns"] < end - period_ns:
        raise kit_cells.CheckError(f"{vcd_path}: the dump spans {scan['first_ns']:.0f} to {scan['last_ns']:.0f} ns, "
                                   f"not the {window} window from {start} to {end} ns")
    expected = (end - start) / period_ns
    if scan["clock_edges"] == 0 or abs(scan["clock_edges"] - expected) > 2:
        raise kit_cells.CheckError(f"{vcd_path}: {scan['clock_edges']} rising edges of {CLOCK_PORT} in the "
                                   f"{window} window, where {expected:.0f} cycles were expected")


# macros

LIBERTY_TOKEN = re.compile(r'\s*(?:(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*\{'
                           r'|(?P<close>\})'
                           r'|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*(?:;|\n)'
                           r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<values>[^)]*)\)\s*;?)')


def liberty_tree(path):
    """A Liberty file as nested groups with their simple and complex attributes."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "args": "", "attributes": {}, "complex": {}, "children": []}
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise kit_cells.CheckError(f"{path}: unparsed text near line {line}")
            break
        position = match.end()
        if match.group("group"):
            group = {"kind": match.group("group"), "args": match.group("args").strip().strip('"'),
                     "attributes": {}, "complex": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise kit_cells.CheckError(f"{path}: unbalanced braces")
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip().strip('"')
        else:
            stack[-1]["complex"].setdefault(match.group("complex"), []).append(match.group("values"))
    if len(stack) != 1:
        raise kit_cells.CheckError(f"{path}: unbalanced braces")
    return root


def liberty_expression(text):
    """A Liberty boolean expression as a function of the pin values ('0' or '1')."""
    if not re.fullmatch(r"[\w\s!&|*+()]+", text):
        raise kit_cells.CheckError(f"when condition not understood: {text}")
    python = re.sub(r"[A-Za-z_]\w*", lambda match: f"(pins.get('{match.group(0)}') == '1')", text)
    python = python.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    python = python.replace("|", " or ").replace("+", " or ")
    try:
        return eval(f"lambda pins: bool({python})")
    except SyntaxError:
        raise kit_cells.CheckError(f"when condition not understood: {text}")


class MacroPower:
    """Internal energy of each pin transition and the leakage of one macro, from its Liberty."""

    CLOCKS = ("A_CLK", "A_BIST_CLK")

    def __init__(self, path, cell_name):
        self.path = path
        tree = liberty_tree(path)
        library = next((group for group in tree["children"] if group["kind"] == "library"), None)
        if library is None:
            raise kit_cells.CheckError(f"{path}: no library group")
        self.library = library["args"]
        energy_unit = unit_value(library["complex"].get("capacitive_load_unit", [""])[0], path) \
            * unit_value(library["attributes"].get("voltage_unit", ""), path) ** 2
        leakage_unit = unit_value(library["attributes"].get("leakage_power_unit", ""), path)
        cell = next((group for group in library["children"]
                     if group["kind"] == "cell" and group["args"] == cell_name), None)
        if cell is None:
            raise kit_cells.CheckError(f"{path}: no cell {cell_name}")
        if "cell_leakage_power" not in cell["attributes"]:
            raise kit_cells.CheckError(f"{path}: {cell_name} has no cell_leakage_power")
        self.leakage_w = float(cell["attributes"]["cell_leakage_power"]) * leakage_unit
        self.arcs = {}
        for pin, group in self.pin_groups(cell):
            for power in group["children"]:
                if power["kind"] != "internal_power":
                    continue
                when = power["attributes"].get("when")
                condition = liberty_expression(when) if when else None
                values = {}
                for edge in ("rise_power", "fall_power"):
                    table = next((item for item in power["children"] if item["kind"] == edge), None)
                    if table is None:
                        values[edge] = 0.0
                        continue
                    numbers = re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", " ".join(table["complex"].get("values", [])))
                    if table["args"] != "scalar" or len(numbers) != 1:
                        raise kit_cells.CheckError(f"{path}: {pin} has an internal power table that is not scalar")
                    values[edge] = float(numbers[0]) * energy_unit
                for bit in expand_bits(pin):
                    self.arcs.setdefault(bit, []).append((condition, values["rise_power"], values["fall_power"]))
        for pin in self.CLOCKS:
            if pin not in self.arcs:
                raise kit_cells.CheckError(f"{path}: {cell_name} has no internal power on its clock pin {pin}")

    @staticmethod
    def pin_groups(cell):
        for group in cell["children"]:
            if group["kind"] == "pin":
                yield group["args"], group
            elif group["kind"] == "bus":
                for pin in group["children"]:
                    if pin["kind"] == "pin":
                        merged = dict(pin, attributes=dict(group["attributes"], **pin["attributes"]))
                        yield pin["args"], merged

    def transition(self, pin, rising, pins):
        """(label, joules) of one transition, with the when conditions read from the pins' values before it."""
        arcs = self.arcs.get(pin)
        if not arcs:
            return []
        matched = [arc for arc in arcs if arc[0] is not None and arc[0](pins)]
        if not matched:
            matched = [arc for arc in arcs if arc[0] is None]
        label = "clock" if pin in self.CLOCKS else "pins"
        return [(label, arc[1] if rising else arc[2]) for arc in matched]

    @staticmethod
    def access(pins):
        enable, write, read = (pins.get(name) == "1" for name in ("A_MEN", "A_WEN", "A_REN"))
        if not enable:
            return "disabled"
        if write and read:
            return "write and read"
        return "write" if write else "read" if read else "no operation"


def macro_power_model(path):
    return MacroPower(path, MACRO)


def unit_value(text, path):
    match = re.fullmatch(r"\s*\(?\s*([\d.]+)\s*,?\s*([a-zA-Z]+)\s*\)?\s*", text.replace('"', ""))
    if not match:
        raise kit_cells.CheckError(f"{path}: unit not understood: {text!r}")
    prefix = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
    unit = match.group(2).lower()
    for base in ("w", "v", "f"):
        if unit.endswith(base) and unit[:-1] in prefix:
            return float(match.group(1)) * prefix[unit[:-1]]
    raise kit_cells.CheckError(f"{path}: unit not understood: {text!r}")


def expand_bits(pin):
    match = re.fullmatch(r"(.+?)\[(\d+):(\d+)\]", pin)
    if not match:
        return [pin]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{match.group(1)}[{n}]" for n in range(high, low + step, step)]


def macro_report(scans, macros, macro_cell, bounds, results):
    count = len(macros)
    lines = [f"macros, apart from the standard cells: {count} x {MACRO} ({macro_cell.library}), internal energy "
             "of each pin transition in the dump by its Liberty's when conditions, and cell_leakage_power",
             f"{'window':<12}{'reads':>8}{'writes':>8}{'other':>8}{'per 9 cycles':>14}"
             f"{'clock mW':>10}{'pins mW':>10}{'leak mW':>10}{'macros mW':>11}{'with cells':>12}"
             f"{'sta mW':>9}"]
    for window in WINDOWS:
        scan = scans[window]
        seconds = (bounds[window][1] - bounds[window][0]) * 1e-9
        kinds = {}
        for instance in macros:
            for key, number in scan["accesses"][instance].items():
                kinds[key] = kinds.get(key, 0) + number
        reads = kinds.get("read", 0)
        writes = kinds.get("write", 0)
        other = sum(number for key, number in kinds.items() if key not in ("read", "write", "disabled"))
        clock_mw = sum(scan["energy"][instance].get("clock", 0.0) for instance in macros) / seconds * 1e3
        pins_mw = sum(scan["energy"][instance].get("pins", 0.0) for instance in macros) / seconds * 1e3
        leakage_mw = count * macro_cell.leakage_w * 1e3
        total_mw = clock_mw + pins_mw + leakage_mw
        per_nine = (reads + writes) / count / (scan["clock_edges"] / 9.0) if scan["clock_edges"] else 0.0
        lines.append(f"{window:<12}{reads:>8}{writes:>8}{other:>8}{per_nine:>14.3f}"
                     f"{clock_mw:>10.3f}{pins_mw:>10.3f}{leakage_mw:>10.4f}{total_mw:>11.3f}"
                     f"{results[window]['cells_mw'] + total_mw:>12.3f}{results[window]['sta_groups']['Macro']:>9.3f}")
    lines.append("per 9 cycles: reads and writes of one macro in nine clk cycles of the window; sta: report_power's "
                 "Macro group, which weighs each when condition by its pins' duty as if they were independent")
    return lines


if __name__ == "__main__":
    main()
