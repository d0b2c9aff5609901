#!/usr/bin/env python3
"""Supply shapes added to a routed top against its base (design review H3).

Passes when the new top's COMPONENTS, PINS, NETS and BLOCKAGES equal the
base's, no special wire or via of the base is missing or moved, every added
special shape lies wholly inside a partition's outline on each of its
layers, and no added shape overlaps or touches a shape of another net on its
layer (signal wires and vias, and the other supply net's shapes), nor comes
nearer than the layer's spacing on a routing layer, no added wire comes
nearer than that to a wire of the base on its layer, of any net, and every
added via's part on the partition's pin layer lies on a pin of its net. Prints what was added
by partition, net and layer, and the nearest shape of another net."""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])

from def_wiring import DefFile, Net, Technology, item_rect, piece_items, read_rules, statements  # noqa: E402

SECTIONS_EQUAL = ("COMPONENTS", "PINS", "NETS", "BLOCKAGES")
# spacing of wide wires on the routing layers that the added shapes use (um)
SPACING = {"M6": 0.072, "M7": 0.072, "M8": 0.080}


def lef_vias(paths):
    """Fixed vias of the LEFs: name -> [(layer, rect)] in database units."""
    vias = {}
    for path in paths:
        name = None
        layer = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2 and name is None:
                name = words[1]
                vias[name] = []
            elif name is not None and words[0] == "END" and words[1:2] == [name]:
                name = None
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                values = [int(round(float(v) * 1000)) for v in words[1:5]]
                vias[name].append((layer, tuple(values)))
    return vias


