"""Routed nets of a DEF as shapes, and how they join the pins."""

import re
from bisect import bisect_left, bisect_right
from collections import defaultdict


# technology and cells

class Technology:
    def __init__(self, lef_paths, units=1000):
        self.units = units
        self.layers = []
        self.kind = {}
        self.width = {}
        self.vias = {}
        self.macros = {}
        for path in lef_paths:
            self._read(path)
        self.index = {name: position for position, name in enumerate(self.layers)}

    def dbu(self, value):
        return int(round(float(value) * self.units))

    def _read(self, path):
        block = None
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key == "LAYER" and len(words) >= 2:
                    block, name = "layer", words[1]
                    if name not in self.kind:
                        self.layers.append(name)
                        self.kind[name] = None
                elif key == "VIA" and len(words) >= 2:
                    block, name = "via", words[1]
                    self.vias[name] = []
                elif key == "MACRO":
                    block, name = "macro", words[1]
                    self.macros[name] = {"size": (0, 0), "pins": {}}
                elif key in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "SPACING", "UNITS"):
                    block, name = "other", words[1] if len(words) > 1 else key
                continue
            if key == "END" and len(words) >= 2 and words[1] == name and pin is None:
                block = name = None
                continue
            if block == "layer":
                if key == "TYPE":
                    self.kind[name] = words[1]
                elif key == "WIDTH" and len(words) == 3 and name not in self.width:
                    self.width[name] = self.dbu(words[1])
            elif block == "via":
                if key == "LAYER":
                    self.vias[name].append(words[1])
            elif block == "macro":
                macro = self.macros[name]
                if key == "SIZE":
                    macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"].setdefault(pin, [])
                elif key == "OBS":
                    pin = "OBS"
                elif key == "END" and len(words) >= 2 and pin is not None and words[1] == pin:
                    pin = None
                elif key == "END" and pin == "OBS" and len(words) == 1:
                    pin = None
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin not in (None, "OBS"):
                    values = [self.dbu(value) for value in words[1:5]]
                    macro["pins"][pin].append((layer, tuple(values)))
                elif key == "POLYGON" and pin not in (None, "OBS"):
                    values = [self.dbu(value) for value in words[1:-1]]
                    xs, ys = values[0::2], values[1::2]
                    macro["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))

    def add_def_vias(self, via_statements):
        """Vias of a DEF's VIAS section, by the layers they name."""
        for statement in via_statements:
            words = statement.split()
            if words[0] != "-":
                continue
            name = words[1]
            if "LAYERS" in words:
                index = words.index("LAYERS")
                self.vias[name] = words[index + 1:index + 4]
            else:
                self.vias[name] = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]

    def via_layers(self, name):
        """Bottom, cut and top layer of a via."""
        layers = sorted(set(self.vias[name]), key=lambda layer: self.index[layer])
        if len(layers) != 3:
            raise ValueError(f"via {name}: layers {layers}")
        return tuple(layers)


def transform(rect, orientation, size, location):
    """A rectangle of a cell or pin, moved to its place in the DEF."""
    width, height = size
    points = [(rect[0], rect[1]), (rect[2], rect[3])]
    moved = []
    for x, y in points:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (width - x, height - y)
        elif orientation == "FN":
            point = (width - x, y)
        elif orientation == "FS":
            point = (x, height - y)
        elif orientation == "W":
            point = (height - y, x)
        elif orientation == "E":
            point = (y, width - x)
        elif orientation == "FW":
            point = (y, x)
        elif orientation == "FE":
            point = (height - y, width - x)
        else:
            raise ValueError(f"orientation {orientation}")
        moved.append((point[0] + location[0], point[1] + location[1]))
    (x1, y1), (x2, y2) = moved
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF text

def statements(lines):
    """Statements of a section as (text, first line, last line), each ending
    in ';'."""
    start = None
    parts = []
    for number, line in enumerate(lines):
        if start is None:
            if not line.strip():
                continue
            start = number
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts), start, number
            parts = []
            start = None


