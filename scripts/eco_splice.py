"""Metal-only ECO on a routed DEF: pin moves, the router's scratch DEF, and the splice."""

import argparse
import json
import re
import sys
from pathlib import Path

from def_wiring import (DefFile, Net, Technology, Wiring, item_rect, item_text, piece_items,
                        read_rules, statements, touches, transform, unescape)

PAIRS_PER_LINE = 6

# A wire that takes a branch stands in the router's session as a pin over
# its middle part, clear of the vias at its ends by JOIN_END and of the
# ends' metal by JOIN_GAP, so that the router lands the branch on it
# without meeting the rest of the net. Its ends stay with the held net.
JOIN_END = 60
JOIN_GAP = 50
JOIN_LENGTH = 2 * (JOIN_END + JOIN_GAP) + 80


# design

class Design:
    def __init__(self, def_path, lef_paths):
        self.text = DefFile(def_path)
        self.technology = Technology(lef_paths, self.text.units)
        self.technology.add_def_vias([s for s, _, _ in statements(self.text.body("VIAS"))])
        self.rules = read_rules([s for s, _, _ in statements(self.text.body("NONDEFAULTRULES"))])
        self.components = {}
        for statement, _, _ in statements(self.text.body("COMPONENTS")):
            words = statement.split()
            if words[0] != "-":
                continue
            place = None
            for state in ("PLACED", "FIXED", "COVER"):
                if state in words:
                    index = words.index(state)
                    place = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
            self.components[words[1]] = (words[2], place)
        self.io_pins = {}
        for statement, _, _ in statements(self.text.body("PINS")):
            self.io_pins.update(read_io_pin(statement))
        self.nets = {}
        self.order = []
        base = self.text.sections["NETS"][0] + 1
        for statement, first, last in statements(self.text.body("NETS")):
            net = Net(statement)
            net.lines = (base + first, base + last)
            self.nets[net.name] = net
            self.order.append(net.name)
        self.net_of = {}
        for name, net in self.nets.items():
            for pin in net.connections:
                self.net_of[pin] = name
        self.component_names = {unescape(name): name for name in self.components}
        self.net_names = {unescape(name): name for name in self.nets}
        self.special_names = {unescape(s.split()[1]) for s, _, _ in statements(self.text.body("SPECIALNETS"))
                              if s.startswith("-")}

    def items(self, net):
        found = []
        for piece in net.pieces:
            found.extend(piece_items(piece, self.technology))
        return found

    def pin_shapes(self, pin):
        """Rectangles of a pin of a net on their layers, in DEF units."""
        instance, name = pin
        if instance == "PIN":
            return self.io_pins.get(name, [])
        master, place = self.components[instance]
        macro = self.technology.macros[master]
        if place is None:
            return []
        location, orientation = place
        return [(layer, transform(rect, orientation, macro["size"], location))
                for layer, rect in macro["pins"].get(name, [])]

    def pin_centre(self, pin):
        shapes = self.pin_shapes(pin)
        if not shapes:
            raise ValueError(f"pin {pin[0]} {pin[1]} has no shape in the LEFs and DEF")
        return ((min(r[0] for _, r in shapes) + max(r[2] for _, r in shapes)) / 2,
                (min(r[1] for _, r in shapes) + max(r[3] for _, r in shapes)) / 2)


def read_io_pin(statement):
    words = statement.split()
    if words[0] != "-":
        return {}
    shapes = []
    place = None
    for index, word in enumerate(words):
        if word == "LAYER":
            values = [int(value) for value in words[index + 3:index + 10] if re.fullmatch(r"-?\d+", value)][:4]
            shapes.append((words[index + 1], values))
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            place = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
    if place is None:
        return {words[1]: []}
    location, orientation = place
    return {words[1]: [(layer, transform(rect, orientation, (0, 0), location)) for layer, rect in shapes]}


def held_layers(technology, lowest):
    """Routing layers from the lowest held one up, and the cut layers above
    the one below it."""
    start = technology.index[lowest]
    layers = {layer for layer in technology.layers[start:] if technology.kind[layer] in ("ROUTING", "CUT")}
    below = technology.layers[start - 1]
    if technology.kind[below] == "CUT":
        layers.add(below)
    return layers


