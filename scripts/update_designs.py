#!/usr/bin/env python3
"""Bring the file lists of designs/ecr_top.json and designs/ecr_engine.json up to date.

The engine's RTL is ecr_engine.sv, ecr_engine_*.sv and the wrappers that it instantiates; the
top's is every file in rtl/, packages first and ecr_top.sv last. The bench files come from
tb/bench.f. The engine is tested where it stands, so its bench takes the rest of the RTL.
"""
import glob
import json

PACKAGES = ["rtl/ecr_pkg.sv", "rtl/ecr_tracker_pkg.sv"]
ENGINE = ["rtl/ecr_pkg.sv", "rtl/ecr_clock_gate.sv", "rtl/ecr_sram_64x256.sv"]


def write(path, design):
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


def main():
    rtl = sorted(glob.glob("rtl/*.sv"))
    packages = [name for name in PACKAGES if name in rtl]
    top_files = packages + [name for name in rtl if name not in packages and name != "rtl/ecr_top.sv"] + ["rtl/ecr_top.sv"]
    engine_files = ENGINE + sorted(name for name in rtl if name.startswith("rtl/ecr_engine_")) + ["rtl/ecr_engine.sv"]
    bench = [line.strip() for line in open("tb/bench.f") if line.strip() and not line.startswith("#")]

    top = json.load(open("designs/ecr_top.json"))
    top["files"] = top_files
    top["bench"]["files"] = bench
    write("designs/ecr_top.json", top)

    engine = json.load(open("designs/ecr_engine.json"))
    engine["files"] = engine_files
    engine["bench"]["files"] = [name for name in top_files if name not in engine_files] + bench
    write("designs/ecr_engine.json", engine)
    print(f"top: {len(top_files)} RTL files, engine: {len(engine_files)}, bench: {len(bench)}")


if __name__ == "__main__":
    main()
