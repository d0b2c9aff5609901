#!/usr/bin/env python3
"""Copies one RTL file with a reset taken out, for the reset simulation's bad cases.

The copy goes into the output folder, with the simulator's file list
pointing at it in place of the original.
"""

import argparse
import os
import sys

# case: file, text of the reset, text without it
CASES = {
    # The DAC valid pipeline keeps its unknown start.
    "dac_valid": (
        "ssbtx_dac_gather.sv",
        "      valid_pipe <= '0;\n      word_valid <= '0;\n",
        "      valid_pipe <= '0;\n",
    ),
    # The coefficient bank's clock gate opens on writes only, so a reset
    # with no write leaves the bank as it was (design review R3).
    "coef_gate": (
        "ssbtx_part_cfg.sv",
        ".enable  (bank_write[0] | rst),",
        ".enable  (bank_write[0]),",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--list", required=True, help="file list of the good run")
    parser.add_argument("--out", required=True, help="folder of the copy and its file list")
    args = parser.parse_args()

    name, reset, without = CASES[args.case]
    original = os.path.join(args.rtl, name)
    text = open(original).read()
    if text.count(reset) != 1:
        sys.exit(f"drop_reset: the reset of case {args.case} is not found once in {original}")

    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, name)
    with open(copy, "w") as out:
        out.write(text.replace(reset, without))

    entries = open(args.list).read().split()
    if original not in entries:
        sys.exit(f"drop_reset: {original} is not in {args.list}")
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(copy if entry == original else entry for entry in entries) + "\n")
    print(f"drop_reset: {copy} is {original} without its reset ({args.case})")


if __name__ == "__main__":
    main()