def on_held(item, technology, held):
    """True for a wire or patch on a held layer, or a via through a held cut."""
    if item[0] == "via":
        return technology.via_layers(item[1])[1] in held
    return item[1] in held


# edits

def read_edits(path, design):
    """Pin moves of the edits file, in order, with names as the DEF spells them."""
    moves = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split() if not line.lstrip().startswith("#") else []
        if not words:
            continue
        if words[0] != "connect" or len(words) != 4:
            raise ValueError(f"{path}:{number}: expected 'connect INSTANCE PIN NET', got '{line.strip()}'")
        instance = design.component_names.get(unescape(words[1]))
        if instance is None:
            raise ValueError(f"{path}:{number}: no component {words[1]}")
        master = design.components[instance][0]
        if words[2] not in design.technology.macros[master]["pins"]:
            raise ValueError(f"{path}:{number}: {master} has no pin {words[2]}")
        if unescape(words[3]) in design.special_names:
            raise ValueError(f"{path}:{number}: {words[3]} is a supply net, which a metal-only ECO does not rewire")
        net = design.net_names.get(unescape(words[3]), words[3])
        moves.append(((instance, words[2]), net, number))
    return moves


def nearest(design, pin, candidates):
    x, y = design.pin_centre(pin)
    return min(candidates, key=lambda other: (abs(design.pin_centre(other)[0] - x)
                                              + abs(design.pin_centre(other)[1] - y), other))


