#!/usr/bin/env python3
"""Outline of the top: a west column for the top's own logic and the four engines in a row.

The engines stand as far apart as the 12 um limit allows on the site grid, with a channel as wide
east of the last one for the merge and channel 4's stages, and one along the north edge for the
spine, which the row grid makes a little narrower. A 6 um channel lies under them. The column is
110 um wide unless its cells need more at 50% utilization, in which case it grows: scan flops, the
clock tree and repair add about a third to the synthesized area, and the column then stands near
65%. The east channel cannot grow, so its utilization is only reported.
"""
import argparse
import math
import re

CHANNEL_MAX = 12.0
EAST_PATTERNS = (r"u_merge\.", r"u_\w+_stage_e\d_c4\.")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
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


def east_end(netlist, cell_size):
    """Area and count of the east end's cells in a flat netlist."""
    seeds = re.compile("|".join(EAST_PATTERNS))
    instances = []
    text = open(netlist).read()
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = found.groups()
        if cell not in cell_size:
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        outputs = {pin: net.strip() for pin, net in pins.items() if pin in OUTPUT_PINS}
        inputs = [net.strip() for pin, net in pins.items() if pin not in OUTPUT_PINS and net.strip()]
        instances.append((cell, name.lstrip("\\"), inputs, outputs))
    driver = {}
    for index, (cell, name, inputs, outputs) in enumerate(instances):
        for net in outputs.values():
            driver[net] = index
    member = {index for index, item in enumerate(instances) if seeds.match(item[1])}
    # a clock gate whose registers are all the east end's
    loads = {}
    for index, (cell, name, inputs, outputs) in enumerate(instances):
        for net in inputs:
            loads.setdefault(net, []).append(index)
    for index, (cell, name, inputs, outputs) in enumerate(instances):
        if cell.startswith("ICG") and "GCLK" in outputs:
            sinks = loads.get(outputs["GCLK"], [])
            if sinks and all(sink in member for sink in sinks):
                member.add(index)
    changed = True
    while changed:
        changed = False
        for index, (cell, name, inputs, outputs) in enumerate(instances):
            if index in member or cell.startswith(("DFF", "SDF", "ICG")) or not inputs:
                continue
            sources = [driver.get(net) for net in inputs]
            if all(source is not None and (source in member or instances[source][0].startswith("TIE"))
                   for source in sources):
                member.add(index)
                changed = True
    return sum(cell_size[instances[index][0]] for index in member), len(member)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the east end's cells")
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

    # East end: the merge and channel 4's stages. Synthesis names only their registers after the
    # module, so each gate whose inputs all come from the east end's cells joins it too, as the
    # placement's regions take it.
    cell_size = {}
    for line in open(args.cells):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"[\d.]+$", fields[1]) and int(fields[0]) > 0:
            cell_size[fields[2]] = float(fields[1]) / int(fields[0])
    east_area, east_cells = east_end(args.netlist, cell_size)
    if east_cells == 0:
        raise SystemExit(f"no cell of the merge or channel 4 found in {args.netlist}")

    channel = math.floor(CHANNEL_MAX / SITE_WIDTH) * SITE_WIDTH
    height = SOUTH_CHANNEL + engine_height + CHANNEL_MAX
    height = math.floor(height / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
    column = max(COLUMN, (cell_area / COLUMN_UTILIZATION + macro_area) / height)
    column = math.ceil(column / SITE_WIDTH - 1e-6) * SITE_WIDTH
    # Every part already lies on the site grid, so the sum is only rounded back onto it. Rounding up
    # here once made the east channel a site wider than the limit.
    east_utilization = east_area / (channel * height)
    width = column + ENGINES * (channel + engine_width) + channel
    width = round(width / SITE_WIDTH) * SITE_WIDTH

    with open(args.out, "w") as out:
        out.write(f"# top cells {cell_area:.1f} um2 and macros {macro_area:.1f} um2 in a column {column:.2f} um wide\n")
        out.write(f"# east end {east_cells} cells, {east_area:.1f} um2, {100 * east_utilization:.0f}% of the east channel\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export TOP_COLUMN_WIDTH = {column:.3f}\n")
        out.write(f"export TOP_CHANNEL = {channel:.3f}\n")
        out.write(f"export TOP_SOUTH_CHANNEL = {SOUTH_CHANNEL}\n")
    print(f"top outline {width:.2f} x {height:.2f} um, column {column:.2f} um, east channel at {100 * east_utilization:.0f}%")


if __name__ == "__main__":
    main()
