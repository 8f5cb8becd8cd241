#!/usr/bin/env python3
"""Sum a global route congestion report by area of the top's floorplan.

    congestion_regions.py REPORT --die DEF

The areas are the column, each channel, the north channel and the band over each engine, the
rest of each engine and the south channel. Each line gives the gcell edges over capacity, the
tracks short in all and the worst edge, by direction.
"""
import argparse
import collections
import re
import sys


def floorplan(path):
    dbu = 1000.0
    engines = []
    die = None
    for line in open(path):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            dbu = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) / dbu for value in found.groups()]
        found = re.match(r"\s*- (\S+) ecr_engine .*\( (-?\d+) (-?\d+) \)", line)
        if found:
            engines.append((int(found.group(2)) / dbu, int(found.group(3)) / dbu))
    return die, sorted(engines)


def area(x, y, die, engines, size=(108.0, 216.0)):
    width, height = size
    if x < engines[0][0]:
        return "column" if x < engines[0][0] - 12.5 else "channel 0"
    for index, (ex, ey) in enumerate(engines):
        if x < ex:
            return f"channel {index}"
        if x < ex + width:
            if y >= ey + height:
                return f"north over engine {index}"
            if y < ey:
                return f"south under engine {index}"
            if y >= ey + height * 2 / 3:
                return f"band over engine {index}"
            return f"engine {index}"
    return "channel 4"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--die", required=True, help="a DEF of the level, for the engines' places")
    args = parser.parse_args()
    die, engines = floorplan(args.die)
    if len(engines) != 4:
        print(f"{args.die}: {len(engines)} engines found, four expected")
        return 1
    text = open(args.report).read()
    pattern = (r"violation type: (\S+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
               r"\s+bbox = \(([\d.]+), ([\d.]+)\)")
    totals = collections.defaultdict(lambda: [0, 0, 0])
    count = 0
    for direction, _capacity, _usage, short, x, y in re.findall(pattern, text, re.S):
        entry = totals[(area(float(x), float(y), die, engines), direction)]
        entry[0] += 1
        entry[1] += int(short)
        entry[2] = max(entry[2], int(short))
        count += 1
    print(f"{count} gcell edges over capacity in {args.report}")
    print(f"{'area':28s} {'direction':10s} {'edges':>8s} {'short':>9s} {'worst':>6s}")
    for (name, direction), (edges, short, worst) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{name:28s} {direction:10s} {edges:8d} {short:9d} {worst:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
