#!/usr/bin/env python3
"""Write run-time copies of the kit's Verilog cell models for the simulator.

The kit ships RVT models only, so each file is copied once per threshold flavour with the cell
suffix changed. The empty models of the physical cells (taps, fillers, decaps) come along. The simulator refuses the unnamed UDP instances of the models, so each one is
given a name. The UDP definitions are guarded by `ifdef in the originals and are kept as they are.
"""
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: kit_models.py KIT_VERILOG_DIR OUT_DIR")
    source_dir, out_dir = sys.argv[1], os.path.abspath(sys.argv[2])
    sources = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(source_dir, "empty.v"))
    if not sources:
        sys.exit(f"kit_models.py: no cell models in {source_dir}")
    os.makedirs(out_dir, exist_ok=True)

    written = []
    for path in sources:
        text = open(path).read()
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