def plan_edits(design, moves, held_from, join_layers, reroute=()):
    """Pins of every net after the edits, the shapes that each cut net
    keeps, the class of each changed net and the branches to route."""
    technology = design.technology
    held = held_layers(technology, held_from)
    members = {name: list(net.connections) for name, net in design.nets.items()}
    # pin moves
    gained = {}
    lost = {}
    for pin, target, number in moves:
        source = design.net_of.get(pin)
        if source == target:
            print(f"edit line {number}: {pin[0]} {pin[1]} is already on {target}")
            continue
        if source is not None:
            members[source].remove(pin)
            if pin in gained.get(source, []):
                gained[source].remove(pin)
            else:
                lost.setdefault(source, []).append(pin)
        members.setdefault(target, [])
        members[target].append(pin)
        if pin in lost.get(target, []):
            lost[target].remove(pin)
        else:
            gained.setdefault(target, []).append(pin)
        design.net_of[pin] = target

    # nets that lose pins
    new_nets = sorted(name for name in members if name not in design.nets)
    routing = {}
    classes = {"new": new_nets, "joined": [], "cut": [], "rerouted": [], "emptied": []}
    cut_notes = {}
    for name in sorted(lost):
        if not lost[name] or name in new_nets:
            continue
        net = design.nets[name]
        items = design.items(net)
        remaining = [pin for pin in members[name] if pin in net.connections]
        if len(remaining) < 2:
            if any(on_held(item, technology, held) for item in items):
                raise ValueError(f"net {name} keeps one of its pins and has wiring on {held_from} or above")
            routing[name] = None
            classes["rerouted" if len(members[name]) > 1 else "emptied"].append(name)
            continue
        # The net's own wiring must first be traced from pin to pin with
        # nothing left over, or the pruning below is not trusted.
        wiring = Wiring(items, technology)
        before = {pin: wiring.pin_items(design.pin_shapes(pin)) for pin in net.connections}
        whole = wiring.keep_for(before)
        kept = None
        if whole is not None and all(number in whole for number, item in enumerate(items) if item[0] != "patch"):
            after = {pin: numbers for pin, numbers in before.items() if pin in remaining}
            kept = wiring.keep_for(after, held_stub(wiring, technology, held))
            plain = wiring.keep_for(after)
            # Wiring that passes over a pin on its way between two others
            # cannot be cut back from it.
            if kept is not None and any(before[pin] & kept for pin in lost[name]):
                kept = None
        if name in reroute:
            kept = None
        if kept is not None:
            gone = [items[number] for number in range(len(items)) if number not in kept]
            if any(on_held(item, technology, held) for item in gone):
                raise ValueError(f"net {name}: the branch to the pin that leaves would lose wiring on {held_from} or above")
            routing[name] = [number in kept for number in range(len(items))]
            classes["cut"].append(name)
            cut_notes[name] = {"shapes_removed": len(gone),
                               "wire_removed_um": round(sum(wire_length(item) for item in gone) / design.text.units, 3),
                               "stub_shapes_kept": len(kept - plain) if plain is not None else None,
                               "over_pins": over_pins(design, wiring, kept, lost[name])}
        else:
            if any(on_held(item, technology, held) for item in items):
                raise ValueError(f"net {name}: its wiring cannot be cut back from the pins that leave, and it has "
                                 f"wiring on {held_from} or above, so it cannot be routed anew")
            routing[name] = None
            classes["rerouted"].append(name)

    # Each new pin of a joined net gets a branch to the nearest wire of the
    # net on the layers that the ECO routes, or to the nearest pin where
    # the net has no such wire. In the router's session that wire stands
    # as a pin of the branch.
    branches = {}
    for name in sorted(gained):
        if name in new_nets or name in classes["rerouted"] or not gained[name]:
            continue
        existing = [pin for pin in members[name] if pin not in gained[name]]
        if not existing:
            if any(on_held(item, technology, held) for item in design.items(design.nets[name])):
                raise ValueError(f"net {name} had no pins and has wiring on {held_from} or above")
            routing[name] = None
            classes["rerouted"].append(name)
            continue
        classes["joined"].append(name)
        net = design.nets[name]
        items = design.items(net)
        keep = kept_flags(routing, name, len(items))
        wiring = Wiring(items, technology)
        on_pins = set()
        for pin in net.connections:
            on_pins |= wiring.pin_items(design.pin_shapes(pin))
        wires = [number for number, item in enumerate(items)
                 if item[0] == "wire" and keep[number] and item[1] in join_layers
                 and wire_length(item) >= JOIN_LENGTH and number not in on_pins]
        for pin in gained[name]:
            if wires:
                number = min(wires, key=lambda n: (distance(design.pin_centre(pin), items[n]), n))
                target = ("wire", number)
            else:
                target = ("pin", nearest(design, pin, existing))
            branches.setdefault((name, target), []).append(pin)
    branch_nets = {}
    for number, ((name, target), pins) in enumerate(sorted(branches.items(), key=lambda entry: str(entry[0]))):
        entry = {"net": name, "pins": [list(p) for p in pins]}
        if target[0] == "pin":
            entry["anchor"] = list(target[1])
        else:
            item = design.items(design.nets[name])[target[1]]
            rect = item_rect(item, design.nets[name], technology, design.rules)
            entry["join"] = {"layer": item[1], "shape": target[1], "text": item_text(item, technology),
                             "rect": list(rect), "pin": list(join_parts(rect, item[2][1] == item[3][1])[1])}
        branch_nets[f"eco_branch_{number}"] = entry
    return members, routing, classes, branch_nets, cut_notes


def kept_flags(routing, name, count):
    """Which shapes of a net's wiring stay: all of an untouched net, none of
    a net whose wiring goes."""
    if name not in routing:
        return [True] * count
    if routing[name] is None:
        return [False] * count
    return routing[name]


def distance(point, item):
    """Distance from a point to the nearest point of a wire."""
    (xa, ya), (xb, yb) = item[2], item[3]
    x = min(max(point[0], min(xa, xb)), max(xa, xb))
    y = min(max(point[1], min(ya, yb)), max(ya, yb))
    return abs(x - point[0]) + abs(y - point[1])


def over_pins(design, wiring, kept, pins):
    """Pins that leave a net whose kept wiring still runs over them on the
    next layer up. The router may find no way into such a pin; the net is
    then routed anew with --reroute."""
    found = []
    technology = design.technology
    for pin in pins:
        for layer, rect in design.pin_shapes(pin):
            if technology.kind.get(layer) != "ROUTING" or technology.index[layer] + 2 >= len(technology.layers):
                continue
            above = technology.layers[technology.index[layer] + 2]
            if any(touches((above, rect), wiring.items[number], technology) for number in kept
                   if wiring.items[number][0] == "wire"):
                found.append(f"{pin[0]}/{pin[1]}")
                break
    return found


