#!/usr/bin/env python3
"""Scan shift simulation of every chain of a stitched database, in the scan_shift mode."""

import argparse
import os
import random
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells  # noqa: E402

TOP = "scorpius_ce"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
BENCH_TOP = "scan_shift_tb"
CLOCK_GATE_MODEL = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "models",
                                "sg13g2_slgcp_1.v")
CHAINS = 8
CHAIN_CLOCKS = {index: ("hclk" if index == 7 else "clk") for index in range(CHAINS)}
EXTRA_CYCLES = 64
MIN_FOLLOW_SAMPLES = 64
VERILATOR_OPTIONS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
                     "--timescale", "1ns/1ps", "+define+FUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique"]

# chain ends traced from the database: the port in front of the first
# flip-flop's SCD and the ports behind the last one's Q, through buffers
ENDS_TCL = r"""
proc is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] }]
}

proc port_before { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set previous NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [is_buffer [$iterm getInst]] } {
        set previous [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $previous
  }
  return none
}

proc ports_after { net } {
  set ports {}
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] && $index < 4096 } { incr index } {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
        set following [[[$iterm getInst] findITerm X] getNet]
        if { $following ne "NULL" } {
          lappend nets $following
        }
      }
    }
  }
  return [expr { [llength $ports] ? [join $ports ,] : "none" }]
}

proc chain_ends { index first last } {
  set block [ord::get_db_block]
  set first_inst [$block findInst $first]
  set last_inst [$block findInst $last]
  if { $first_inst eq "NULL" || $last_inst eq "NULL" } {
    puts "chain_ends $index missing missing"
    return
  }
  set before [port_before [[$first_inst findITerm SCD] getNet]]
  set after [ports_after [[$last_inst findITerm Q] getNet]]
  puts "chain_ends $index $before $after"
}
"""