class DefFile:
    """A DEF kept as its lines, with the place of each section."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()
        self.sections = {}
        self.units = 1000
        opened = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if opened is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") \
                        and len(words) >= 2 and words[1] != ";" and words[-1] == ";":
                    opened = (words[0], number)
            elif words[0] == "END" and len(words) == 2 and words[1] == opened[0]:
                self.sections[opened[0]] = (opened[1], number)
                opened = None

    def body(self, section):
        """Lines between a section's header and its END line."""
        if section not in self.sections:
            return []
        first, last = self.sections[section]
        return self.lines[first + 1:last]

    def section_text(self, section):
        if section not in self.sections:
            return ""
        first, last = self.sections[section]
        return "".join(self.lines[first:last + 1])


def unescape(name):
    return name.replace("\\", "")


# nets

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|\S+")


class Net:
    """One statement of the NETS section: its name, pins, other attributes
    and routing pieces."""

    def __init__(self, text):
        self.text = text
        body = text.rstrip().rstrip(";").rstrip()
        match = re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", body)
        if match:
            head, self.status, routing = body[:match.start()], match.group(1), body[match.end():]
        else:
            head, self.status, routing = body, "", ""
        words = head.split()
        self.name = words[1]
        connection_text, _, attributes = head.partition("+")
        self.connections = [tuple(pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_text)]
        self.attributes = ("+" + attributes).strip() if attributes.strip() else ""
        self.rule = None
        match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", self.attributes)
        if match:
            self.rule = match.group(1)
        self.pieces = [piece.strip() for piece in re.split(r"\bNEW\b", routing)] if routing.strip() else []


def piece_items(piece, technology):
    """Shapes of one routing piece: wires ('wire', layer, p1, p2,
    extensions, taper), vias ('via', name, point, taper) and patches
    ('patch', layer, point, rect, taper)."""
    tokens = TOKEN.findall(piece)
    layer = tokens[0]
    items = []
    previous = None
    previous_extension = None
    taper = False
    index = 1
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "TAPER":
            taper = True
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            if token == "TAPERRULE":
                taper = tokens[index]
            index += 1
        elif token == "VIRTUAL":
            previous = None
        elif token == "RECT":
            values = [int(value) for value in tokens[index].strip("()").split()]
            index += 1
            items.append(("patch", layer, tuple(previous), tuple(values), taper))
        elif token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise ValueError(f"point {token} in '{piece}'")
            x, y, extension = match.groups()
            point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            extension = int(extension) if extension is not None else None
            if previous is not None:
                items.append(("wire", layer, tuple(previous), point, (previous_extension, extension), taper))
            previous = point
            previous_extension = extension
        elif token[0].isalpha():
            if token not in technology.vias:
                raise ValueError(f"unknown via {token} in '{piece}'")
            items.append(("via", token, tuple(previous), taper))
            bottom, _, top = technology.via_layers(token)
            layer = top if layer == bottom else bottom
        else:
            raise ValueError(f"token {token} in '{piece}'")
    return items


def item_text(item, technology):
    """A shape written as a piece of regular wiring."""
    taper = " TAPER" if item[-1] is True else f" TAPERRULE {item[-1]}" if item[-1] else ""
    if item[0] == "wire":
        _, layer, (x1, y1), (x2, y2), (e1, e2), _ = item
        first = f"( {x1} {y1}{'' if e1 is None else ' ' + str(e1)} )"
        if e2 is None and x2 == x1 and y2 != y1:
            second = f"( * {y2} )"
        elif e2 is None and y2 == y1 and x2 != x1:
            second = f"( {x2} * )"
        else:
            second = f"( {x2} {y2}{'' if e2 is None else ' ' + str(e2)} )"
        return f"{layer}{taper} {first} {second}"
    if item[0] == "via":
        _, name, (x, y), _ = item
        return f"{technology.via_layers(name)[0]}{taper} ( {x} {y} ) {name}"
    _, layer, (x, y), rect, _ = item
    return f"{layer}{taper} ( {x} {y} ) RECT ( {' '.join(str(value) for value in rect)} )"