def held_stub(wiring, technology, held):
    """Shapes that a cut leaves in place: those on the held layers, and the
    wires and patches on which a held via lands from below. A dead branch
    that climbs to the held layers then stays as a stub from there up, and
    the stub's lowest via keeps the metal it stood on."""
    fixed = {number for number, item in enumerate(wiring.items) if on_held(item, technology, held)}
    for number in list(fixed):
        item = wiring.items[number]
        if item[0] != "via":
            continue
        bottom = technology.via_layers(item[1])[0]
        if bottom in held:
            continue
        for other in wiring.points.get((bottom,) + item[2], ()):
            if wiring.items[other][0] != "via":
                fixed.add(other)
    return fixed


def wire_length(item):
    if item[0] != "wire":
        return 0
    return abs(item[3][0] - item[2][0]) + abs(item[3][1] - item[2][1])


# writing

def connection_lines(name, pins, attributes):
    pairs = [f"( {instance} {pin} )" for instance, pin in pins]
    lines = []
    for start in range(0, max(len(pairs), 1), PAIRS_PER_LINE):
        lines.append(" ".join(pairs[start:start + PAIRS_PER_LINE]))
    lines[0] = f"    - {name} {lines[0]}".rstrip()
    for index in range(1, len(lines)):
        lines[index] = "      " + lines[index]
    if attributes:
        lines[-1] += " " + attributes
    return lines


def net_statement(name, pins, attributes, pieces, status="ROUTED"):
    lines = connection_lines(name, pins, attributes)
    for index, piece in enumerate(pieces):
        lines.append(f"      {'+ ' + status if index == 0 else 'NEW'} {piece}")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


def kept_pieces(design, net, keep):
    """The pieces of a net's routing that keep all their shapes, as written,
    and the kept shapes of the others one by one."""
    pieces = []
    index = 0
    for piece in net.pieces:
        items = piece_items(piece, design.technology)
        flags = keep[index:index + len(items)]
        index += len(items)
        if all(flags):
            pieces.append(piece)
        else:
            pieces.extend(item_text(item, design.technology) for item, flag in zip(items, flags) if flag)
    return pieces


def special_pieces(design, net, items):
    """Shapes as special wiring: wires and patches as paths of their own
    width with flush ends, vias as they are."""
    pieces = []
    for item in items:
        if item[0] == "via":
            bottom = design.technology.via_layers(item[1])[0]
            pieces.append(f"{bottom} 0 ( {item[2][0]} {item[2][1]} ) {item[1]}")
        else:
            pieces.append(rect_piece(item[1], item_rect(item, net, design.technology, design.rules)))
    return pieces


def rect_piece(layer, rect):
    """A rectangle as a path of special wiring with flush ends."""
    x1, y1, x2, y2 = rect
    if y2 - y1 <= x2 - x1 and (y2 - y1) % 2 == 0:
        middle = (y1 + y2) // 2
        return f"{layer} {y2 - y1} ( {x1} {middle} ) ( {x2} {middle} )"
    if (x2 - x1) % 2 == 0:
        middle = (x1 + x2) // 2
        return f"{layer} {x2 - x1} ( {middle} {y1} ) ( {middle} {y2} )"
    if (y2 - y1) % 2 == 0:
        middle = (y1 + y2) // 2
        return f"{layer} {y2 - y1} ( {x1} {middle} ) ( {x2} {middle} )"
    raise ValueError(f"shape {rect} on {layer} has an odd size both ways")


def join_parts(rect, horizontal):
    """A wire that takes a branch, split into its two ends, which stay with
    the net, and the middle part, which stands as the branch's pin."""
    x1, y1, x2, y2 = rect
    low, high = (x1, x2) if horizontal else (y1, y2)
    cuts = (low + JOIN_END, low + JOIN_END + JOIN_GAP, high - JOIN_END - JOIN_GAP, high - JOIN_END)
    if horizontal:
        return [(x1, y1, cuts[0], y2), (cuts[3], y1, x2, y2)], (cuts[1], y1, cuts[2], y2)
    return [(x1, y1, x2, cuts[0]), (x1, cuts[3], x2, y2)], (x1, cuts[1], x2, cuts[2])


