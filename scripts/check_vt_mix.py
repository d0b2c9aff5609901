#!/usr/bin/env python3
"""Share of SLVT cells in a layout or netlist, against the specification's
32%. Fill, decap and tap cells and macros are not counted."""

import argparse
import re
import sys

DEF_CELL = re.compile(r"^\s*-\s+\S+\s+((\S+)_ASAP7_75t_(R|L|SL))\b")
VERILOG_CELL = re.compile(r"^\s*((\S+)_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count(path):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    in_components = path.endswith(".v")
    for line in open(path, encoding="utf-8", errors="replace"):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = (VERILOG_CELL if path.endswith(".v") else DEF_CELL).match(line)
        if match and not NOT_COUNTED.match(match.group(1)):
            counts[FLAVOR[match.group(3)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a DEF or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    counts = count(args.layout)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt: no kit cells found in {args.layout}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total}: " + ", ".join(f"{name} {value}" for name, value in counts.items()))
    print(f"slvt_percent {share:.1f}")
    if share > args.limit:
        print(f"FAIL vt: SLVT on {share:.1f}% of cells, above {args.limit}%")
        return 1
    print(f"PASS vt: SLVT on {share:.1f}% of cells, at most {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
