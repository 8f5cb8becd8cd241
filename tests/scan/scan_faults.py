#!/usr/bin/env python3
"""Broken copies of a stitched netlist or chain list, to see the scan check fail."""
import argparse
import re
import sys

from scan_chains import read_chains


def instance_span(text, name):
    """Start and end of an instance statement, by instance name without the Verilog escape."""
    for pattern in (re.escape("\\" + name) + r"\s*\(", r"(?<![\w\\.$])" + re.escape(name) + r"\s*\("):
        match = re.search(pattern, text)
        if match:
            return match.start(), text.index(";", match.end())
    raise SystemExit(f"no instance {name}")


def swap_si(arguments):
    chains = {chain["name"]: chain for chain in read_chains(arguments.chains)}
    if arguments.chain not in chains:
        raise SystemExit(f"no chain {arguments.chain}")
    flops = chains[arguments.chain]["flops"]
    first, second = (flops[arguments.first - 1], flops[arguments.second - 1])
    text = open(arguments.netlist).read()

    # replace the later statement first, so the earlier span stays valid
    spans = sorted([instance_span(text, first), instance_span(text, second)])
    pins = []
    for start, end in spans:
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not match:
            raise SystemExit(f"no SI pin in {text[start:start + 80]}")
        pins.append((start + match.start(1), start + match.end(1), match.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = pins
    text = text[:start_b] + net_a + text[end_b:]
    text = text[:start_a] + net_b + text[end_a:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.out}: SI of {first} ({net_a.strip()}) and {second} ({net_b.strip()}) swapped")


def shorten(arguments):
    lines = open(arguments.chains).read().splitlines()
    found = False
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == arguments.chain:
            # the inversion count stays, so only the length is wrong
            fields[3] = str(int(fields[3]) - 1)
            lines[index] = " ".join(fields[:-1])
            found = True
    if not found:
        raise SystemExit(f"no chain {arguments.chain}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {arguments.chain} one flop shorter, same inversions")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    swap = sub.add_parser("swap-si", help="swap the SI connections of two flops of a chain")
    swap.add_argument("--chains", required=True)
    swap.add_argument("--chain", required=True)
    swap.add_argument("--first", type=int, required=True, help="position in the chain, from 1")
    swap.add_argument("--second", type=int, required=True)
    swap.add_argument("--out", required=True)
    swap.add_argument("netlist")
    short = sub.add_parser("shorten", help="list a chain with its last flop left out")
    short.add_argument("--chain", required=True)
    short.add_argument("--out", required=True)
    short.add_argument("chains")
    arguments = parser.parse_args()
    if arguments.command == "swap-si":
        swap_si(arguments)
    else:
        shorten(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