def use_attribute(attributes):
    match = re.search(r"\+\s*USE\s+\S+", attributes)
    return match.group(0) if match else ""


def replace_section(lines, design, section, header, body):
    first, last = design.text.sections[section]
    return lines[:first] + [header] + body + lines[last:]


def prepare(args):
    """Applies the edits to the NETS section and cuts back the nets that
    lose pins, then writes the scratch DEF, in which only the nets to route
    are regular nets, without wiring, and every other net is special."""
    design = Design(args.base, args.lef)
    moves = read_edits(args.edits, design)
    low, high = args.route_layers.split("-")
    technology = design.technology
    join_layers = [layer for layer in technology.layers[technology.index[low]:technology.index[high] + 1]
                   if technology.kind[layer] == "ROUTING"]
    if technology.index[high] >= technology.index[args.held_from]:
        raise ValueError(f"routing layers {args.route_layers} reach the held layer {args.held_from}")
    members, routing, classes, branch_nets, cut_notes = plan_edits(design, moves, args.held_from, join_layers,
                                                                   {design.net_names.get(unescape(name), name)
                                                                    for name in args.reroute})
    changed = set(routing) | set(classes["joined"]) | set(classes["new"])
    for name, net in design.nets.items():
        if members[name] != net.connections:
            changed.add(name)

    # edited DEF: new pins, pruned wiring, new nets without wiring
    statements_out = {}
    for name in sorted(changed):
        if name in classes["new"]:
            statements_out[name] = net_statement(name, members[name], "+ USE SIGNAL", [])
            continue
        net = design.nets[name]
        if name in routing:
            pieces = [] if routing[name] is None else kept_pieces(design, net, routing[name])
        else:
            pieces = net.pieces
        statements_out[name] = net_statement(name, members[name], net.attributes, pieces, net.status or "ROUTED")
    body = []
    lines = design.text.lines
    first, last = design.text.sections["NETS"]
    for name in design.order:
        net = design.nets[name]
        if name in statements_out:
            body.append(statements_out[name])
        else:
            body.extend(lines[net.lines[0]:net.lines[1] + 1])
    for name in classes["new"]:
        body.append(statements_out[name])
    count = len(design.order) + len(classes["new"])
    edited = replace_section(lines, design, "NETS", f"NETS {count} ;\n", body)
    Path(args.edited).write_text("".join(edited))

    # scratch DEF: held nets as special wiring, the nets to route without
    # A joined net's anchor pins and new pins belong to its branch nets
    # here, and a wire that takes a branch is left out of its wiring.
    branch_pins = {}
    join_wires = {}
    for branch, entry in branch_nets.items():
        pins = branch_pins.setdefault(entry["net"], set())
        pins.update(tuple(pin) for pin in entry["pins"])
        if "anchor" in entry:
            pins.add(tuple(entry["anchor"]))
        else:
            join_wires.setdefault(entry["net"], set()).add(entry["join"]["shape"])
    routed_whole = set(classes["new"]) | set(classes["rerouted"])
    special = [line for line in design.text.body("SPECIALNETS")]
    special_count = int(lines[design.text.sections["SPECIALNETS"][0]].split()[1]) if "SPECIALNETS" in design.text.sections else 0
    regular = []
    for name in design.order + classes["new"]:
        if name in routed_whole:
            use = use_attribute(design.nets[name].attributes) if name in design.nets else "+ USE SIGNAL"
            regular.append(net_statement(name, members[name], use, []))
            continue
        net = design.nets[name]
        items = design.items(net)
        keep = kept_flags(routing, name, len(items))
        skip = join_wires.get(name, set())
        held_items = [item for number, item in enumerate(items) if keep[number] and number not in skip]
        pieces = special_pieces(design, net, held_items)
        for number in sorted(skip):
            ends, _ = join_parts(item_rect(items[number], net, technology, design.rules), items[number][2][1] == items[number][3][1])
            pieces.extend(rect_piece(items[number][1], rect) for rect in ends)
        pins = [pin for pin in members[name] if pin not in branch_pins.get(name, set())]
        special.append(net_statement(name, pins, use_attribute(net.attributes), pieces))
        special_count += 1
    join_pins = []
    for branch, entry in branch_nets.items():
        if "anchor" in entry:
            first_pin = [tuple(entry["anchor"])]
        else:
            first_pin = [("PIN", f"{branch}_join")]
            x1, y1, x2, y2 = entry["join"]["pin"]
            join_pins.append(f"    - {branch}_join + NET {branch} + DIRECTION INPUT + USE SIGNAL\n"
                             f"      + PORT\n        + LAYER {entry['join']['layer']} ( 0 0 ) ( {x2 - x1} {y2 - y1} )\n"
                             f"        + FIXED ( {x1} {y1} ) N ;\n")
        regular.append(net_statement(branch, first_pin + [tuple(pin) for pin in entry["pins"]], "+ USE SIGNAL", []))
    scratch = list(lines)
    scratch = replace_section(scratch, design, "NETS", f"NETS {len(regular)} ;\n", regular)
    if "SPECIALNETS" in design.text.sections:
        scratch = replace_section(scratch, design, "SPECIALNETS", f"SPECIALNETS {special_count} ;\n", special)
    else:
        first = design.text.sections["NETS"][0]
        scratch = scratch[:first] + [f"SPECIALNETS {special_count} ;\n"] + special + ["END SPECIALNETS\n"] + scratch[first:]
    if join_pins:
        if "PINS" not in design.text.sections:
            raise ValueError("the base DEF has no PINS section to take the pins of the branches")
        first, last = design.text.sections["PINS"]
        count = int(lines[first].split()[1]) + len(join_pins)
        scratch = scratch[:first] + [f"PINS {count} ;\n"] + scratch[first + 1:last] + join_pins + scratch[last:]
    Path(args.scratch).write_text("".join(scratch))

    plan = {"base": str(args.base), "edits": str(args.edits), "held_from": args.held_from,
            "route_layers": args.route_layers,
            "moves": [[pin[0], pin[1], net] for pin, net, _ in moves],
            "classes": classes, "branches": branch_nets, "cut": cut_notes,
            "routed": sorted(routed_whole) + sorted(branch_nets)}
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    for kind in ("new", "joined", "cut", "rerouted", "emptied"):
        print(f"{kind} nets: {len(classes[kind])} {' '.join(classes[kind])}".rstrip())
    for name, note in cut_notes.items():
        if note["over_pins"]:
            print(f"net {name} still runs over {' '.join(note['over_pins'])}, which it leaves")
    print(f"nets to route: {len(plan['routed'])}, branches: {len(branch_nets)}")
    return 0


