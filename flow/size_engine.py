#!/usr/bin/env python3
"""Size the engine's outline from its synthesized cell area.

The core holds the cells as synthesized, the growth of each flop into its scan twin, the tap
cells and the four macros at 63% utilization, in a 2:1 outline (twice as tall as wide). Die and
core coincide, so the macros can stand flush with the west and east edges.
"""
import argparse
import gzip
import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TAP_AREA = 0.108 * ROW_HEIGHT
TAP_DISTANCE = 25.0


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*([\w]+)\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def synthesized_cells(path):
    cells = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"[\d.]+$", fields[1]) and fields[2] != "cells":
            cells[fields[2]] = (int(fields[0]), float(fields[1]))
    return cells


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\w+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--seq-libs", nargs="+", required=True, help="Liberty of the flops and scan flops")
    parser.add_argument("--macro-lefs", nargs="+", required=True, help="LEF of the macros")
    parser.add_argument("--utilization", type=float, default=0.63)
    parser.add_argument("--aspect", type=float, default=2.0, help="height over width")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.seq_libs)
    cells = synthesized_cells(args.cells)

    footprints = lef_sizes(args.macro_lefs)
    macro_area = sum(count * footprints[name] for name, (count, area) in cells.items() if name in footprints)
    cell_area = sum(area for name, (count, area) in cells.items() if name not in footprints)
    scan_growth = 0.0
    flops = 0
    for name, (count, area) in cells.items():
        found = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", name)
        if found:
            edge, size, vt = found.groups()
            scan_growth += count * (areas[f"SDF{edge}x{size}_ASAP7_75t_{vt}"] - areas[name])
            flops += count

    # taps: one every TAP_DISTANCE in each row, and one at each end of a row
    guess = (cell_area + scan_growth + macro_area) / args.utilization
    width = math.sqrt(guess / args.aspect)
    height = width * args.aspect
    rows = height / ROW_HEIGHT
    tap_area = rows * (width / TAP_DISTANCE + 2) * TAP_AREA

    core_area = (cell_area + scan_growth + macro_area + tap_area) / args.utilization
    width = math.sqrt(core_area / args.aspect)
    width = math.ceil(width / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(width * args.aspect / ROW_HEIGHT) * ROW_HEIGHT

    with open(args.out, "w") as out:
        out.write(f"# cells {cell_area:.1f} um2, scan growth {scan_growth:.1f} um2 over {flops} flops,\n")
        out.write(f"# taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, utilization {args.utilization}\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")
    print(f"engine outline {width:.3f} x {height:.3f} um, core {width * height:.0f} um2")


if __name__ == "__main__":
    main()
