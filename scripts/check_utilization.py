#!/usr/bin/env python3
"""Utilization of a partition's core: cells, taps and macros over the core
area, fill and decap cells left out, as sign-off counts it."""

import argparse
import re
import sys

from def_reader import read_def, read_lef

FILL = re.compile(r"^(FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=48.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file, nets=False)
    units = design["units"]

    # The core is the extent of the rows.
    x0 = y0 = None
    x1 = y1 = None
    for row in design["rows"]:
        site = masters.get(row[2])
        if site is None:
            print(f"FAIL utilization: no LEF for site {row[2]}")
            return 1
        x, y = int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x = int(row[11])
        height = site["size"][1] * units
        right = x + count_x * step_x
        top = y + count_y * height
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    if x0 is None:
        print("FAIL utilization: the DEF has no rows")
        return 1
    core = (x1 - x0) * (y1 - y0) / units / units

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if FILL.match(master):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"].startswith("BLOCK"):
            kind = "macros"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        else:
            kind = "cells"
        areas[kind] += width * height
    if unknown:
        print(f"FAIL utilization: no LEF for {', '.join(sorted(unknown)[:5])}")
        return 1

    used = sum(areas.values())
    utilization = 100.0 * used / core
    print(f"core {core:.1f} um2; cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, "
          f"macros {areas['macros']:.1f} um2")
    low, high = args.target - args.tolerance, args.target + args.tolerance
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"{verdict} utilization: {utilization:.1f}% of the core, target {args.target:.0f}% "
          f"({low:.0f} to {high:.0f})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
