#!/usr/bin/env python3
"""Share of flip-flops behind clock gates in a netlist, against the power target."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells  # noqa: E402
import verilog_netlist  # noqa: E402

TARGET_PCT = 90.0

# a flip-flop is gated when its clock pin reaches a clock gate's output through buffers
# and inverters only; a wrapper left unflattened counts as a gate
WRAPPER_GATE = ("sce_clock_gate", "gated_clock")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="structural Verilog netlist")
    parser.add_argument("--top", default="scorpius_ce")
    parser.add_argument("--corner", default="typ", choices=sorted(kit_cells.CORNERS))
    parser.add_argument("--report", default="build/checks/gated/ungated_flops.txt",
                        help="file that lists the ungated flip-flops")
    parser.add_argument("--target-pct", type=float, default=TARGET_PCT)
    args = parser.parse_args()
    try:
        check(args)
    except kit_cells.CheckError as error:
        kit_cells.fail(f"gated_flops: {error}")


def check(args):
    started = time.time()
    if not os.path.isfile(args.netlist):
        raise kit_cells.CheckError(f"netlist not found: {args.netlist}")
    cells = kit_cells.read_cells(kit_cells.stdcell_liberty(args.corner))

    def leaf_pins(cell):
        return list(cells[cell]["pins"]) if cell in cells else None

    netlist = verilog_netlist.Netlist(args.netlist, args.top, leaf_pins)

    # drivers of every net
    drivers = {}
    unknown_cells = set()
    for instance, cell, pins in netlist.leaves:
        if cell in cells:
            outputs = kit_cells.output_pins(cells[cell])
        elif cell == WRAPPER_GATE[0]:
            outputs = [WRAPPER_GATE[1]]
        else:
            unknown_cells.add(cell)
            continue
        for pin in outputs:
            for bit in pins.get(pin, []):
                net = netlist.net(bit)
                if net is not None:
                    drivers.setdefault(net, []).append((instance, cell, pin, pins))
    inputs = netlist.top_inputs()

    def trace(net):
        """Follow a clock net back through buffers and inverters; returns (gated, where it stopped)."""
        seen = set()
        while True:
            if net is None:
                return False, "a constant"
            if net in seen:
                return False, "a loop of buffers"
            seen.add(net)
            if net in inputs:
                return False, f"port {net}"
            found = drivers.get(net, [])
            if not found:
                return False, f"net {net} without a known driver"
            if len(found) > 1:
                return False, f"net {net} with {len(found)} drivers"
            instance, cell, pin, pins = found[0]
            if cell == WRAPPER_GATE[0] or (cell in cells and kit_cells.clock_gate_output(cells[cell]) == pin):
                return True, f"{instance} ({cell})"
            through = kit_cells.buffer_input(cells[cell]) if cell in cells else None
            if through is None or len(pins.get(through, [])) != 1:
                return False, f"{instance} ({cell}/{pin})"
            net = netlist.net(pins[through][0])

    flops = 0
    gated = 0
    latches = 0
    ungated = []
    by_gate = {}
    for instance, cell, pins in netlist.leaves:
        if cell not in cells:
            continue
        if cells[cell]["latch"] is not None:
            latches += 1
        clock = kit_cells.flop_clock_pin(cells[cell])
        if clock is None:
            continue
        flops += 1
        bits = pins.get(clock, [])
        if len(bits) != 1:
            ungated.append((instance, cell, "clock pin unconnected"))
            continue
        is_gated, where = trace(netlist.net(bits[0]))
        if is_gated:
            gated += 1
            by_gate[where] = by_gate.get(where, 0) + 1
        else:
            ungated.append((instance, cell, where))

    if flops == 0:
        raise kit_cells.CheckError(f"{args.netlist}: no flip-flop found")
    share = 100.0 * gated / flops
    stops = {}
    for _, _, where in ungated:
        key = where.split(" (")[0] if where.startswith("port") else where
        stops[key] = stops.get(key, 0) + 1

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(f"# ungated flip-flops of {args.netlist}: instance, cell, where the clock path stopped\n")
        for instance, cell, where in sorted(ungated):
            handle.write(f"{instance}\t{cell}\t{where}\n")

    print(f"netlist           {args.netlist}")
    print(f"leaf cells        {len(netlist.leaves)}")
    print(f"flip-flops        {flops}")
    print(f"gated             {gated} behind {len(by_gate)} clock gates")
    print(f"ungated           {len(ungated)}")
    for where, count in sorted(stops.items(), key=lambda item: -item[1])[:8]:
        print(f"  {count:6d} stop at {where}")
    if latches:
        print(f"latches           {latches} (not counted)")
    if unknown_cells:
        print(f"cells not in the Liberty: {', '.join(sorted(unknown_cells))}")
    print(f"report            {args.report}")
    print(f"run time          {time.time() - started:.1f} s")
    verdict = "PASS" if share >= args.target_pct else "FAIL"
    print(f"gated_flops {verdict}: {share:.2f}% of flip-flops gated (target at least {args.target_pct:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