def wire_width(item, net, technology, rules):
    layer = item[1]
    if net.rule and not item[-1] and layer in rules.get(net.rule, {}):
        return rules[net.rule][layer]
    return technology.width[layer]


def item_rect(item, net, technology, rules):
    """Outline of a wire or patch."""
    if item[0] == "patch":
        _, _, (x, y), (x1, y1, x2, y2), _ = item
        return (x + x1, y + y1, x + x2, y + y2)
    _, _, (xa, ya), (xb, yb), (ea, eb), _ = item
    half = wire_width(item, net, technology, rules) // 2
    ea = half if ea is None else ea
    eb = half if eb is None else eb
    if ya == yb:
        low, high = (xa, ea), (xb, eb)
        if xb < xa:
            low, high = high, low
        return (low[0] - low[1], ya - half, high[0] + high[1], ya + half)
    low, high = (ya, ea), (yb, eb)
    if yb < ya:
        low, high = high, low
    return (xa - half, low[0] - low[1], xa + half, high[0] + high[1])


def read_rules(rule_statements):
    """Wire widths of the nondefault rules of a DEF, by rule and layer."""
    rules = {}
    for statement in rule_statements:
        words = statement.split()
        if words[0] != "-":
            continue
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[words[1]] = widths
    return rules


# connectivity

BUCKET = 2000


def between(values, low, high):
    """Sorted values from low to high, either way round."""
    if low > high:
        low, high = high, low
    return values[bisect_left(values, low):bisect_right(values, high)]


def touches(rect, item, technology):
    """True when a shape's centre line meets a pin rectangle on the pin's layer."""
    layer, (x1, y1, x2, y2) = rect
    if item[0] == "via":
        bottom, _, top = technology.via_layers(item[1])
        x, y = item[2]
        return layer in (bottom, top) and x1 <= x <= x2 and y1 <= y <= y2
    if item[1] != layer:
        return False
    if item[0] == "patch":
        x, y = item[2]
        return x1 <= x <= x2 and y1 <= y <= y2
    (xa, ya), (xb, yb) = item[2], item[3]
    return max(min(xa, xb), x1) <= min(max(xa, xb), x2) and max(min(ya, yb), y1) <= min(max(ya, yb), y2)


