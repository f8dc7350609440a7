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


class ClockNetwork:
    """Flip-flops with the gate or stop behind their clock pin, and the cells of the clock tree."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.unknown_cells = set()
        self.drivers = {}
        self.loads = {}
        for instance, cell, pins in netlist.leaves:
            if cell in cells:
                outputs = kit_cells.output_pins(cells[cell])
                inputs = [name for name, pin in cells[cell]["pins"].items()
                          if pin["attributes"].get("direction") == "input"]
            elif cell == WRAPPER_GATE[0]:
                outputs = [WRAPPER_GATE[1]]
                inputs = [name for name in pins if name != WRAPPER_GATE[1]]
            else:
                self.unknown_cells.add(cell)
                continue
            for pin in outputs:
                for bit in pins.get(pin, []):
                    net = netlist.net(bit)
                    if net is not None:
                        self.drivers.setdefault(net, []).append((instance, cell, pin, pins))
            for pin in inputs:
                for bit in pins.get(pin, []):
                    net = netlist.net(bit)
                    if net is not None:
                        self.loads.setdefault(net, []).append((instance, cell, pin, pins))
        self.inputs = netlist.top_inputs()
        self.flops = {}
        self.latches = 0
        roots = set()
        for instance, cell, pins in netlist.leaves:
            if cell not in cells:
                continue
            if cells[cell]["latch"] is not None:
                self.latches += 1
            clock = kit_cells.flop_clock_pin(cells[cell])
            if clock is None:
                continue
            bits = pins.get(clock, [])
            if len(bits) != 1:
                self.flops[instance] = (cell, False, "clock pin unconnected")
                continue
            gated, where, root = self.trace(netlist.net(bits[0]))
            self.flops[instance] = (cell, gated, where)
            if root is not None:
                roots.add(root)
        self.tree = self.spread(roots)

    def is_gate(self, cell, pin):
        return cell == WRAPPER_GATE[0] or (cell in self.cells and kit_cells.clock_gate_output(self.cells[cell]) == pin)

    def trace(self, net):
        """Follow a clock net back through buffers, inverters and gates: (gated, first gate or stop, root port net)."""
        seen = set()
        gate = None
        while True:
            if net is None:
                stop = "a constant"
            elif net in seen:
                stop = "a loop of buffers"
            elif net in self.inputs:
                return gate is not None, gate or f"port {net}", net
            else:
                seen.add(net)
                found = self.drivers.get(net, [])
                if not found:
                    stop = f"net {net} without a known driver"
                elif len(found) > 1:
                    stop = f"net {net} with {len(found)} drivers"
                else:
                    instance, cell, pin, pins = found[0]
                    if self.is_gate(cell, pin):
                        gate = gate or f"{instance} ({cell})"
                        through = "clock" if cell == WRAPPER_GATE[0] else self.gate_clock_pin(cell)
                    else:
                        through = kit_cells.buffer_input(self.cells[cell]) if cell in self.cells else None
                    if through is not None and len(pins.get(through, [])) == 1:
                        net = self.netlist.net(pins[through][0])
                        continue
                    stop = f"{instance} ({cell}/{pin})"
            # beyond the first gate a stop (the macros' clock mux) ends only the search for the root
            return gate is not None, gate or stop, None

    def gate_clock_pin(self, cell):
        pins = [name for name, pin in self.cells[cell]["pins"].items()
                if pin["attributes"].get("clock_gate_clock_pin") == "true"]
        return pins[0] if len(pins) == 1 else None

    def spread(self, roots):
        """Cells that the clocks pass through from their ports: buffers, inverters, gates, muxes, dummy loads."""
        tree = set()
        pending = list(roots)
        reached = set(roots)
        while pending:
            net = pending.pop()
            for instance, cell, pin, pins in self.loads.get(net, []):
                if cell == WRAPPER_GATE[0]:
                    outputs = [WRAPPER_GATE[1]] if pin == "clock" else []
                else:
                    library_cell = self.cells[cell]
                    if library_cell["ff"] is not None or library_cell["latch"] is not None:
                        continue
                    if library_cell["statetable"] is not None:
                        if pin != self.gate_clock_pin(cell):
                            continue
                    outputs = kit_cells.output_pins(library_cell)
                tree.add(instance)
                for output in outputs:
                    for bit in pins.get(output, []):
                        driven = self.netlist.net(bit)
                        if driven is not None and driven not in reached:
                            reached.add(driven)
                            pending.append(driven)
        return tree


def read_network(netlist_path, top, cells):
    def leaf_pins(cell):
        return list(cells[cell]["pins"]) if cell in cells else None

    return ClockNetwork(verilog_netlist.Netlist(netlist_path, top, leaf_pins), cells)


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
    network = read_network(args.netlist, args.top, cells)

    flops = len(network.flops)
    if flops == 0:
        raise kit_cells.CheckError(f"{args.netlist}: no flip-flop found")
    ungated = [(instance, cell, where) for instance, (cell, gated, where) in network.flops.items() if not gated]
    gated = flops - len(ungated)
    by_gate = {where for cell, is_gated, where in network.flops.values() if is_gated}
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
    print(f"leaf cells        {len(network.netlist.leaves)}")
    print(f"clock tree cells  {len(network.tree)}")
    print(f"flip-flops        {flops}")
    print(f"gated             {gated} behind {len(by_gate)} clock gates")
    print(f"ungated           {len(ungated)}")
    for where, count in sorted(stops.items(), key=lambda item: -item[1])[:8]:
        print(f"  {count:6d} stop at {where}")
    if network.latches:
        print(f"latches           {network.latches} (not counted)")
    if network.unknown_cells:
        print(f"cells not in the Liberty: {', '.join(sorted(network.unknown_cells))}")
    print(f"report            {args.report}")
    print(f"run time          {time.time() - started:.1f} s")
    verdict = "PASS" if share >= args.target_pct else "FAIL"
    print(f"gated_flops {verdict}: {share:.2f}% of flip-flops gated (target at least {args.target_pct:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
