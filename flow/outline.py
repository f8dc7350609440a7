#!/usr/bin/env python3
"""Prints the die and core boxes of the block from its cell area.

Utilization counts the synthesized cells plus the macros over the core less
the keep-out at its north-east corner, which takes fixed fractions of the
core's width and height.
"""
import argparse
import math
import re

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def macro_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=float, required=True, help="cell area in um2")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macros", type=int, default=6)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--keepout", type=float, nargs=2, default=(0.30, 0.35))
    parser.add_argument("--margin", type=float, nargs=2, default=(9.6, 7.56))
    args = parser.parse_args()

    width, height = macro_size(args.lef)
    total = args.cells + args.macros * width * height
    free_fraction = 1.0 - args.keepout[0] * args.keepout[1]
    core = total / args.utilization / free_fraction
    core_height = math.sqrt(core / args.aspect)
    core_width = core / core_height
    core_width = round(core_width / SITE_WIDTH) * SITE_WIDTH
    core_height = round(core_height / ROW_HEIGHT) * ROW_HEIGHT

    x0, y0 = args.margin
    die = (0.0, 0.0, core_width + 2 * x0, core_height + 2 * y0)
    core_box = (x0, y0, x0 + core_width, y0 + core_height)
    print(" ".join(f"{value:.2f}" for value in die + core_box))


if __name__ == "__main__":
    main()