# splice

def splice(args):
    """Adds the wiring of the routed scratch DEF to the edited DEF. Nothing
    outside NETS changes, but for vias that the router defines itself."""
    plan = json.loads(Path(args.plan).read_text())
    edited = DefFile(args.edited)
    routed = DefFile(args.routed)
    technology = Technology(args.lef, edited.units)
    technology.add_def_vias([s for s, _, _ in statements(edited.body("VIAS"))])
    known_vias = set(technology.vias)
    routed_vias = {}
    for statement, _, _ in statements(routed.body("VIAS")):
        words = statement.split()
        if words[0] == "-":
            routed_vias[words[1]] = statement
    technology.add_def_vias(list(routed_vias.values()))

    wanted = {unescape(name) for name in plan["routed"]}
    new_wiring = {}
    for statement, _, _ in statements(routed.body("NETS")):
        net = Net(statement)
        name = unescape(net.name)
        if name in wanted:
            new_wiring[name] = net
    missing = sorted(wanted - set(new_wiring))
    if missing:
        raise ValueError(f"the routed scratch DEF lacks nets {' '.join(missing)}")

    additions = {}
    for name in plan["classes"]["new"] + plan["classes"]["rerouted"]:
        additions.setdefault(unescape(name), []).extend(new_wiring[unescape(name)].pieces)
    # On a wire that took a branch, the router may draw wire of its own
    # over the pin that stood for it. That metal is the net's already.
    for branch, entry in plan["branches"].items():
        pieces = new_wiring[branch].pieces
        if "join" in entry:
            pieces = [piece for piece in pieces if not over_join(piece, entry["join"], technology)]
        additions.setdefault(unescape(entry["net"]), []).extend(pieces)
    unrouted = sorted(name for name in wanted if not new_wiring[name].pieces)
    if unrouted:
        raise ValueError(f"the router left nets {' '.join(unrouted)} without wiring")
    used_vias = set()
    for pieces in additions.values():
        for piece in pieces:
            for item in piece_items(piece, technology):
                if item[0] == "via":
                    used_vias.add(item[1])
    extra_vias = sorted(via for via in used_vias if via not in known_vias)

    lines = edited.lines
    first, last = edited.sections["NETS"]
    body = []
    names = {}
    for statement, start, end in statements(lines[first + 1:last]):
        net_name = statement.split()[1]
        name = unescape(net_name)
        if name not in additions:
            body.extend(lines[first + 1 + start:first + 1 + end + 1])
            continue
        net = Net(statement)
        pieces = net.pieces + additions[name]
        body.append(net_statement(net.name, net.connections, net.attributes, pieces, net.status or "ROUTED"))
        names[name] = True
    absent = sorted(set(additions) - set(names))
    if absent:
        raise ValueError(f"the edited DEF lacks nets {' '.join(absent)}")
    result = lines[:first + 1] + body + lines[last:]
    if extra_vias:
        if "VIAS" not in edited.sections:
            raise ValueError(f"the router used vias {' '.join(extra_vias)} and the DEF has no VIAS section")
        via_first, via_last = edited.sections["VIAS"]
        count = int(lines[via_first].split()[1]) + len(extra_vias)
        added = [f"    {routed_vias[via]}\n" for via in extra_vias]
        result = result[:via_first] + [f"VIAS {count} ;\n"] + result[via_first + 1:via_last] + added + result[via_last:]
    Path(args.output).write_text("".join(result))
    print(f"spliced wiring into {len(additions)} nets, {sum(len(p) for p in additions.values())} pieces, "
          f"new via definitions: {len(extra_vias)}")
    return 0


