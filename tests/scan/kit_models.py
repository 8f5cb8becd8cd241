#!/usr/bin/env python3
"""Write run-time copies of the kit's Verilog cell models for the simulators.

The kit ships RVT models only, so each file is copied once per threshold flavour with the cell
suffix changed. The empty models of the physical cells (taps, fillers, decaps) come along.
The event-driven simulator refuses the unnamed UDP instances of the models, so each one is given
a name. Verilator takes no UDP at all, so with --verilator the sequential file is replaced by
asap7_seq_cells.v and the UDP definitions are dropped.
"""
import argparse
import glob
import os
import re

FLAVOURS = ("R", "L", "SL")
UDP_BLOCK = re.compile(r"`ifdef _udp_def_\w+\s*`else\s*`define _udp_def_\w+\s*primitive.*?endprimitive\s*`endif", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--verilator", action="store_true")
    arguments = parser.parse_args()
    out_dir = os.path.abspath(arguments.out_dir)

    sources = sorted(glob.glob(os.path.join(arguments.source_dir, "asap7sc7p5t_*.v")))
    if not sources:
        raise SystemExit(f"kit_models.py: no cell models in {arguments.source_dir}")
    sources.append(os.path.join(arguments.source_dir, "empty.v"))
    if arguments.verilator:
        sources = [path for path in sources if "_SEQ_" not in path]
        sources.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "asap7_seq_cells.v"))
    os.makedirs(out_dir, exist_ok=True)

    written = []
    for path in sources:
        text = open(path).read()
        if arguments.verilator:
            text = UDP_BLOCK.sub("", text)
        else:
            count = 0

            def name_instance(match):
                nonlocal count
                count += 1
                return f"{match.group(1)}{match.group(2)} u_udp{count} ("

            text = re.sub(r"^(\s*)(altos_\w+)\s*\(", name_instance, text, flags=re.M)
        base = os.path.splitext(os.path.basename(path))[0]
        for flavour in FLAVOURS:
            out = os.path.join(out_dir, f"{base}_{flavour}.v")
            with open(out, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(out)

    with open(os.path.join(out_dir, "cells.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
