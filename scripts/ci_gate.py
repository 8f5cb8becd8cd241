#!/usr/bin/env python3
"""Fail on layout results that signoff/pending does not list.

    ci_gate.py LEVEL REPORT_DIR [DRC_REPORT]

Reads summary.txt and checks.txt of flow/check_layout.tcl. Negative setup or hold slack, a
placement or grid failure, and router violations fail, unless signoff/pending has a row whose
key is LEVEL-flow-setup, LEVEL-flow-hold, LEVEL-flow-placement, LEVEL-flow-grid or LEVEL-flow-drc.
"""
import os
import re
import sys


def pending_keys(path="signoff/pending"):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    level, report = sys.argv[1], sys.argv[2]
    drc_report = sys.argv[3] if len(sys.argv) > 3 else None
    summary = {}
    for line in open(os.path.join(report, "summary.txt")):
        name, value = line.split()
        summary[name] = float(value)
    misses = []
    if summary["setup_wns_ps"] < 0:
        misses.append(("setup", f"setup WNS {summary['setup_wns_ps']} ps, TNS {summary['setup_tns_ps']} ps"))
    if summary["hold_wns_ps"] < 0:
        misses.append(("hold", f"hold WNS {summary['hold_wns_ps']} ps"))
    for line in open(os.path.join(report, "checks.txt")):
        fields = line.split(maxsplit=2)
        if len(fields) > 1 and fields[1] == "FAIL":
            misses.append((fields[0].split("_")[0], line.strip()))
    if drc_report:
        if not os.path.exists(drc_report):
            misses.append(("drc", f"no router report {drc_report}"))
        else:
            count = len(re.findall(r"^\s*violation type", open(drc_report).read(), re.M))
            print(f"router violations: {count}")
            if count:
                misses.append(("drc", f"{count} router violations"))

    listed = pending_keys()
    failed = 0
    for kind, text in misses:
        key = f"{level}-flow-{kind}"
        if key in listed:
            print(f"pending  {key}: {text}")
        else:
            print(f"FAIL     {key}: {text}")
            failed += 1
    print(f"{level}: setup {summary['setup_wns_ps']} ps, hold {summary['hold_wns_ps']} ps, "
          f"{int(summary['cells'])} cells, {summary['cell_area_um2']} um2")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
