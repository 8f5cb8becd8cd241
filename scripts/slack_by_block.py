#!/usr/bin/env python3
"""Sum an endpoint slack report (report_checks -format end) by block of the design.

    slack_by_block.py ENDS.txt [--depth 1]

A block is the first DEPTH parts of the endpoint's instance name; ports stand as themselves.
Prints, for every block with a failing endpoint, the worst slack, the failing endpoints and their
total negative slack, worst first.
"""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("ends")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()
    blocks = collections.defaultdict(lambda: [0.0, 0, 0.0])
    group = ""
    rows = 0
    for line in open(args.ends):
        found = re.match(r"^(\S+) group", line)
        if found:
            group = found.group(1)
        found = re.match(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)", line)
        if not found:
            continue
        rows += 1
        endpoint, slack = found.group(1), float(found.group(4))
        if slack >= 0:
            continue
        name = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
        name = re.sub(r"\[\d+\]", "", name)
        parts = name.split(".")
        block = ".".join(parts[:args.depth]) if len(parts) > 1 else re.sub(r"\$.*", "", name)
        entry = blocks[(group, block)]
        entry[0] = min(entry[0], slack)
        entry[1] += 1
        entry[2] += slack
    if rows == 0:
        print(f"{args.ends}: no endpoint rows found")
        return 1
    print(f"{'block':40s} {'worst ps':>9s} {'failing':>8s} {'TNS ns':>9s}")
    for (group, block), (worst, count, total) in sorted(blocks.items(), key=lambda item: item[1][0]):
        print(f"{block:40s} {worst:9.1f} {count:8d} {total / 1000:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