class Chain:
    def __init__(self, index, clock, length, first, last):
        self.index = index
        self.clock = clock
        self.length = length
        self.first = first
        self.last = last


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="placed or routed database with the chains stitched")
    parser.add_argument("--chains", required=True, help="the same run's chain report (scan_chains.txt)")
    parser.add_argument("--build", default="build/scan", help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted stream and of the power-up state")
    parser.add_argument("--corner", default="typ", choices=sorted(kit_cells.CORNERS),
                        help="Liberty that the cell models are read from")
    parser.add_argument("--jobs", type=int, default=3, help="Verilator and compiler jobs")
    parser.add_argument("--break", dest="break_chain", type=int, choices=range(CHAINS), metavar="CHAIN",
                        help="feed this chain's first flip-flop from the next chain's scan input, to see the check fail")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for openroad, Yosys and the simulation")
    parser.add_argument("--build-timeout", type=int, default=2400, help="seconds for the Verilator build")
    args = parser.parse_args()

    try:
        passed = check(args)
    except (kit_cells.CheckError, OSError) as error:
        print(f"scan_shift: {error}")
        print("SCAN FAIL")
        sys.exit(2)
    print("SCAN PASS" if passed else "SCAN FAIL")
    sys.exit(0 if passed else 1)


def read_chains(path):
    if not os.path.isfile(path):
        raise kit_cells.CheckError(f"chain report not found: {path}")
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        raise kit_cells.CheckError(f"{path}: no header 'chain clock length first last'")
    chains = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise kit_cells.CheckError(f"{path}: unparsed line '{line}'")
        index = int(fields[0])
        length = int(fields[2])
        if index in chains or index >= CHAINS:
            raise kit_cells.CheckError(f"{path}: chain {index} repeated or out of range")
        if fields[1] != CHAIN_CLOCKS[index]:
            raise kit_cells.CheckError(f"{path}: chain {index} on {fields[1]}, expected {CHAIN_CLOCKS[index]}")
        if length == 0:
            raise kit_cells.CheckError(f"{path}: chain {index} has no flip-flops")
        if any(character in name for name in fields[3:] for character in "{}"):
            raise kit_cells.CheckError(f"{path}: braces in an instance name of chain {index}")
        chains[index] = Chain(index, fields[1], length, fields[3], fields[4])
    missing = [str(index) for index in range(CHAINS) if index not in chains]
    if missing:
        raise kit_cells.CheckError(f"{path}: chain {', '.join(missing)} of unknown length")
    return [chains[index] for index in range(CHAINS)]


def write_netlist(args, chains, netlist):
    script = os.path.join(args.build, "netlist.tcl")
    lines = [f"read_db {{{os.path.abspath(args.odb)}}}", ENDS_TCL]
    for chain in chains:
        lines.append(f"chain_ends {chain.index} {{{chain.first}}} {{{chain.last}}}")

    # The break feeds the first flip-flop of one chain from the net in front of
    # the next chain's first flip-flop. Only the netlist copy sees it.
    if args.break_chain is not None:
        victim = chains[args.break_chain]
        donor = chains[(args.break_chain + 1) % CHAINS]
        lines.append("set block [ord::get_db_block]")
        lines.append(f"set donor_net [[[$block findInst {{{donor.first}}}] findITerm SCD] getNet]")
        lines.append(f"set victim_pin [[$block findInst {{{victim.first}}}] findITerm SCD]")
        lines.append("$victim_pin disconnect")
        lines.append("$victim_pin connect $donor_net")
        lines.append(f'puts "chain_break {victim.index} [[$victim_pin getNet] getName]"')
    lines.append(f"write_verilog {{{os.path.abspath(netlist)}}}")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log_path = os.path.join(args.build, "netlist.log")
    kit_cells.run(["openroad", "-no_init", "-exit", "-threads", str(args.jobs), script], log_path, args.timeout)
    with open(log_path) as handle:
        log = handle.read()
    ends = {}
    for match in re.finditer(r"^chain_ends (\d+) (\S+) (\S+)$", log, flags=re.M):
        ends[int(match.group(1))] = (match.group(2), match.group(3).split(","))
    for chain in chains:
        if chain.index not in ends:
            raise kit_cells.CheckError(f"chain {chain.index}: ends not traced, see {log_path}")
        before, after = ends[chain.index]
        if before != f"scan_in[{chain.index}]" or f"scan_out[{chain.index}]" not in after:
            raise kit_cells.CheckError(
                f"chain {chain.index}: in this database the report's first flip-flop is fed from {before} and "
                f"its last one reaches {','.join(after)}, not scan_in[{chain.index}] and scan_out[{chain.index}], "
                "so the report belongs to another run")
    if args.break_chain is not None and not re.search(rf"^chain_break {args.break_chain} ", log, flags=re.M):
        raise kit_cells.CheckError(f"chain {args.break_chain} was not broken, see {log_path}")
    if not os.path.isfile(netlist):
        raise kit_cells.CheckError(f"openroad wrote no netlist, see {log_path}")


def write_models(args):
    """Kit cells from Liberty, with the project's own clock gate model in place of the generated one."""
    generated = os.path.join(args.build, "cells_generated.v")
    kit_cells.write_cell_models(kit_cells.stdcell_liberty(args.corner), generated,
                                os.path.join(args.build, "cells.log"))
    with open(generated) as handle:
        text = handle.read()
    text, replaced = re.subn(r"(?ms)^module sg13g2_slgcp_1\b.*?^endmodule\n", "", text)
    if replaced != 1:
        raise kit_cells.CheckError(f"{generated}: expected one model of sg13g2_slgcp_1, found {replaced}")
    cells = os.path.join(args.build, "cells.v")
    with open(cells, "w") as handle:
        handle.write(text)
    if not os.path.isfile(CLOCK_GATE_MODEL):
        raise kit_cells.CheckError(f"clock gate model not found: {CLOCK_GATE_MODEL}")
    return [cells, CLOCK_GATE_MODEL, *kit_cells.sram_models()]


def bits_of(value):
    return f"{value:08b}"


def follows(output, stream, minimum):
    """Smallest delay at which the output repeats the stream to the end, or None."""
    for delay in range(0, len(output) - minimum + 1):
        if output[delay:] == stream[:len(output) - delay]:
            return delay
    return None


def judge(chain, outputs, inputs):
    """One line for the chain and whether it passed."""
    length = chain.length
    output = outputs[chain.index]
    label = f"chain {chain.index}  {chain.clock:<4}  length {length:>4}"
    checked = output[length:]
    expected = inputs[chain.index][:len(output) - length]
    unknown = sum(1 for bit in checked if bit not in "01")
    differ = sum(1 for got, want in zip(checked, expected) if got != want)
    if not checked:
        return f"{label}  FAIL  stream too short to flush the chain", False
    if unknown == 0 and differ == 0:
        return f"{label}  pass  {len(checked)} bits after the flush", True

    details = [f"{differ} of {len(checked)} bits after the flush differ"]
    if unknown:
        details.append(f"{unknown} unknown")
    for index in range(CHAINS):
        delay = follows(output, inputs[index], MIN_FOLLOW_SAMPLES)
        if delay is not None:
            details.append(f"scan_out[{chain.index}] repeats scan_in[{index}] {delay} cycles late")
            break
    else:
        if set(checked) <= {"0"} or set(checked) <= {"1"}:
            details.append(f"scan_out[{chain.index}] stuck at {checked[0]}")
    return f"{label}  FAIL  {', '.join(details)}", False


def check(args):
    started = time.time()
    timings = {}
    for tool in ("openroad", "yosys", "verilator", "make"):
        kit_cells.need_tool(tool)
    if not os.path.isfile(args.odb):
        raise kit_cells.CheckError(f"database not found: {args.odb}")
    if not os.path.isfile(BENCH):
        raise kit_cells.CheckError(f"bench not found: {BENCH}")
    chains = read_chains(args.chains)
    os.makedirs(args.build, exist_ok=True)

    # netlist from the database
    step = time.time()
    netlist = os.path.join(args.build, "netlist_broken.v" if args.break_chain is not None else "netlist.v")
    write_netlist(args, chains, netlist)
    timings["netlist"] = time.time() - step

    # cell models
    step = time.time()
    models = write_models(args)
    timings["models"] = time.time() - step

    # simulator
    step = time.time()
    objects = os.path.join(args.build, "simulator")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    kit_cells.run(["verilator", "--binary", "--timing", "-j", str(args.jobs), *VERILATOR_OPTIONS,
                   "--top-module", BENCH_TOP, "-Mdir", objects, "-o", "scan_shift",
                   *models, netlist, BENCH],
                  os.path.join(args.build, "verilator.log"), args.build_timeout)
    timings["build"] = time.time() - step

    # shifted stream, long enough to flush the longest chain twice
    cycles = 2 * max(chain.length for chain in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    stimulus_values = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    stimulus = os.path.join(args.build, "stimulus.hex")
    with open(stimulus, "w") as handle:
        handle.write("".join(f"{value:02x}\n" for value in stimulus_values))

    # Verilator has two states, so every flip-flop and latch powers up at a
    # seeded random value. A bit that an unknown would reach shows as a mismatch.
    step = time.time()
    response = os.path.join(args.build, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    log_path = os.path.join(args.build, "simulation.log")
    kit_cells.run([os.path.join(objects, "scan_shift"), f"+stimulus={os.path.abspath(stimulus)}",
                   f"+response={os.path.abspath(response)}", "+verilator+rand+reset+2",
                   f"+verilator+seed+{args.seed}"], log_path, args.timeout)
    timings["simulation"] = time.time() - step
    with open(log_path) as handle:
        done = re.search(r"^SCAN_SHIFT_BENCH DONE cycles (\d+)$", handle.read(), flags=re.M)
    if not done or int(done.group(1)) != cycles:
        raise kit_cells.CheckError(f"the bench did not shift all {cycles} cycles, see {log_path}")
    if not os.path.isfile(response):
        raise kit_cells.CheckError(f"the bench wrote no response, see {log_path}")
    with open(response) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        raise kit_cells.CheckError(f"{response}: {len(samples)} samples for {cycles} cycles")
    for number, sample in enumerate(samples):
        if not re.fullmatch(r"[01xXzZ]{8}", sample):
            raise kit_cells.CheckError(f"{response}: unparsed sample '{sample}' at cycle {number}")

    # delay of every chain
    inputs = ["".join(bits_of(value)[7 - index] for value in stimulus_values) for index in range(CHAINS)]
    outputs = ["".join(sample[7 - index].lower() for sample in samples) for index in range(CHAINS)]
    print(f"database  {args.odb}")
    print(f"chains    {args.chains}")
    if args.break_chain is not None:
        print(f"broken    chain {args.break_chain} fed from scan_in[{(args.break_chain + 1) % CHAINS}] in the netlist copy")
    print(f"shift     {cycles} cycles of 40 ns on clk and hclk, seed {args.seed}")
    passed = True
    for chain in chains:
        line, chain_passed = judge(chain, outputs, inputs)
        print(line)
        passed = passed and chain_passed
    timings["total"] = time.time() - started
    print("run time  " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in timings.items()))
    return passed


if __name__ == "__main__":
    main()
