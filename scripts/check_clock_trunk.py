#!/usr/bin/env python3
"""Share of the clock trunk's routed wire on the trunk layers, from a routed DEF."""

import argparse
import re
import sys

from def_reader import read_def

# Cells of the tree: their clock input and output
TREE_CELLS = [
    (re.compile(r"^ICG"), "CLK", "GCLK"),
    (re.compile(r"^(BUF|INV|HB|CKINV)"), "A", "Y"),
]


def tree_pins(master):
    for pattern, input_pin, output_pin in TREE_CELLS:
        if pattern.match(master):
            return input_pin, output_pin
    return None


def clock_nets(design, port):
    """Nets of the clock network from the port, each as trunk (it drives a
    cell of the tree) or leaf (register and macro clock pins alone)."""
    pin_net = {}
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            pin_net[(inst, pin)] = net
    start = pin_net.get(("PIN", port))
    if start is None:
        raise SystemExit(f"FAIL setup: no net on port {port}")
    kinds = {}
    front = [start]
    while front:
        following = []
        for net in front:
            kinds[net] = "leaf"
            for inst, pin in design["nets"][net]["connections"]:
                if inst == "PIN":
                    continue
                pins = tree_pins(design["components"][inst]["master"])
                if pins and pin == pins[0]:
                    kinds[net] = "trunk"
                    output = pin_net.get((inst, pins[1]))
                    if output is not None and output not in kinds:
                        following.append(output)
        front = following
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port", default="clk")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6"])
    parser.add_argument("--min-share", type=float, default=90.0, help="percent")
    parser.add_argument("--report")
    args = parser.parse_args()

    design = read_def(args.def_file)
    units = design["units"]
    kinds = clock_nets(design, args.port)
    trunk = sorted(net for net, kind in kinds.items() if kind == "trunk")

    by_layer = {}
    lines = []
    for net in trunk:
        lengths = {}
        for layer, length in design["nets"][net]["segments"]:
            lengths[layer] = lengths.get(layer, 0) + length
            by_layer[layer] = by_layer.get(layer, 0) + length
        total = sum(lengths.values())
        on_layers = sum(lengths.get(layer, 0) for layer in args.layers)
        share = 100.0 * on_layers / total if total else 0.0
        lines.append(f"{net:40s} {total / units:9.1f} {share:6.1f}")

    total = sum(by_layer.values())
    on_layers = sum(by_layer.get(layer, 0) for layer in args.layers)
    share = 100.0 * on_layers / total if total else 0.0

    report = [f"clock {args.port}: {len(kinds)} nets, {len(trunk)} of them trunk, "
              f"{sum(1 for kind in kinds.values() if kind == 'leaf')} leaf",
              "trunk wire by layer (um):"]
    for layer in sorted(by_layer):
        report.append(f"  {layer:4s} {by_layer[layer] / units:9.1f}")
    report.append(f"trunk wire on {'-'.join(args.layers)}: {on_layers / units:.1f} of {total / units:.1f} um, "
                  f"{share:.1f}%")
    report.append("")
    report.append(f"{'trunk net':40s} {'wire um':>9s} {'share':>6s}")
    report.extend(lines)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(report[:len(by_layer) + 3]))

    if not trunk or total == 0:
        print(f"FAIL trunk: no routed trunk wire on clock {args.port}")
        return 1
    if share < args.min_share:
        print(f"FAIL trunk: {share:.1f}% of the trunk wire on {'-'.join(args.layers)}, "
              f"below {args.min_share:.0f}%")
        return 1
    print(f"PASS trunk: {share:.1f}% of the trunk wire on {'-'.join(args.layers)}, "
          f"at least {args.min_share:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
