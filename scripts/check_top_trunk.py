#!/usr/bin/env python3
"""Share of the top's clock trunk wire on the trunk layers, over all its clocks, from a routed DEF."""

import argparse
import sys

from check_clock_trunk import clock_nets
from def_reader import read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ports", nargs="+", default=["clk", "aclk"])
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--min-share", type=float, default=90.0, help="percent")
    parser.add_argument("--report")
    args = parser.parse_args()

    design = read_def(args.def_file)
    units = design["units"]
    layers = "-".join(args.layers)
    lines = [f"{'clock':6s} {'trunk nets':>10s} {'wire um':>9s} {'on ' + layers:>10s} {'share':>6s}"]
    total = on_layers = 0
    for port in args.ports:
        kinds = clock_nets(design, port)
        lengths = {}
        for net, kind in kinds.items():
            if kind == "trunk":
                for layer, length in design["nets"][net]["segments"]:
                    lengths[layer] = lengths.get(layer, 0) + length
        wire = sum(lengths.values())
        on = sum(lengths.get(layer, 0) for layer in args.layers)
        total += wire
        on_layers += on
        share = 100.0 * on / wire if wire else 0.0
        trunks = sum(1 for kind in kinds.values() if kind == "trunk")
        lines.append(f"{port:6s} {trunks:10d} {wire / units:9.1f} {on / units:10.1f} {share:6.1f}")
        lines.append("       " + "  ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(lengths.items())))
    share = 100.0 * on_layers / total if total else 0.0
    lines.append(f"{'all':6s} {'':10s} {total / units:9.1f} {on_layers / units:10.1f} {share:6.1f}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if total == 0:
        print("FAIL trunk: no routed trunk wire")
        return 1
    if share < args.min_share:
        print(f"FAIL trunk: {share:.1f}% of the top's trunk wire on {layers}, below {args.min_share:g}%")
        return 1
    print(f"PASS trunk: {share:.1f}% of the top's trunk wire on {layers}, at least {args.min_share:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
