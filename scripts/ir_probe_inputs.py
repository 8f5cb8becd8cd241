#!/usr/bin/env python3
"""Inputs of the drop probe (flow/ir_probe.tcl), which redraws a level's power grid on its placed cells.

Writes a copy of a DEF without its pins, supply wires and signal nets, so that only the grid under study
feeds the cells, and a list of feed boxes from the [power] sources of a sign-off configuration: one box
a source, of the given half width and half height, on the source's layer and around its point.
"""
import argparse
import sys
import tomllib


def slim_def(source, target):
    sections = ("PINS ", "SPECIALNETS ", "NETS ")
    skipping = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if skipping is None:
                started = [name for name in sections if line.startswith(name)]
                if started:
                    skipping = started[0].strip()
                    continue
                out.write(line)
            elif line.startswith("END " + skipping):
                skipping = None
    if skipping is not None:
        sys.exit(f"ir_probe_inputs.py: {source} ends inside its {skipping} section")


def feeds(config, target, half_width, half_height):
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"ir_probe_inputs.py: {config} gives no [power] sources")
    with open(target, "w") as out:
        out.write("# net layer x y half_width half_height (um), from the [power] sources of " + config + "\n")
        for net, points in sources.items():
            for layer, x, y in points:
                out.write(f"{net} {layer} {x} {y} {half_width} {half_height}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("config")
    parser.add_argument("feeds_out")
    parser.add_argument("--half-width", type=float, default=0.8)
    parser.add_argument("--half-height", type=float, default=0.8)
    arguments = parser.parse_args()
    slim_def(arguments.def_in, arguments.def_out)
    feeds(arguments.config, arguments.feeds_out, arguments.half_width, arguments.half_height)


if __name__ == "__main__":
    main()
