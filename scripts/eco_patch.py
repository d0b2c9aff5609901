"""Plans a functional ECO on a routed database from two synthesized netlists.

The released RTL and the patched RTL are synthesized by the same script.
Instance and net names of their logic are numbered afresh in every run, so
the two are compared by function: every net is simulated on the same random
vectors from the named leaves (register and macro outputs, ports). A
register, macro input or output port whose input differs on some vector is
changed, and the fan-in cone that drives it in the new netlist is copied
into the routed design. The copy stops at leaves and at nets whose function
the released netlist already has, which are taken from the routed design.
The result is a Tcl file of database edits and a JSON record of them. The
equivalence check of the patched layout against the new netlist proves what
the simulation only suggests.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from pathlib import Path

from def_reader import read_def, read_lef

VECTORS = 1 << 18
CHUNK = 4096
MIN_ONES = 64
WIDE_NET = 4
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CONSTANT = re.compile(r"^1'b[01]$")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
MASK = (1 << VECTORS) - 1


# cell functions

def read_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", words)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    text = text.replace("v['0']", "0").replace("v['1']", "MASK")
                    functions.setdefault(cell, {})[pin] = text
    return functions


# netlists

def read_netlist(path):
    """Ports, aliases and instances of a flat gate-level netlist of one module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    aliases = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
            direction, _, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            left, right = [side.strip() for side in words[1].split("=")]
            aliases[left] = right
            continue
        cell = words[0]
        rest = words[1].strip()
        if rest.startswith("\\"):
            name, rest = rest.split(None, 1)
            name = name[1:]
        else:
            name, rest = rest.split("(", 1)
            name = name.strip()
            rest = "(" + rest
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", rest, flags=re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [b.strip().lstrip("\\").strip() for b in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            if net.startswith("\\"):
                net = net[1:].strip()
            pins[pin] = net
        instances[name] = (cell, pins)
    return ports, aliases, instances


