#!/usr/bin/env python3
"""Exit 0 when two GDS files hold the same records, apart from the dates that
each stream stamps into its library and structure headers."""

import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        kind = data[position + 2:position + 4]
        yield kind, b"" if kind in DATED else data[position + 4:position + length]
        position += length


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_gds.py A.gds B.gds")
    try:
        same = all(a == b for a, b in zip_longest(records(sys.argv[1]), records(sys.argv[2])))
    except OSError:
        same = False
    sys.exit(0 if same else 1)


def zip_longest(first, second):
    marker = object()
    first = iter(first)
    second = iter(second)
    while True:
        a = next(first, marker)
        b = next(second, marker)
        if a is marker and b is marker:
            return
        yield (a, b) if a is not marker and b is not marker else (a, None)


if __name__ == "__main__":
    main()
