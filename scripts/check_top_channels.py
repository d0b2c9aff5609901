#!/usr/bin/env python3
"""Widths of the top's channels around its partitions, from a DEF."""

import argparse
import sys

from def_reader import read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", default="ssbtx_part")
    parser.add_argument("--count", type=int, default=4, help="partitions in the row")
    parser.add_argument("--max-width", type=float, default=10.0, help="um")
    args = parser.parse_args()

    design = read_def(args.def_file, nets=False)
    macros = read_lef(args.lef)
    units = design["units"]
    if args.partition not in macros:
        print(f"FAIL channels: no LEF for {args.partition}")
        return 1
    width, height = (round(value * units) for value in macros[args.partition]["size"])
    boxes = sorted((component["location"][0], component["location"][1], name)
                   for name, component in design["components"].items()
                   if component["master"] == args.partition and component["location"] is not None)
    if len(boxes) != args.count:
        print(f"FAIL channels: {len(boxes)} placed partitions, not {args.count}")
        return 1
    if len({y for _, y, _ in boxes}) != 1:
        print("FAIL channels: the partitions do not stand in one row")
        return 1

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    row_y = boxes[0][1]
    channels = [("south strip", row_y - die_y0), ("north channel", die_y1 - (row_y + height)),
                ("east strip", die_x1 - (boxes[-1][0] + width))]
    for (left_x, _, left), (right_x, _, right) in zip(boxes, boxes[1:]):
        channels.append((f"{left} to {right}", right_x - (left_x + width)))

    failed = False
    for name, gap in channels:
        microns = gap / units
        verdict = "ok"
        if microns < 0 or microns > args.max_width + 1e-6:
            verdict = "too wide" if microns > 0 else "overlap"
            failed = True
        print(f"{name:28s} {microns:7.3f} um  {verdict}")
    if failed:
        print(f"FAIL channels: a top channel is wider than {args.max_width:g} um or overlaps")
        return 1
    print(f"PASS channels: every top channel is at most {args.max_width:g} um wide")
    return 0


if __name__ == "__main__":
    sys.exit(main())
