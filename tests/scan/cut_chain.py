#!/usr/bin/env python3
"""Copies a stitched netlist with the scan input of one scan flop left open.

The flop is the middle one of the netlist's scan flops in file order, or
the one named. The copy is the bad case of the scan shift simulation, in
which the chain through that flop must fail.
"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(")
SCAN_INPUT = re.compile(r"\.SI\((.*?)\)(\s*[,)])")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="name of the flop whose scan input is cut")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    flops = []
    for number, line in enumerate(lines):
        match = SCAN_FLOP.match(line)
        if match:
            flops.append((match.group(1), number))
    if not flops:
        sys.exit(f"cut_chain: no scan flops in {args.netlist}")

    if args.instance:
        chosen = [entry for entry in flops if entry[0] == args.instance]
        if not chosen:
            sys.exit(f"cut_chain: no scan flop {args.instance}")
        name, first = chosen[0]
    else:
        name, first = flops[len(flops) // 2]

    # The connection list runs from the instance line to its closing ");".
    net = None
    for number in range(first, len(lines)):
        match = SCAN_INPUT.search(lines[number])
        if match:
            net = match.group(1).strip()
            lines[number] = SCAN_INPUT.sub(r".SI()\2", lines[number], count=1)
            break
        if lines[number].rstrip().endswith(");"):
            break
    if not net:
        sys.exit(f"cut_chain: {name} has no scan input connection")

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"cut_chain: scan input of {name} (net {net}) left open in {args.output}")


if __name__ == "__main__":
    main()
