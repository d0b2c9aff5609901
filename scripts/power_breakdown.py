"""Power of one level by function and by kind, from its sign-off power report."""

import argparse
import csv
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

from def_reader import read_lef

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|sram_clock_buffer)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
BEFORE_GATES = "clock tree up to the gates"
BEHIND_GATES = "clock tree behind the gates"

# name rules, first match wins
PART_RULES = [
    (r"^spare_", "other"),
    (r"^u_corr\.", "correction"),
    (r"^(u_cfg\.|u_datapath_gate\.|rst_local)", "configuration"),
    (r"^g_position\[\d+\]\.u_position/u_taps_", "tap arrays"),
    (r"^g_position\[\d+\]\.u_position/u_preemph_", "pre-emphasis"),
    (r"^g_position\[\d+\]\.u_position/(x_|delayed_)", "sample sums"),
    (r"^(window|west_)", "input window"),
]
TOP_RULES = [
    (r"^spare_", "other"),
    (r"^(u_window\.|nbr_wrap_)", "window"),
    (r"^u_dac_gather\.", "DAC gather"),
    (r"^(u_source\.|u_pattern\.|u_prbs13q\.)", "source, pattern and PRBS"),
    (r"^u_tone\.", "tone table"),
    (r"^(u_axi_slave\.|u_bridge\.|u_regs\.|u_cfg_repeater\.)", "AXI and register set"),
    (r"^(u_reset_sync\.|u_axi_reset_sync\.|rst_)", "resets"),
]
PART_ORDER = ["SRAMs", "registers", BEFORE_GATES, BEHIND_GATES, "tap arrays", "sample sums",
              "pre-emphasis", "correction", "configuration", "input window", "other"]
TOP_ORDER = ["SRAMs", "partitions", "registers", BEFORE_GATES, BEHIND_GATES, "window",
             "DAC gather", "source, pattern and PRBS", "tone table", "AXI and register set",
             "resets", "other"]


