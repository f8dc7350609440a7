#!/usr/bin/env python3
"""Counts the cells of a flat netlist by unit, buffers apart.

Synthesis keeps each unit's boundary until mapping, so every cell name starts
with its unit's instance name. Buffers are the ones that ABC inserts, which the
floorplan removes, so they are counted apart. Macros are left out.
"""
import re
import sys
from collections import defaultdict


def cell_areas(liberty_paths):
    areas = {}
    for path in liberty_paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def main():
    netlist, liberty = sys.argv[1], sys.argv[2:]
    areas = cell_areas(liberty)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    cells = defaultdict(int)
    area = defaultdict(float)
    buffers = defaultdict(int)
    for line in open(netlist):
        match = instance.match(line)
        if not match or match.group(1) not in areas:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        unit = name.split(".")[0] if "." in name else "top"
        if master.startswith("sg13g2_buf_"):
            buffers[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += areas.get(master, 0.0)
    units = sorted(set(cells) | set(buffers))
    print(f"{'unit':<16}{'cells':>9}{'area_um2':>13}{'buffers':>9}")
    for unit in units:
        print(f"{unit:<16}{cells[unit]:>9}{area[unit]:>13.0f}{buffers[unit]:>9}")
    print(f"{'total':<16}{sum(cells.values()):>9}{sum(area.values()):>13.0f}{sum(buffers.values()):>9}")


if __name__ == "__main__":
    main()