def def_vias(via_statements):
    """Vias of a DEF's VIAS section: name -> [(layer, rect)]."""
    vias = {}
    for statement in via_statements:
        words = statement.replace(";", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            def values(key, count):
                index = words.index(key)
                return [words[index + 1 + k] for k in range(count)]
            cut_x, cut_y = (int(v) for v in values("CUTSIZE", 2))
            bottom, cut, top = values("LAYERS", 3)
            space_x, space_y = (int(v) for v in values("CUTSPACING", 2))
            bx, by, tx, ty = (int(v) for v in values("ENCLOSURE", 4))
            rows, cols = (int(v) for v in values("ROWCOL", 2)) if "ROWCOL" in words else (1, 1)
            if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
                raise ValueError(f"via {name}: ORIGIN, OFFSET and PATTERN are not read")
            width = cols * cut_x + (cols - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            shapes.append((bottom, (-width // 2 - bx, -height // 2 - by, width // 2 + bx, height // 2 + by)))
            shapes.append((top, (-width // 2 - tx, -height // 2 - ty, width // 2 + tx, height // 2 + ty)))
            shapes.append((cut, (-width // 2, -height // 2, width // 2, height // 2)))
        else:
            for match in re.finditer(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                layer = match.group(1)
                x1, y1, x2, y2 = (int(match.group(k)) for k in range(2, 6))
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        vias[name] = shapes
    return vias


def moved(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


SPECIAL_WIRE = re.compile(r"^(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)$")
SPECIAL_VIA = re.compile(r"^(\S+)\s+\d+(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$")


def special_shapes(design):
    """Special wires and vias by net: set of ('wire', layer, width, p1, p2)
    and ('via', name, x, y)."""
    shapes = defaultdict(set)
    for text, _, _ in statements(design.body("SPECIALNETS")):
        body = text.rstrip(";").strip()
        name = body.split()[1]
        for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", body)[1:]:
            piece = piece.strip()
            if not piece:
                continue
            piece = re.sub(r"\s+\+\s+(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN)\b.*$", "", piece)
            match = SPECIAL_WIRE.match(piece)
            if match:
                layer, width, x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                shapes[name].add(("wire", layer, int(width), (x1, y1), (x2, y2)))
                continue
            match = SPECIAL_VIA.match(piece)
            if match:
                _, x, y, via = match.groups()
                shapes[name].add(("via", via, int(x), int(y)))
                continue
            raise ValueError(f"special net {name}: unread piece '{piece}'")
    return shapes


def shape_rects(shape, vias):
    """(layer, rect) of a special shape on every layer."""
    if shape[0] == "wire":
        _, layer, width, (x1, y1), (x2, y2) = shape
        half = width // 2
        if x1 == x2:
            return [(layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2)))]
        if y1 == y2:
            return [(layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half))]
        raise ValueError(f"diagonal special wire {shape}")
    _, via, x, y = shape
    if via not in vias:
        raise ValueError(f"unknown via {via}")
    return [(layer, moved(rect, x, y)) for layer, rect in vias[via]]


def outlines(design, technology, macro):
    """Outlines of the placed instances of a macro, by instance name."""
    width, height = technology.macros[macro]["size"]
    found = {}
    for text, _, _ in statements(design.body("COMPONENTS")):
        words = text.split()
        if len(words) >= 3 and words[2] == macro:
            index = words.index("(")
            x, y = int(words[index + 1]), int(words[index + 2])
            orientation = words[index + 4]
            if orientation != "N":
                raise ValueError(f"{words[1]}: orientation {orientation}")
            found[words[1]] = (x, y, x + width, y + height)
    return found


def inside(rect, box):
    return box[0] <= rect[0] and rect[2] <= box[2] and box[1] <= rect[1] and rect[3] <= box[3]


def gap(a, b):
    """Distance between two rectangles, negative or zero when they touch."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx <= 0 and dy <= 0:
        return max(dx, dy)
    return (max(dx, 0) ** 2 + max(dy, 0) ** 2) ** 0.5


def signal_rects(design, technology, vias, layers):
    """(net, layer, rect) of every signal wire and via on the given layers."""
    technology.add_def_vias(list(s for s, _, _ in statements(design.body("VIAS"))))
    rules = read_rules([s for s, _, _ in statements(design.body("NONDEFAULTRULES"))])
    found = []
    for text, _, _ in statements(design.body("NETS")):
        net = Net(text)
        for piece in net.pieces:
            for item in piece_items(piece, technology):
                if item[0] == "via":
                    for layer, rect in vias[item[1]]:
                        if layer in layers:
                            found.append((net.name, layer, moved(rect, *item[2])))
                elif item[1] in layers:
                    found.append((net.name, item[1], item_rect(item, net, technology, rules)))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF before the step")
    parser.add_argument("--new", required=True, help="routed DEF after the step")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and partition LEFs")
    parser.add_argument("--macro", default="ssbtx_part", help="cell whose outlines hold the added shapes")
    args = parser.parse_args(argv)

    technology = Technology(args.lef)
    base = DefFile(args.base)
    new = DefFile(args.new)
    failures = []

    for section in SECTIONS_EQUAL:
        if base.section_text(section) != new.section_text(section):
            failures.append(f"{section} differs from the base")
        else:
            print(f"{section}: equal to the base ({len(base.body(section))} lines)")

    vias = lef_vias(args.lef)
    vias.update(def_vias([s for s, _, _ in statements(base.body("VIAS"))]))
    new_vias = def_vias([s for s, _, _ in statements(new.body("VIAS"))])
    for name, shapes in new_vias.items():
        if name in vias and vias[name] != shapes:
            failures.append(f"via {name} is defined otherwise than in the base")
        vias[name] = shapes

    base_shapes = special_shapes(base)
    new_shapes = special_shapes(new)
    boxes = outlines(new, technology, args.macro)
    if outlines(base, technology, args.macro) != boxes or not boxes:
        failures.append(f"the {args.macro} outlines differ from the base's or there are none")

    added = {}
    for net in sorted(set(base_shapes) | set(new_shapes)):
        missing = base_shapes[net] - new_shapes[net]
        if missing:
            failures.append(f"{net}: {len(missing)} special shapes of the base are missing or moved, "
                            f"e.g. {sorted(missing)[0]}")
        added[net] = new_shapes[net] - base_shapes[net]
        print(f"{net}: {len(base_shapes[net])} special shapes in the base, {len(added[net])} added, "
              f"{len(missing)} missing")

    counts = defaultdict(int)
    added_rects = []
    for net, shapes in added.items():
        for shape in shapes:
            rects = shape_rects(shape, vias)
            homes = [name for name, box in boxes.items() if all(inside(rect, box) for _, rect in rects)]
            if not homes:
                failures.append(f"{net}: added {shape[0]} {shape[1]} at {shape[2:]} does not lie inside a partition outline")
                continue
            kind = shape[1] if shape[0] == "wire" else "via " + shape[1]
            counts[(homes[0], net, kind)] += 1
            added_rects.extend((net, layer, rect) for layer, rect in rects)
    # an added via's part on the partition's pin layer lands on a pin of its
    # net, so that it never meets the partition's obstruction there
    pins = defaultdict(list)
    for name, box in boxes.items():
        for net, shapes in technology.macros[args.macro]["pins"].items():
            for layer, rect in shapes:
                pins[(name, net, layer)].append((box[0] + rect[0], box[1] + rect[1], box[0] + rect[2], box[1] + rect[3]))
    pin_layers = {layer for (_, _, layer) in pins}
    for net, shapes in added.items():
        for shape in shapes:
            if shape[0] != "via":
                continue
            for layer, rect in shape_rects(shape, vias):
                if layer not in pin_layers:
                    continue
                home = [name for name, box in boxes.items() if inside(rect, box)]
                if home and not any(inside(rect, pin) for pin in pins[(home[0], net, layer)]):
                    failures.append(f"{net}: added via {shape[1]} at {shape[2:]} has {layer} {rect} on no {net} pin of {home[0]}")
    for (home, net, kind), count in sorted(counts.items()):
        print(f"added over {home}: {net} {kind} x {count}")

    layers = {layer for _, layer, _ in added_rects}
    others = signal_rects(new, technology, vias, layers)
    print(f"signal shapes on {', '.join(sorted(layers)) or 'no layer'}: {len(others)}")
    for net, shapes in new_shapes.items():
        for shape in shapes:
            for layer, rect in shape_rects(shape, vias):
                if layer in layers:
                    others.append((net, layer, rect))

    # shapes of other nets on the same layer, by layer and 10 um bucket of x
    bucket = 10000
    index = defaultdict(list)
    for net, layer, rect in others:
        for column in range(rect[0] // bucket, rect[2] // bucket + 1):
            index[(layer, column)].append((net, rect))
    nearest = {}
    for net, layer, rect in added_rects:
        spacing = int(round(SPACING.get(layer, 0) * 1000))
        seen = set()
        for column in range(rect[0] // bucket - 1, rect[2] // bucket + 2):
            for other_net, other in index[(layer, column)]:
                if other_net == net or (other_net, other) in seen:
                    continue
                seen.add((other_net, other))
                distance = gap(rect, other)
                if layer not in nearest or distance < nearest[layer][0]:
                    nearest[layer] = (distance, net, other_net, rect, other)
                if distance <= 0:
                    failures.append(f"short: added {net} {layer} {rect} touches {other_net} {other}")
                elif distance < spacing:
                    failures.append(f"spacing: added {net} {layer} {rect} stands {distance / 1000:.3f} um "
                                    f"from {other_net} {other}")
    # an added wire keeps the spacing from the base's wires of its own net
    # too, so that it never merges with one into a shape that is no longer
    # a rectangle
    for net, shapes in added.items():
        own = [rect for shape in base_shapes[net] if shape[0] == "wire" for rect in shape_rects(shape, vias)]
        for shape in shapes:
            if shape[0] != "wire":
                continue
            for layer, rect in shape_rects(shape, vias):
                spacing = int(round(SPACING.get(layer, 0) * 1000))
                for other_layer, other in own:
                    if other_layer == layer and gap(rect, other) < spacing:
                        failures.append(f"spacing: added {net} {layer} wire {rect} stands "
                                        f"{max(gap(rect, other), 0) / 1000:.3f} um from the base's {net} wire {other}")
    for layer, (distance, net, other_net, rect, other) in sorted(nearest.items()):
        print(f"nearest on {layer}: added {net} {rect} and {other_net} {other}, {distance / 1000:.3f} um")

    if not any(added.values()):
        failures.append("no special shape was added")
    for failure in failures[:20]:
        print("FAIL " + failure)
    if failures:
        print(f"STRAPS FAIL: {len(failures)} failures")
        return 1
    print(f"STRAPS PASS: {len(added_rects)} added shapes inside the outlines, none touching another net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