class Wiring:
    """The wires and vias of one net as a graph between points on layers,
    with the pins that they land on."""

    def __init__(self, items, technology):
        self.items = items
        self.technology = technology
        self.points = defaultdict(set)
        self.item_points = defaultdict(set)
        nodes = set()
        for number, item in enumerate(items):
            if item[0] == "via":
                bottom, _, top = technology.via_layers(item[1])
                nodes.add((bottom,) + item[2])
                nodes.add((top,) + item[2])
            elif item[0] == "wire":
                nodes.add((item[1],) + item[2])
                nodes.add((item[1],) + item[3])
            else:
                nodes.add((item[1],) + item[2])

        # points by layer and row, and by layer and column
        rows = defaultdict(list)
        columns = defaultdict(list)
        for node in nodes:
            rows[(node[0], node[2])].append(node[1])
            columns[(node[0], node[1])].append(node[2])
        for values in list(rows.values()) + list(columns.values()):
            values.sort()

        for number, item in enumerate(items):
            if item[0] == "via":
                bottom, _, top = technology.via_layers(item[1])
                found = [(bottom,) + item[2], (top,) + item[2]]
            elif item[0] == "wire":
                (xa, ya), (xb, yb) = item[2], item[3]
                if ya == yb:
                    found = [(item[1], x, ya) for x in between(rows[(item[1], ya)], xa, xb)]
                elif xa == xb:
                    found = [(item[1], xa, y) for y in between(columns[(item[1], xa)], ya, yb)]
                else:
                    found = [(item[1],) + item[2], (item[1],) + item[3]]
            else:
                # A patch need not cover its own point, which is that of
                # the via or wire end that it widens.
                x, y = item[2]
                x1, y1, x2, y2 = item[3]
                found = [(item[1], x, y)]
                if y2 - y1 <= 400:
                    found += [(item[1], column, row) for row in range(y + y1, y + y2 + 1)
                              for column in between(rows.get((item[1], row), []), x + x1, x + x2)]
            for node in found:
                self.points[node].add(number)
                self.item_points[number].add(node)

        # shapes by bucket of the die, for finding those on a pin
        self.buckets = defaultdict(set)
        for number, item in enumerate(items):
            if item[0] == "patch":
                continue
            points = [item[2]] if item[0] == "via" else [item[2], item[3]]
            for column in range(min(p[0] for p in points) // BUCKET, max(p[0] for p in points) // BUCKET + 1):
                for row in range(min(p[1] for p in points) // BUCKET, max(p[1] for p in points) // BUCKET + 1):
                    self.buckets[(column, row)].add(number)

    def pin_items(self, shapes):
        """Shapes that land on any of the given pin rectangles."""
        found = set()
        for rect in shapes:
            x1, y1, x2, y2 = rect[1]
            for column in range(x1 // BUCKET, x2 // BUCKET + 1):
                for row in range(y1 // BUCKET, y2 // BUCKET + 1):
                    for number in self.buckets.get((column, row), ()):
                        if number not in found and touches(rect, self.items[number], self.technology):
                            found.add(number)
        return found

    def keep_for(self, terminals, fixed=()):
        """Shapes that still serve the given pins: every wire and via on a
        dead branch is pruned back to the point where it leaves wiring that
        still joins two of them, or to a fixed shape. Patches stay with any
        point that stays. terminals maps a pin to the shapes it touches.
        Returns the kept shapes, or None when the kept wiring does not join
        every pin."""
        live = {number for number, item in enumerate(self.items) if item[0] != "patch"}
        anchored = set(fixed)
        for numbers in terminals.values():
            anchored |= numbers
        point_degree = {node: len([n for n in numbers if n in live]) for node, numbers in self.points.items()}
        item_degree = {}
        for number in live:
            item_degree[number] = len(self.item_points[number]) + (1 if number in anchored else 0)
        queue = [node for node, degree in point_degree.items() if degree <= 1]
        queue += [number for number in live if item_degree[number] <= 1 and number not in anchored]
        removed_points = set()
        while queue:
            entry = queue.pop()
            if isinstance(entry, tuple):
                if entry in removed_points or point_degree[entry] > 1:
                    continue
                removed_points.add(entry)
                for number in self.points[entry]:
                    if number in live:
                        item_degree[number] -= 1
                        if item_degree[number] <= 1 and number not in anchored:
                            queue.append(number)
            else:
                if entry not in live or item_degree[entry] > 1 or entry in anchored:
                    continue
                live.discard(entry)
                for node in self.item_points[entry]:
                    if node in removed_points:
                        continue
                    point_degree[node] -= 1
                    if point_degree[node] <= 1:
                        queue.append(node)
        kept_points = {node for node in self.points if node not in removed_points
                       and any(n in live for n in self.points[node])}
        kept = set(live)
        for number, item in enumerate(self.items):
            if item[0] == "patch" and self.item_points[number] & kept_points:
                kept.add(number)
        if not self.joins(kept, terminals):
            return None
        return kept

    def joins(self, kept, terminals):
        """True when the kept shapes and the pins' own metal form one piece
        that reaches every pin."""
        if len(terminals) < 2:
            return True
        reach = {pin: numbers & kept for pin, numbers in terminals.items()}
        if any(not numbers for numbers in reach.values()):
            return False
        pins_of = defaultdict(list)
        for pin, numbers in reach.items():
            for number in numbers:
                pins_of[number].append(pin)
        first = next(iter(reach))
        seen = set(reach[first])
        joined = {first}
        stack = list(seen)
        while stack:
            number = stack.pop()
            neighbours = [other for node in self.item_points[number] for other in self.points[node]]
            for pin in pins_of.get(number, []):
                joined.add(pin)
                neighbours.extend(reach[pin])
            for other in neighbours:
                if other in kept and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return len(joined) == len(reach)
