#!/usr/bin/env python3
"""Reads the log of flow/scripts/check_place.tcl and fails on any finding."""

import re
import sys

FINDINGS = [
    (re.compile(r"not found", re.I), "a constraint matches nothing"),
    (re.compile(r"unconstrained endpoint", re.I), "unconstrained endpoints"),
    (re.compile(r"no clock|unclocked", re.I), "registers without a clock"),
    (re.compile(r"combinational loop", re.I), "combinational loops"),
    (re.compile(r"multiple clocks", re.I), "registers with several clocks"),
    (re.compile(r"^CHECK FAIL"), "macro or supply"),
    (re.compile(r"\[ERROR|^Error", re.I), "tool error"),
    (re.compile(r"(DPL|dpl)-\d+.*(overlap|not legal|illegal)", re.I), "illegal placement"),
]

# Lines that every complete run prints
REQUIRED = [
    re.compile(r"^CHECK reading "),
    re.compile(r"^CHECK macros [1-9]\d*$"),
    re.compile(r"^CHECK unconnected supply pins 0$"),
]


def main(path):
    lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    failures = []
    for line in lines:
        for pattern, what in FINDINGS:
            if pattern.search(line):
                failures.append(f"{what}: {line.strip()}")
                break
    for pattern in REQUIRED:
        if not any(pattern.search(line) for line in lines):
            failures.append(f"missing line: {pattern.pattern}")
    for failure in failures[:40]:
        print("FAIL", failure)
    if failures:
        print(f"check_place: {len(failures)} findings in {path}")
        return 1
    print(f"check_place: clean ({path})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
