#!/usr/bin/env python3
"""Print the RTL or bench files of a design description, one a line."""
import json
import sys

design = json.load(open(sys.argv[1]))
part = sys.argv[2] if len(sys.argv) > 2 else "rtl"
if part == "rtl":
    print("\n".join(design["files"]))
elif part == "bench":
    print("\n".join(design["bench"]["files"]))
elif part == "top":
    print(design["top"])
else:
    sys.exit(f"unknown part {part}")
