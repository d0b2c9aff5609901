#!/usr/bin/env python3
"""Maps a gate-level change onto the spare banks of a routed layout and
writes the pin edits that the metal-only ECO routes."""

import argparse
import json
import sys

from def_reader import read_def, read_lef

# Bank cells that can take each gate, best first, with the pins that the
# gate's inputs go to. An input pin left out stays on the bank's tie-low
# net: an OAI21 with A2 low is a NAND2, an AOI22 with B1 and B2 low is a
# NAND2, an AOI22 with its pins paired is a NOR2, and an XOR2 with B low
# is a buffer.
FORMS = {
    "NAND2": [("nand2", [["A"], ["B"]]), ("oai21", [["A1"], ["B"]]), ("aoi22", [["A1"], ["A2"]])],
    "NOR2": [("nor2", [["A"], ["B"]]), ("aoi22", [["A1", "A2"], ["B1", "B2"]])],
    "INV": [("inv1", [["A"]]), ("inv2", [["A"]])],
    "OAI21": [("oai21", [["A1"], ["A2"], ["B"]])],
    "BUF": [("buf2", [["A"]]), ("xor2", [["A"]])],
}
OUTPUT = "Y"

# Scarce forms first, so that a plain NAND2 never takes the last OAI21
ORDER = ["OAI21", "NOR2", "NAND2", "BUF", "INV"]


