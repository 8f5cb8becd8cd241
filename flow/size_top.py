#!/usr/bin/env python3
"""Outline of the top: a west column for the top's own logic and the four engines in a row.

The engines stand as far apart as the 12 um limit allows on the site grid, with a channel as wide
east of the last one for the merge and stages, and one along the north edge for the spine, which
the row grid makes a little narrower. A 6 um channel lies under them. The column is 110 um wide
unless its cells need more at 50% utilization, in which case it grows: scan flops, the clock tree
and repair add about a third to the synthesized area, and the column then stands near 65%.
"""
import argparse
import math
import re

CHANNEL_MAX = 12.0
SOUTH_CHANNEL = 6.0
COLUMN = 110.0
COLUMN_UTILIZATION = 0.50
ENGINES = 4
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def lef_size(path, macro):
    current = None
    for line in open(path):
        found = re.match(r"^MACRO\s+(\S+)", line)
        if found:
            current = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and current == macro:
            return float(found.group(1)), float(found.group(2))
    raise SystemExit(f"{macro} has no SIZE in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args, _ = parser.parse_known_args()

    engine_width, engine_height = lef_size(args.engine_lef, "ecr_engine")
    macros = {}
    for path in args.macro_lefs:
        for line in open(path):
            found = re.match(r"^MACRO\s+(\S+)", line)
            if found:
                macros[found.group(1)] = lef_size(path, found.group(1))

    cell_area = 0.0
    macro_area = 0.0
    for line in open(args.cells):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"[\d.]+$", fields[1]) and fields[2] != "cells":
            count, area, name = int(fields[0]), float(fields[1]), fields[2]
            if name in macros:
                macro_area += count * macros[name][0] * macros[name][1]
            elif name != "ecr_engine":
                cell_area += area

    channel = math.floor(CHANNEL_MAX / SITE_WIDTH) * SITE_WIDTH
    height = SOUTH_CHANNEL + engine_height + CHANNEL_MAX
    height = math.floor(height / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
    column = max(COLUMN, (cell_area / COLUMN_UTILIZATION + macro_area) / height)
    column = math.ceil(column / SITE_WIDTH - 1e-6) * SITE_WIDTH
    # Every part already lies on the site grid, so the sum is only rounded back onto it. Rounding up
    # here once made the east channel a site wider than the limit.
    width = column + ENGINES * (channel + engine_width) + channel
    width = round(width / SITE_WIDTH) * SITE_WIDTH

    with open(args.out, "w") as out:
        out.write(f"# top cells {cell_area:.1f} um2 and macros {macro_area:.1f} um2 in a column {column:.2f} um wide\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export TOP_COLUMN_WIDTH = {column:.3f}\n")
        out.write(f"export TOP_CHANNEL = {channel:.3f}\n")
        out.write(f"export TOP_SOUTH_CHANNEL = {SOUTH_CHANNEL}\n")
    print(f"top outline {width:.2f} x {height:.2f} um, column {column:.2f} um")


if __name__ == "__main__":
    main()