class Failure(Exception):
    pass


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}) and ports as name -> direction."""
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = {}
    ports = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "endmodule", "wire", "assign"):
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = re.sub(r"\[[^\]]*\]", "", words[1])
            for name in declaration.replace(",", " ").split():
                ports[unescape(name)] = words[0]
            continue
        match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", words[1] if len(words) > 1 else "", re.S)
        if not match:
            raise Failure(f"{path}: cannot parse statement {statement.strip()[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)):
            if net:
                pins[pin] = unescape(net)
        instances[unescape(match.group(1))] = (words[0], pins)
    return instances, ports


def read_power(path):
    if not os.path.isfile(path):
        raise Failure(f"no power report {path}")
    rows = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                rows[unescape(row[0])] = (row[1], [float(value) for value in row[2:6]])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot parse {row}")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        raise Failure(f"no report {path}")
    figures = json.load(open(path)).get("figures", {})
    if "power_mw" not in figures:
        raise Failure(f"{path} has no power_mw figure")
    return figures


def group_by_name(name, rules):
    for pattern, group in rules:
        if re.search(pattern, name):
            return group
    return None


class Circuit:
    """Pin directions and net connections of the netlist."""

    def __init__(self, instances, ports, library):
        self.instances = instances
        self.library = library
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            known = library.get(cell, {}).get("pins", {})
            for pin, net in pins.items():
                direction = known.get(pin)
                if direction in ("OUTPUT", None):
                    self.drivers[net].append(name)
                if direction in ("INPUT", None):
                    self.loads[net].append(name)
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port].append(None)

        # A block without a view drives a net only where nothing else does.
        for net, drivers in self.drivers.items():
            known = [name for name in drivers if name is None or instances[name][0] in library]
            if known:
                drivers[:] = known

    def nets(self, name, direction):
        cell, pins = self.instances[name]
        known = self.library.get(cell, {}).get("pins", {})
        return [net for pin, net in pins.items() if known.get(pin) == direction]


def clock_tree(circuit, sequential):
    """Buffers and inverters between a clock source and the clock pins, each
    with whether a clock gate lies upstream of it."""
    upstream = {}
    stack = [pins[pin] for _, pins in (circuit.instances[name] for name in sequential)
             for pin in ("CLK", "clk") if pin in pins]
    while stack:
        net = stack.pop()
        if net in upstream:
            continue
        drivers = circuit.drivers.get(net, [])
        upstream[net] = ("root", None, None)
        if len(drivers) != 1 or drivers[0] is None:
            continue
        driver = drivers[0]
        cell, pins = circuit.instances[driver]
        inputs = circuit.nets(driver, "INPUT")
        if GATE.match(cell):
            upstream[net] = ("gate", driver, pins.get("CLK"))
        elif len(inputs) == 1 and len(circuit.nets(driver, "OUTPUT")) == 1 \
                and not REGISTER.match(cell) and not cell.startswith("fakeram"):
            upstream[net] = ("buffer", driver, inputs[0])
        else:
            continue
        stack.append(upstream[net][2])

    gated = {}
    for net in upstream:
        path = []
        while net not in gated:
            kind, _, before = upstream.get(net, ("root", None, None))
            if kind != "buffer":
                gated[net] = kind == "gate"
                break
            path.append(net)
            net = before
        for step in path:
            gated[step] = gated[net]
    cells = {driver: gated[net] for net, (kind, driver, _) in upstream.items() if kind == "buffer"}
    return cells, gated


def reach(circuit, start, combinational, votes, forward):
    """Endpoints met first from each combinational cell, as bit sets, found
    forward through loads or backward through drivers."""
    memo = {}
    for first in start:
        stack = [(first, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo and not expanded:
                continue
            if forward:
                nets = circuit.nets(name, "OUTPUT")
                neighbours = [other for net in nets for other in circuit.loads.get(net, [])]
            else:
                nets = circuit.nets(name, "INPUT")
                neighbours = [other for net in nets for other in circuit.drivers.get(net, [])]
            inner = [other for other in neighbours if other in combinational and other != name]
            if not expanded:
                memo[name] = 0
                stack.append((name, True))
                stack.extend((other, False) for other in inner if other not in memo)
                continue
            bits = 0
            for other in neighbours:
                if other in votes:
                    bits |= votes[other][0]
                elif other in combinational and other != name:
                    bits |= memo.get(other, 0)
            memo[name] = bits
    return memo


def majority(bits, masks, order):
    counts = [((bits & mask).bit_count(), -order.index(group), group) for group, mask in masks.items()]
    best = max(counts, default=(0, 0, None))
    return best[2] if best[0] else None


def report(args):
    rows = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    figures = read_figures(os.path.join(args.signoff, "report.json"))
    instances, ports = read_netlist(args.netlist)

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef"))) + args.lef
    for path in lefs:
        if not os.path.isfile(path):
            raise Failure(f"no LEF {path}")
    library = read_lef(lefs)
    for name, (cell, _) in instances.items():
        if cell not in library and ("ASAP7" in cell or cell.startswith("fakeram")):
            raise Failure(f"cell {cell} of {name} has no LEF view")

    partitions = {name for name, (cell, _) in instances.items() if cell == "ssbtx_part" or cell not in library}
    level = args.level or ("top" if partitions else "part")
    rules, order = (TOP_RULES, TOP_ORDER) if level == "top" else (PART_RULES, PART_ORDER)
    circuit = Circuit(instances, ports, library)

    # sequential cells
    srams = {name for name, (cell, _) in instances.items() if cell.startswith("fakeram")}
    registers = {name for name, (cell, _) in instances.items() if REGISTER.match(cell)}
    gates = {name for name, (cell, _) in instances.items() if GATE.match(cell)}
    clock_cells, clock_net_gated = clock_tree(circuit, srams | registers | gates | partitions)

    # Cells that only load clock nets, such as the tree's dummy loads, join
    # the tree on the side of the net they sit on.
    for name in instances:
        if name in clock_cells or name in registers | gates | srams | partitions:
            continue
        inputs = circuit.nets(name, "INPUT")
        if inputs and all(net in clock_net_gated for net in inputs):
            clock_cells[name] = any(clock_net_gated[net] for net in inputs)
        elif CLOCK_NAME.match(name):
            clock_cells[name] = any(clock_net_gated.get(net, False) for net in inputs)

    # endpoint votes
    endpoints = sorted(registers | gates | srams)
    masks = defaultdict(int)
    votes = {}
    for index, name in enumerate(endpoints):
        group = group_by_name(name, rules)
        if group and group != "other":
            votes[name] = (1 << index, group)
            masks[group] |= 1 << index

    groups = {}
    how = Counter()
    for name in srams:
        groups[name] = "SRAMs"
    for name in partitions:
        groups[name] = "partitions"
    for name in registers:
        groups[name] = "other" if re.match(r"^spare_", name) else "registers"
    for name in gates:
        groups[name] = BEFORE_GATES
    for name, behind in clock_cells.items():
        groups[name] = BEHIND_GATES if behind else BEFORE_GATES

    # A cell without a telling name joins the group of most of the registers
    # that its output reaches first, or else of those that drive it.
    combinational = {name for name in instances if name not in groups}
    named = {}
    for name in combinational:
        group = group_by_name(name, rules)
        if group:
            named[name] = group
    open_cells = sorted(combinational - set(named))
    forward = reach(circuit, open_cells, combinational, votes, True)
    backward = reach(circuit, open_cells, combinational, votes, False)
    for name in combinational:
        cell = instances[name][0]
        if name in named:
            groups[name] = named[name]
            how["name"] += 1
        elif library[cell]["class"].startswith("CORE TIE"):
            groups[name] = "other"
            how["tie"] += 1
        elif majority(forward.get(name, 0), masks, order):
            groups[name] = majority(forward[name], masks, order)
            how["forward"] += 1
        elif majority(backward.get(name, 0), masks, order):
            groups[name] = majority(backward[name], masks, order)
            how["backward"] += 1
        else:
            groups[name] = "other"
            how["unreached"] += 1

    # power by group
    sums = defaultdict(lambda: [0.0] * 4)
    counts = Counter()
    physical = 0
    for name, (cell, values) in rows.items():
        if name in groups:
            if instances[name][0] != cell:
                raise Failure(f"{name} is {cell} in the power report but {instances[name][0]} in the netlist")
            group = groups[name]
        elif library.get(cell, {}).get("class", "").startswith(PHYSICAL_CLASSES):
            group = "other"
            physical += 1
        else:
            raise Failure(f"{name} ({cell}) of the power report is not in the netlist")
        counts[group] += 1
        for kind in range(4):
            sums[group][kind] += values[kind] * 1e3
    missing = [name for name in instances if name not in rows]

    total = sum(values[3] for values in sums.values())
    table = []
    for group in order:
        if group not in counts:
            continue
        values = sums[group]
        share = 100.0 * values[3] / total if total else 0.0
        table.append([group, str(counts[group])] + [f"{value:.3f}" for value in values] + [f"{share:.1f}"])
    table.append(["sum", str(sum(counts.values()))] + [f"{sum(values[kind] for values in sums.values()):.3f}"
                                                       for kind in range(4)] + ["100.0"])
    header = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]

    print(f"{figures.get('name', os.path.basename(args.signoff.rstrip('/')))} ({level})")
    print()
    print_table(header, table)
    print()
    print(f"combinational cells: {how['name']} by name, {how['forward']} by the registers they drive, "
          f"{how['backward']} by the registers that drive them, {how['tie']} tie cells, "
          f"{how['unreached']} reach no register (other)")
    print(f"physical-only cells not in the netlist: {physical} (other, 0 W)")
    if missing:
        print(f"netlist instances without a power figure: {len(missing)}, for example {missing[0]}")
    print(f"sum of the groups: {total:.3f} mW")
    print(f"sign-off power_mw: {figures['power_mw']:.3f} mW")
    if abs(figures["power_mw"] - total) > 0.001 * max(total, 1e-9):
        difference = figures["power_mw"] - total
        if level == "top":
            print(f"note: the {difference:.3f} mW not in instances.tsv is the partitions' power from their own "
                  f"runs and any configured power.macro_mw on the SRAMs")
        else:
            print(f"note: the {difference:.3f} mW not in instances.tsv is any configured power.macro_mw on the SRAMs "
                  f"({difference / max(len(srams), 1):.3f} mW for each of {len(srams)})")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(table)
    return 0


def print_table(header, table):
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        print("  ".join(cells))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--level", choices=("part", "top"))
    parser.add_argument("--lef", nargs="*", default=[], help="views beyond the kit's")
    parser.add_argument("--csv", help="the table as CSV")
    args = parser.parse_args()
    try:
        return report(args)
    except Failure as error:
        print(f"FAIL power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