def read_gates(path):
    nets, gates, flops, moves = {}, [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "net" and len(words) == 4:
            nets[words[1]] = (words[2], words[3])
        elif kind == "gate" and len(words) >= 4 and words[2] in FORMS:
            gates.append({"name": words[1], "type": words[2], "inputs": words[3:]})
        elif kind == "flop" and len(words) == 4:
            flops.append({"name": words[1], "d": words[2], "q": words[3]})
        elif kind == "move" and len(words) == 4:
            moves.append((words[1], words[2], words[3]))
        else:
            sys.exit(f"FAIL gates: {path}:{number}: cannot read '{line.strip()}'")
    return nets, gates, flops, moves


def assign(costs):
    """Columns of least total cost, one a row, for at most as many rows as
    columns (the Hungarian method)."""
    rows, columns = len(costs), len(costs[0])
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current = owner[column]
            delta = infinity
            step = 0
            for j in range(1, columns + 1):
                if not used[j]:
                    reduced = costs[current - 1][j - 1] - u[current] - v[j]
                    if reduced < least[j]:
                        least[j] = reduced
                        way[j] = column
                    if least[j] < delta:
                        delta = least[j]
                        step = j
            for j in range(columns + 1):
                if used[j]:
                    u[owner[j]] += delta
                    v[j] -= delta
                else:
                    least[j] -= delta
            column = step
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [0] * rows
    for j in range(1, columns + 1):
        if owner[j]:
            result[owner[j] - 1] = j - 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--edits", required=True, help="pin edits written here")
    parser.add_argument("--record", required=True, help="mapping table as JSON")
    parser.add_argument("--used", required=True, help="names of the spares used, one a line")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    pin_net = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            pin_net[(inst, pin)] = name

    def centre(inst):
        x, y = components[inst]["location"]
        width, height = macros[components[inst]["master"]]["size"]
        return x / units + width / 2, y / units + height / 2

    aliases, gates, flops, moves = read_gates(args.gates)
    existing = {}
    for alias, (inst, pin) in aliases.items():
        if (inst, pin) not in pin_net:
            sys.exit(f"FAIL gates: {inst}/{pin} of net {alias} is on no net of the base")
        existing[alias] = (pin_net[(inst, pin)], centre(inst))

    # Each gate's target: the mean place of the existing pins in its
    # fan-in, and for the gates that feed a moved pin, of that pin too
    driver = {gate["name"]: gate for gate in gates}
    flop_of = {flop["q"]: flop for flop in flops}

    def fan_in(name, seen):
        if name in existing:
            return [existing[name][1]]
        if name in seen:
            return []
        seen.add(name)
        if name in driver:
            return [point for source in driver[name]["inputs"] for point in fan_in(source, seen)]
        if name in flop_of:
            return fan_in(flop_of[name]["d"], seen)
        sys.exit(f"FAIL gates: net {name} has no driver")

    targets = {}
    for gate in gates:
        points = fan_in(gate["name"], set())
        points += [centre(inst) for inst, pin, net in moves if net == gate["name"]]
        targets[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for flop in flops:
        points = fan_in(flop["d"], set())
        targets[flop["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Free spares by kind
    spares = {}
    for inst, component in components.items():
        parts = inst.split("_")
        if len(parts) == 3 and parts[0] == "spare":
            spares.setdefault(parts[2], []).append(inst)

    def nearest(kind, target):
        best = None
        for inst in spares.get(kind, []):
            x, y = centre(inst)
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, inst)
        return best

    # Gates by scarcity of their forms, each type at the least total
    # distance. A stand-in form counts as FORM_PENALTY_UM farther away than
    # the plain one, being weaker or slower, so that a register's output
    # meets one input of a plain gate rather than a paired AOI22.
    FORM_PENALTY_UM = 10.0
    mapping = {}
    for gate_type in ORDER:
        same_type = sorted((g for g in gates if g["type"] == gate_type), key=lambda g: g["name"])
        if not same_type:
            continue
        options = []
        for rank, (kind, pins) in enumerate(FORMS[gate_type]):
            options += [(inst, kind, pins, rank) for inst in sorted(spares.get(kind, []))]
        if len(options) < len(same_type):
            sys.exit(f"FAIL spares: {len(same_type)} {gate_type} gates, {len(options)} free spares that can take them")
        costs = []
        for gate in same_type:
            target = targets[gate["name"]]
            costs.append([abs(centre(inst)[0] - target[0]) + abs(centre(inst)[1] - target[1]) + rank * FORM_PENALTY_UM
                          for inst, kind, pins, rank in options])
        for gate, column in zip(same_type, assign(costs)):
            inst, kind, pins, rank = options[column]
            spares[kind].remove(inst)
            x, y = centre(inst)
            target = targets[gate["name"]]
            mapping[gate["name"]] = {"spare": inst, "kind": kind, "type": gate_type, "pins": pins,
                                     "distance_um": round(abs(x - target[0]) + abs(y - target[1]), 2)}
    for flop in flops:
        found = nearest("flop", targets[flop["name"]])
        if found is None:
            sys.exit(f"FAIL spares: no free spare flop for {flop['name']}")
        spares["flop"].remove(found[1])
        mapping[flop["name"]] = {"spare": found[1], "kind": "flop", "type": "flop", "distance_um": round(found[0], 2)}
        # The flop's output net stays in its chain and takes the new loads.
        existing[flop["q"]] = (pin_net[(found[1], "QN")], centre(found[1]))

    def net_name(name):
        return existing[name][0] if name in existing else f"eco_{name}"

    edits = []
    for gate in gates:
        entry = mapping[gate["name"]]
        for source, pins in zip(gate["inputs"], entry["pins"]):
            for pin in pins:
                edits.append((entry["spare"], pin, net_name(source)))
        edits.append((entry["spare"], OUTPUT, net_name(gate["name"])))
    for flop in flops:
        edits.append((mapping[flop["name"]]["spare"], "D", net_name(flop["d"])))
    for inst, pin, net in moves:
        if (inst, pin) not in pin_net:
            sys.exit(f"FAIL gates: moved pin {inst}/{pin} is on no net of the base")
        edits.append((inst, pin, net_name(net)))

    with open(args.edits, "w") as handle:
        handle.write(f"# pin edits from {args.gates}, written by scripts/eco_spares.py\n")
        for inst, pin, net in edits:
            handle.write(f"connect {inst} {pin} {net}\n")
    with open(args.used, "w") as handle:
        handle.write("".join(f"{entry['spare']}\n" for entry in sorted(mapping.values(), key=lambda e: e["spare"])))
    with open(args.record, "w") as handle:
        json.dump({"mapping": mapping, "edits": len(edits)}, handle, indent=1, sort_keys=True)

    print(f"{'gate':14} {'type':6} {'spare':16} {'form':6} {'from target':>12}")
    for name, entry in mapping.items():
        print(f"{name:14} {entry['type']:6} {entry['spare']:16} {entry['kind']:6} {entry['distance_um']:9.2f} um")
    banks = sorted({entry["spare"].split("_")[1] for entry in mapping.values()})
    print(f"ECO {len(mapping)} spares used in banks {', '.join(banks)}; {len(edits)} pin edits")


if __name__ == "__main__":
    main()
