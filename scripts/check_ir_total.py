#!/usr/bin/env python3
"""Static IR drop of the block: the partition's and the top's own drops from
their sign-off reports, added, against the specification's 2% per rail."""

import argparse
import json
import sys


def drop(path):
    report = json.load(open(path, encoding="utf-8"))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{path} has no ir_drop_pct figure")
    return report.get("name", path), float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level, the partition first")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    args = parser.parse_args()

    total = 0.0
    for path in args.reports:
        try:
            name, value = drop(path)
        except (OSError, ValueError) as error:
            print(f"FAIL ir: {error}")
            return 1
        print(f"{name}: {value:.3f}%")
        total += value
    print(f"ir_total_pct {total:.3f}")
    if total > args.limit:
        print(f"FAIL ir: {total:.3f}% over the levels, above {args.limit}%")
        return 1
    print(f"PASS ir: {total:.3f}% over the levels, at most {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