class Netlist:
    def __init__(self, path, macros):
        self.ports, self.aliases, self.instances = read_netlist(path)
        self.macros = macros
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if self.direction(cell, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def direction(self, cell, pin):
        if cell not in self.macros:
            raise KeyError(f"no LEF view of cell {cell}")
        return self.macros[cell]["pins"].get(pin, "INPUT")

    def is_leaf(self, name):
        cell = self.instances[name][0]
        return bool(SEQUENTIAL.match(cell)) or not KIT_CELL.search(cell)

    def inputs(self, name):
        cell, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if net and self.direction(cell, pin) != "OUTPUT")

    def outputs(self, name):
        cell, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if net and self.direction(cell, pin) == "OUTPUT")

    def leaf_name(self, net):
        """The name under which a net is a leaf of the simulation, or None."""
        if CONSTANT.match(net):
            return None
        if net not in self.driver:
            return "port:" + net
        name, pin = self.driver[net]
        if self.is_leaf(name):
            return f"{name}/{pin}"
        return None

    def simulate(self, net, functions, leaf_value):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if CONSTANT.match(current):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            pending = [n for _, n in self.inputs(name) if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            cell = self.instances[name][0]
            expression = functions[cell][pin]
            v = {p: self.values[n] for p, n in self.inputs(name)}
            self.values[current] = eval(expression, {"MASK": MASK}, {"v": v}) & MASK
            stack.pop()
        return self.values[net]


def leaf_values():
    """Random vectors for a named leaf, equal in both netlists. Each chunk of
    vectors gives the leaf its own bias, so that rarely true conditions such
    as an address decode are met on some vectors."""
    cache = {}

    def value(name):
        if name not in cache:
            generator = random.Random(hashlib.sha1(name.encode()).hexdigest())
            word = 0
            for start in range(0, VECTORS, CHUNK):
                bias = generator.choice((0.5, 0.5, 0.1, 0.9))
                bits = 0
                for _ in range(3):
                    part = generator.getrandbits(CHUNK)
                    bits = (bits & part) if bias < 0.5 else (bits | part) if bias > 0.5 else part
                    if bias == 0.5:
                        break
                word |= bits << start
            cache[name] = word
        return cache[name]

    return value


def nondegenerate(value):
    ones = bin(value).count("1")
    return MIN_ONES <= ones <= VECTORS - MIN_ONES


# planning

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--near", help="file of lines 'REGISTER near INSTANCE' that anchor new registers")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--record", required=True, help="JSON record of the plan to write")
    args = parser.parse_args(argv)

    macros = read_lef(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, macros)
    new = Netlist(args.new, macros)
    routed = Netlist(args.routed, macros)
    layout = read_def(args.def_file, nets=False)
    places = {name.replace("\\", ""): c["location"] for name, c in layout["components"].items() if c["location"]}
    value = leaf_values()

    # changed points: inputs of registers, clock gates and macros, and outputs
    points = []
    for name in sorted(new.instances):
        if new.is_leaf(name):
            for pin, net in new.inputs(name):
                points.append((name, pin, net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output":
            points.append((None, port, port))

    changed = []
    new_registers = []
    for name, pin, net in points:
        if name is not None and name not in old.instances:
            if name not in new_registers:
                new_registers.append(name)
            changed.append((name, pin, net))
            continue
        if name is None:
            old_net = port = pin
        else:
            old_net = old.instances[name][1].get(pin)
            if old_net is None:
                raise ValueError(f"{name}/{pin} is not connected in the released netlist")
        if pin == "CLK" or pin.startswith("GCLK") or (name and SEQUENTIAL.match(new.instances[name][0]) and pin == "CLK"):
            if new.leaf_name(net) != old.leaf_name(old_net):
                raise ValueError(f"{name}/{pin}: the clock of a register changed, which this ECO does not handle")
            continue
        if new.simulate(net, functions, value) != old.simulate(old_net, functions, value):
            changed.append((name, pin, net))

    # functions that the released netlist has, by value
    known = {}
    for net in sorted(old.driver):
        if old.leaf_name(net) is None:
            signal = old.simulate(net, functions, value)
            if nondegenerate(signal):
                known.setdefault(signal, net)

    # where a leaf or a reused net is in the routed design
    def routed_net_of_leaf(leaf):
        kind, _, rest = leaf.partition(":")
        if kind == "port":
            port = rest
            loads = routed.loads.get(port, [])
            if len(loads) == 1 and routed.instances[loads[0][0]][0].startswith("BUF"):
                return routed.outputs(loads[0][0])[0][1]
            return port
        name, pin = leaf.rsplit("/", 1)
        if name in new_registers:
            return "eco_" + new.instances[name][1][pin].strip("_")
        if name not in routed.instances:
            raise ValueError(f"leaf {leaf} is not in the routed design")
        return routed.instances[name][1][pin]

    def routed_reuse(net):
        """The routed net with the function of a released net, if it survived."""
        if net not in routed.driver or net not in old.driver:
            return None
        if routed.driver[net][0] != old.driver[net][0]:
            return None
        return net

    def buffered_from(net, source):
        """True when a routed net is the source net through buffers alone."""
        while net != source:
            if net not in routed.driver:
                return False
            name, _ = routed.driver[net]
            cell = routed.instances[name][0]
            if not cell.startswith(("BUF", "HB")):
                return False
            net = routed.inputs(name)[0][1]
        return True

    cells = {}
    nets = {}
    connections = []
    rewires = []
    reused = {}

    def net_for(net, point_net=None):
        """The routed net that carries a new netlist's net, copying logic where
        needed."""
        if net in nets:
            return nets[net]
        leaf = new.leaf_name(net)
        if leaf is not None:
            nets[net] = routed_net_of_leaf(leaf)
            return nets[net]
        if CONSTANT.match(net):
            raise ValueError("a constant in a changed cone needs a tie cell, which this ECO does not place")
        signal = new.simulate(net, functions, value)
        if signal in known:
            target = routed_reuse(known[signal])
            if target is not None:
                if point_net is not None and buffered_from(point_net, target):
                    target = point_net
                reused[net] = target
                nets[net] = target
                return target
        name, pin = new.driver[net]
        cell = new.instances[name][0]
        created = "eco_" + net.strip("_")
        nets[net] = created
        cells["eco_" + name.strip("_")] = cell
        connections.append(("eco_" + name.strip("_"), pin, created))
        for input_pin, input_net in new.inputs(name):
            connections.append(("eco_" + name.strip("_"), input_pin, net_for(input_net, point_net)))
        return created

    for name, pin, net in changed:
        if name in new_registers:
            continue
        if name is None:
            raise ValueError(f"output port {pin} changed, which this ECO does not handle")
        current = routed.instances[name][1].get(pin)
        target = net_for(net, current)
        if target != current:
            rewires.append((name, pin, target))

    # new registers: scan twin, the clock and chain of the nearest flop on
    # the same clock root
    def clock_root(net):
        while net in routed.driver:
            name, _ = routed.driver[net]
            cell = routed.instances[name][0]
            if cell.startswith("ICG"):
                return "gate:" + name
            net = routed.inputs(name)[0][1]
        return "port:" + net

    registers = []
    for name in new_registers:
        cell, pins = new.instances[name]
        kind = KIT_CELL.sub("", cell)
        if kind not in SCAN_TWINS:
            raise ValueError(f"new register {name} is a {cell}, which has no scan twin here")
        twin = SCAN_TWINS[kind] + KIT_CELL.search(cell).group(0)
        clock = "port:" + pins["CLK"] if pins["CLK"] not in new.driver else None
        if clock is None:
            raise ValueError(f"new register {name} is on a gated clock, which this ECO does not handle")
        output = "eco_" + pins["QN"].strip("_")
        nets[pins["QN"]] = output
        d_net = net_for(pins["D"])
        registers.append({"name": name, "cell": twin, "d": d_net, "qn": output, "clock_port": pins["CLK"]})

    # placement hints: the mean place of the routed cells that a new cell
    # meets, repeated so that new cells pulled by new cells settle
    members = {}
    for inst, pin, net in connections:
        members.setdefault(net, set()).add(inst)
    for register in registers:
        members.setdefault(register["d"], set()).add(register["name"])
        members.setdefault(register["qn"], set()).add(register["name"])
    for name, pin, net in rewires:
        members.setdefault(net, set()).add(name)
    for net in list(members):
        for inst, _ in routed.loads.get(net, []):
            members[net].add(inst)
        if net in routed.driver:
            members[net].add(routed.driver[net][0])
    new_cells = set(cells) | {r["name"] for r in registers}
    hints = {}
    anchors = {}
    if args.near:
        for line in Path(args.near).read_text().splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or words[1] != "near" or words[0] not in new_cells or words[2] not in places:
                raise ValueError(f"{args.near}: cannot use '{line}'")
            anchors[words[0]] = places[words[2]]
    hints.update(anchors)
    # A wide net pulls only its driver, so that a cell that feeds one
    # register stays beside it rather than between the loads of its input.
    drivers = {}
    for inst, pin, net in connections:
        if macros[cells[inst]]["pins"].get(pin) == "OUTPUT":
            drivers[net] = inst
    for register in registers:
        drivers[register["qn"]] = register["name"]
    for net in members:
        if net in routed.driver and net not in drivers:
            drivers[net] = routed.driver[net][0]
    for _ in range(6):
        for cell in sorted(new_cells - set(anchors)):
            points_xy = []
            for net, insts in members.items():
                if cell in insts and (len(insts) <= WIDE_NET or drivers.get(net) == cell):
                    for other in insts:
                        if other == cell:
                            continue
                        if other in places:
                            points_xy.append(places[other])
                        elif other in hints:
                            points_xy.append(hints[other])
            if points_xy:
                hints[cell] = (sum(p[0] for p in points_xy) / len(points_xy),
                               sum(p[1] for p in points_xy) / len(points_xy))

    # clock, scan enable and chain place of each new register
    flops = [n for n, (c, _) in routed.instances.items() if c.startswith("SDF") and n in places]
    roots = {}
    for register in registers:
        hint = hints[register["name"]]
        candidates = []
        for flop in flops:
            pins = routed.instances[flop][1]
            clock_net = pins["CLK"]
            if clock_net not in roots:
                roots[clock_net] = clock_root(clock_net)
            if roots[clock_net] != "port:" + register["clock_port"]:
                continue
            chain_loads = [(i, p) for i, p in routed.loads.get(pins["QN"], [])]
            successors = []
            for inst, pin in chain_loads:
                probe_inst, probe_pin = inst, pin
                while routed.instances[probe_inst][0].startswith(("BUF", "HB")) and probe_pin == "A":
                    out = routed.outputs(probe_inst)[0][1]
                    loads = routed.loads.get(out, [])
                    if len(loads) != 1:
                        break
                    probe_inst, probe_pin = loads[0]
                if probe_pin == "SI":
                    successors.append((inst, pin, probe_inst))
            if len(successors) != 1:
                continue
            distance = abs(places[flop][0] - hint[0]) + abs(places[flop][1] - hint[1])
            candidates.append((distance, flop, successors[0]))
        if not candidates:
            raise ValueError(f"no flop on clock {register['clock_port']} to join for {register['name']}")
        _, sibling, (head_inst, head_pin, successor) = min(candidates)
        pins = routed.instances[sibling][1]
        register.update({"clock": pins["CLK"], "scan_enable": pins["SE"], "scan_in": pins["QN"],
                         "sibling": sibling, "chain_head": [head_inst, head_pin], "successor": successor})
        # later registers join after this one, not before
        routed.instances[register["name"]] = (register["cell"], {"CLK": pins["CLK"], "QN": register["qn"],
                                                                  "SE": pins["SE"]})
        places[register["name"]] = hint
        routed.loads.setdefault(register["qn"], []).append((head_inst, head_pin))
        routed.loads[pins["QN"]] = [l for l in routed.loads[pins["QN"]] if l != (head_inst, head_pin)]
        routed.loads[pins["QN"]].append((register["name"], "SI"))
        flops.append(register["name"])

    # database edits
    lines = ["# Generated by scripts/eco_patch.py from the two synthesized netlists and the",
             "# routed netlist; do not edit.",
             "set block [ord::get_db_block]",
             "set db [ord::get_db]",
             "proc eco_net {name} {",
             "  set block [ord::get_db_block]",
             "  set net [$block findNet $name]",
             "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }",
             "  return $net",
             "}",
             "proc eco_connect {inst pin net} {",
             "  set block [ord::get_db_block]",
             "  set iterm [[$block findInst $inst] findITerm $pin]",
             "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
             "  $iterm connect [eco_net $net]",
             "}"]
    # The database keeps the brackets of a flattened name escaped, as the
    # netlist's escaped identifiers give them.
    def tcl(text):
        return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"

    for name, cell in sorted(cells.items()):
        x, y = hints.get(name, (0, 0))
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl(name)}]")
        lines.append(f"$inst setLocation {int(x)} {int(y)}")
        lines.append("$inst setPlacementStatus PLACED")
    for register in registers:
        x, y = hints[register["name"]]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {register['cell']}] {tcl(register['name'])}]")
        lines.append(f"$inst setLocation {int(x)} {int(y)}")
        lines.append("$inst setPlacementStatus PLACED")
    for inst, pin, net in connections:
        lines.append(f"eco_connect {tcl(inst)} {pin} {tcl(net)}")
    for register in registers:
        name = tcl(register["name"])
        lines.append(f"eco_connect {name} D {tcl(register['d'])}")
        lines.append(f"eco_connect {name} QN {tcl(register['qn'])}")
        lines.append(f"eco_connect {name} CLK {tcl(register['clock'])}")
        lines.append(f"eco_connect {name} SE {tcl(register['scan_enable'])}")
        lines.append(f"eco_connect {name} SI {tcl(register['scan_in'])}")
        head_inst, head_pin = register["chain_head"]
        lines.append(f"eco_connect {tcl(head_inst)} {head_pin} {tcl(register['qn'])}")
    for name, pin, net in rewires:
        lines.append(f"eco_connect {tcl(name)} {pin} {tcl(net)}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    record = {
        "changed_points": [f"{n}/{p}" if n else p for n, p, _ in changed],
        "new_registers": registers,
        "cells_added": dict(sorted(cells.items())),
        "rewired_pins": [f"{n}/{p} -> {t}" for n, p, t in rewires],
        "reused_nets": dict(sorted(reused.items())),
        "hints": {k: [round(v[0]), round(v[1])] for k, v in sorted(hints.items())},
    }
    Path(args.record).write_text(json.dumps(record, indent=1) + "\n")
    print(f"changed points {len(changed)}, new registers {len(registers)}, logic cells copied {len(cells)}, "
          f"pins rewired {len(rewires)}, nets reused {len(reused)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