def over_join(piece, join, technology):
    items = piece_items(piece, technology)
    if len(items) != 1 or items[0][0] == "via" or items[0][1] != join["layer"]:
        return False
    item = items[0]
    x1, y1, x2, y2 = join["rect"]
    points = [item[2], item[3]] if item[0] == "wire" else [
        (item[2][0] + item[3][0], item[2][1] + item[3][1]), (item[2][0] + item[3][2], item[2][1] + item[3][3])]
    return all(x1 <= x <= x2 and y1 <= y <= y2 for x, y in points)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="apply the edits and write the scratch DEF")
    step.add_argument("--base", required=True, help="routed DEF of the base")
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--edits", required=True, help="lines 'connect INSTANCE PIN NET'")
    step.add_argument("--held-from", default="M6", help="lowest layer whose wiring must not change")
    step.add_argument("--route-layers", default="M2-M5", help="layers on which the router adds wiring")
    step.add_argument("--reroute", nargs="*", default=[],
                      help="nets that lose pins and are routed anew rather than cut back")
    step.add_argument("--edited", required=True, help="DEF with the edits and without the new wiring")
    step.add_argument("--scratch", required=True, help="DEF for the router's session")
    step.add_argument("--plan", required=True, help="JSON record of the nets and their classes")
    step = steps.add_parser("splice", help="add the router's wiring to the edited DEF")
    step.add_argument("--plan", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--edited", required=True)
    step.add_argument("--routed", required=True, help="DEF that the router wrote from the scratch session")
    step.add_argument("--output", required=True)
    args = parser.parse_args(argv)
    try:
        return prepare(args) if args.step == "prepare" else splice(args)
    except ValueError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
