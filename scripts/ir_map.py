"""Where the static IR drop of a level is worst, and which layers carry it."""

import argparse
import csv
import glob
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy

from def_wiring import Technology

BIN_UM = 2.0
PANEL_PIXELS = 640
MARGIN = 24


class Failure(Exception):
    pass


# sign-off inputs

def read_tcl(path):
    """Supply voltage, resistance per layer and source boxes of one net."""
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    text = open(path).read()
    volts = re.search(r'set ::so::volts "([^"]+)"', text)
    ohms = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    sources = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not (volts and ohms and sources):
        raise Failure(f"{path}: no volts, ohms or sources")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    resistance = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    order = words[0::2]
    boxes = []
    for layer, numbers in re.findall(r'\[list "(\w+)" \[list ([^\]]*)\]\]', sources.group(1)):
        values = [int(value) for value in re.findall(r'"(-?\d+)"', numbers)]
        if len(values) != 4:
            raise Failure(f"{path}: cannot parse source {numbers}")
        boxes.append((layer, values))
    if not boxes:
        raise Failure(f"{path}: no sources")
    return float(volts.group(1)), resistance, order, boxes


def read_voltages(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    names, layers, points, volts = [], [], [], []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for number, row in enumerate(reader, start=2):
            try:
                names.append(row[0].replace("\\", ""))
                layers.append(row[2])
                points.append((float(row[3]), float(row[4])))
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot parse {row}")
    return names, layers, numpy.array(points), numpy.array(volts)


def read_currents(path):
    """Segments as (layer, x, y) node pairs in nm with their current in A."""
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    segments = []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for number, row in enumerate(reader, start=2):
            try:
                first = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
                second = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
                segments.append((first, second, abs(float(row[6]))))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot parse {row}")
    return segments


# special wiring of the net

def pin_wires(macro, net, text, scale):
    """Supply pin shapes of a placed macro as wires along their long side."""
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not match:
        return []
    x, y, orientation = round(int(match.group(1)) * scale), round(int(match.group(2)) * scale), match.group(3)
    width, height = macro["size"]
    wires = []
    for layer, (x0, y0, x1, y1) in macro["pins"].get(net, []):
        if orientation in ("S", "FN"):
            x0, x1 = width - x1, width - x0
        if orientation in ("S", "FS"):
            y0, y1 = height - y1, height - y0
        if orientation not in ("N", "S", "FN", "FS"):
            raise Failure(f"macro orientation {orientation} is not handled")
        x0, x1, y0, y1 = x0 + x, x1 + x, y0 + y, y1 + y
        if x1 - x0 >= y1 - y0:
            wires.append((layer, x0, (y0 + y1) // 2, x1, (y0 + y1) // 2, y1 - y0))
        else:
            wires.append((layer, (x0 + x1) // 2, y0, (x0 + x1) // 2, y1, x1 - x0))
    return wires


def read_special(path, net, classes, macros):
    """Wires as (layer, x0, y0, x1, y1, width) and vias as (name, x, y) of
    one special net, with the via definitions, all in nm."""
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    units = 1000
    vias = {}
    wires = []
    pins = []
    blocks = {}
    placed = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("VIAS", "SPECIALNETS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                name, definition = read_via(text, classes)
                vias[name] = definition
            elif section == "COMPONENTS":
                words = text.split()
                if words[2] in macros:
                    pins.extend(pin_wires(macros[words[2]], net, text, 1000 / units))
                    blocks[words[1].replace("\\", "")] = {layer for layer, _ in macros[words[2]]["pins"].get(net, [])}
            elif text.split()[1] == net:
                read_routing(text, wires, placed)
    if units != 1000:
        scale = 1000 / units
        wires = [(layer, *(round(value * scale) for value in numbers)) for layer, *numbers in wires]
        placed = [(name, round(x * scale), round(y * scale)) for name, x, y in placed]
        vias = {name: (cuts, [round(value * scale) for value in box]) for name, (cuts, box) in vias.items()}
    if not wires:
        raise Failure(f"{path}: no special wiring on {net}")
    return wires + pins, placed, vias, blocks


def read_cut_classes(path):
    """Cut classes of each cut layer as (width, length) in nm -> cuts."""
    if not os.path.isfile(path):
        raise Failure(f"no LEF {path}")
    classes = defaultdict(dict)
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        match = re.match(r"\s*CUTCLASS \S+ WIDTH ([\d.]+)(?: LENGTH ([\d.]+))?(?: CUTS (\d+))?", line)
        if match and layer:
            width = round(float(match.group(1)) * 1000)
            length = round(float(match.group(2) or match.group(1)) * 1000)
            classes[layer][(width, length)] = int(match.group(3) or 1)
    return classes


def effective_cuts(classes, layer, width, height):
    """Cuts that one cut shape counts for, as the solver counts them."""
    known = classes.get(layer, {})
    return known.get((width, height), known.get((height, width), 1))


def read_via(text, classes):
    """Effective cut count and cut box of a via definition."""
    words = text.replace("(", " ").replace(")", " ").split()
    name = words[1]
    if "VIARULE" in words:
        def numbers(key, count):
            index = words.index(key)
            return [int(value) for value in words[index + 1:index + 1 + count]]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        cut_layer = words[words.index("LAYERS") + 2]
        cuts = rows * columns * effective_cuts(classes, cut_layer, cut_x, cut_y)
        return name, (cuts, [-width // 2, -height // 2, width // 2, height // 2])
    shapes = [(layer, *map(int, re.findall(r"-?\d+", rect)))
              for layer, rect in re.findall(r"\+ RECT (V\d+) (\([^)]*\) \([^)]*\))", text)]
    if not shapes:
        raise Failure(f"cannot parse via {name}")
    cuts = sum(effective_cuts(classes, layer, x1 - x0, y1 - y0) for layer, x0, y0, x1, y1 in shapes)
    box = [min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
           max(shape[3] for shape in shapes), max(shape[4] for shape in shapes)]
    return name, (cuts, box)


def read_routing(text, wires, placed):
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b", text.rstrip(" ;"))
    for piece in (piece for part in body[1:] for piece in re.split(r"\bNEW\b", part)):
        tokens = re.findall(r"\([^)]*\)|\S+", piece)
        layer, width = tokens[0], int(tokens[1])
        points = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                index += 3 if tokens[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if values[0] == "*" else int(values[0]),
                               previous[1] if values[1] == "*" else int(values[1])))
            elif re.match(r"^[A-Za-z]\w*$", token) and points:
                placed.append((token, *points[-1]))
            else:
                raise Failure(f"cannot parse special wiring at {token} in {piece.strip()[:60]}")
            index += 1
        for start, end in zip(points, points[1:]):
            wires.append((layer, start[0], start[1], end[0], end[1], width))


class Wires:
    """Special wires as rectangles, found by the two ends of a segment."""

    def __init__(self, wires):
        self.grid = defaultdict(list)
        for layer, x0, y0, x1, y1, width in wires:
            if width == 0:
                continue
            half = width // 2
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            for cell_x in range(box[0] // 2000, box[2] // 2000 + 1):
                for cell_y in range(box[1] // 2000, box[3] // 2000 + 1):
                    self.grid[(layer, cell_x, cell_y)].append(box)

    def width(self, layer, first, second):
        """Like the solver, a segment along x takes the height of the
        rectangle that holds it as its width, and one along y its width."""
        along_x = abs(first[0] - second[0]) > abs(first[1] - second[1])
        best = 0
        for box in self.grid.get((layer, first[0] // 2000, first[1] // 2000), []):
            if all(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for point in (first, second)):
                best = max(best, box[3] - box[1] if along_x else box[2] - box[0])
        return best


class Vias:
    """Placed vias of the net, found by a point inside their cut array."""

    def __init__(self, placed, definitions):
        self.grid = defaultdict(list)
        for name, x, y in placed:
            if name not in definitions:
                raise Failure(f"via {name} has no definition")
            cuts, box = definitions[name]
            # lower metal from the name, as in via5_6 or VIA23
            level = re.match(r"(?i)via(\d)", name)
            record = (x + box[0], y + box[1], x + box[2], y + box[3], cuts, level.group(1) if level else None)
            for cell_x in range(record[0] // 2000, record[2] // 2000 + 1):
                for cell_y in range(record[1] // 2000, record[3] // 2000 + 1):
                    self.grid[(cell_x, cell_y)].append(record)

    def find(self, level, x, y):
        for record in self.grid.get((x // 2000, y // 2000), []):
            if record[5] in (None, level) and record[0] <= x <= record[2] and record[1] <= y <= record[3]:
                return record
        return None


# resistance and the path to the sources

def resistances(segments, wires, vias, ohms, order):
    """Resistance of every segment from the layer's sheet resistance and the
    special wire's width, or for a via from the resistance of one cut over
    its share of the cuts. Segments without a matching wire or via are
    counted, and take the narrowest wire (18 nm) or a single cut."""
    values = []
    missing = defaultdict(int)
    members = defaultdict(int)
    found = []
    for first, second, _ in segments:
        if first[0] == second[0]:
            found.append(None)
            continue
        low = min(first[0], second[0], key=order.index)
        record = vias.find(low[1:], first[1], first[2]) or vias.find(low[1:], second[1], second[2])
        found.append(record)
        if record:
            members[record] += 1
    for (first, second, _), record in zip(segments, found):
        if first[0] == second[0]:
            layer = first[0]
            width = wires.width(layer, first[1:], second[1:])
            if not width:
                missing[layer] += 1
                width = 18
            length = abs(first[1] - second[1]) + abs(first[2] - second[2])
            values.append((layer, ohms[layer] * length / width))
        else:
            cut = order[order.index(min(first[0], second[0], key=order.index)) + 1]
            if record:
                values.append((cut, ohms[cut] * members[record] / record[4]))
            else:
                missing[cut] += 1
                values.append((cut, ohms[cut]))
    return values, missing


def steepest_path(segments, start, sources, pin_layers):
    """From the worst node, step each time along the unvisited segment that
    carries the most current, until a source box is reached. The drop from
    a source to a node is the sum of I*R over any path between them, so the
    split by layer is exact as long as the path runs against the current."""
    around = defaultdict(list)
    for index, (first, second, current) in enumerate(segments):
        around[first].append((current, index, second))
        around[second].append((current, index, first))
    node = start
    if node not in around:
        # A macro reports one voltage at its centre, so we start from the
        # node on its pin layers nearest to that.
        nodes = [candidate for candidate in around if candidate[0] in (pin_layers or {candidate[0]})]
        if not nodes:
            raise Failure(f"no grid node on the pins of the worst instance at {start}")
        node = min(nodes, key=lambda candidate: abs(candidate[1] - start[1]) + abs(candidate[2] - start[2]))
    start_node = node
    visited = {node}
    path = []
    while not any(node[0] == layer and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]
                  for layer, box in sources):
        choices = [choice for choice in around[node] if choice[2] not in visited]
        if not choices:
            return path, False, start_node
        current, index, node = max(choices)
        visited.add(node)
        path.append(index)
    return path, True, start_node


# picture

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10001 10001", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
}


def write_text(image, text, x, y, size=2):
    for character in text:
        rows = GLYPHS[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 255
        x += 6 * size


def colours(fraction):
    """Blue through green to red."""
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def panel(label, points, drops, worst, die, sources):
    columns = int(numpy.ceil(die[0] / BIN_UM))
    rows = int(numpy.ceil(die[1] / BIN_UM))
    grid = numpy.full((rows, columns), -1.0)
    cell_x = numpy.clip((points[:, 0] / BIN_UM).astype(int), 0, columns - 1)
    cell_y = numpy.clip((points[:, 1] / BIN_UM).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (cell_y, cell_x), drops)
    map_image = numpy.where((grid >= 0)[..., None], colours(grid / worst if worst else grid * 0), 40)
    scale = max(2, PANEL_PIXELS // columns)
    map_image = map_image[::-1].repeat(scale, axis=0).repeat(scale, axis=1).astype(numpy.uint8)
    height, width = map_image.shape[:2]
    for layer, box in sources:
        left = int(box[0] / 1000 / BIN_UM * scale)
        right = max(int(box[2] / 1000 / BIN_UM * scale), left + 1)
        top = height - max(int(box[3] / 1000 / BIN_UM * scale), 1)
        bottom = height - int(box[1] / 1000 / BIN_UM * scale)
        map_image[max(top, 0):min(bottom, height), max(left, 0):min(right, width)] = 255

    legend = 16 + 14 + 8
    image = numpy.zeros((height + legend + MARGIN, max(width, 300) + 2 * 8, 3), dtype=numpy.uint8)
    write_text(image, label, 8, 4)
    image[MARGIN:MARGIN + height, 8:8 + width] = map_image
    bar = numpy.linspace(0, 1, 256)[None, :].repeat(10, axis=0)
    bar_top = MARGIN + height + 6
    image[bar_top:bar_top + 10, 8:8 + 256] = colours(bar)
    write_text(image, "0", 8, bar_top + 14)
    text = f"{worst * 1000:.2f} mV"
    write_text(image, text, 8 + 256 - 12 * len(text), bar_top + 14)
    return image


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


# report

def analyse(args, net, wires, vias_placed, via_definitions, blocks):
    folder = os.path.join(args.signoff, "ir")
    volts, ohms, order, sources = read_tcl(os.path.join(folder, f"{net}.tcl"))
    nominal = volts if net == args.power else 0.0
    names, layers, points, voltages = read_voltages(os.path.join(folder, f"{net}.voltage.csv"))
    drops = numpy.abs(voltages - nominal)
    worst = int(numpy.argmax(drops))

    print(net)
    print("  ohms per square or per cut: " + ", ".join(f"{layer} {ohms[layer]:g}" for layer in order))
    print(f"  sources: {len(sources)} boxes on {', '.join(sorted({layer for layer, _ in sources}))}")
    print(f"  worst drop: {drops[worst] * 1000:.3f} mV, {100 * drops[worst] / volts:.3f}% of {volts:g} V")
    print("  worst instances:")
    seen = set()
    for index in numpy.argsort(-drops, kind="stable"):
        if names[index] in seen:
            continue
        seen.add(names[index])
        print(f"    {drops[index] * 1000:7.3f} mV  ({points[index][0]:8.3f}, {points[index][1]:8.3f})  {names[index]}")
        if len(seen) == 10:
            break

    segments = read_currents(os.path.join(folder, f"{net}.current.csv"))
    values, missing = resistances(segments, wires, Vias(vias_placed, via_definitions), ohms, order)
    start = (layers[worst], round(points[worst][0] * 1000), round(points[worst][1] * 1000))
    path, reached, first = steepest_path(segments, start, sources, blocks.get(names[worst]))
    by_layer = defaultdict(lambda: [0, 0.0])
    for index in path:
        layer, resistance = values[index]
        by_layer[layer][0] += 1
        by_layer[layer][1] += segments[index][2] * resistance
    total = sum(drop for _, drop in by_layer.values())
    print(f"  path from {names[worst]} at node {first[0]} ({first[1] / 1000:.3f}, {first[2] / 1000:.3f}) "
          f"to the sources: {len(path)} segments"
          + ("" if reached else ", stopped without reaching a source"))
    for layer in order:
        if layer in by_layer:
            count, drop = by_layer[layer]
            share = 100 * drop / total if total else 0.0
            print(f"    {layer:4} {count:6} segments {drop * 1000:8.3f} mV {share:5.1f}%")
    print(f"    sum  {total * 1000:.3f} mV against the reported {drops[worst] * 1000:.3f} mV "
          f"({100 * (total - drops[worst]) / drops[worst]:+.0f}%)")
    if missing:
        print("  segments without a matching special wire or via: "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(missing.items())))
    return points, drops, sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--png", required=True, help="heat map to write")
    parser.add_argument("--net", choices=("VDD", "VSS"), help="one net only")
    parser.add_argument("--power", default="VDD", help="name of the power net")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--lef", nargs="*", default=[], help="views of blocks placed in the level")
    args = parser.parse_args()
    nets = [args.net] if args.net else ["VDD", "VSS"]
    try:
        classes = read_cut_classes(args.tech_lef)
        lefs = sorted(glob.glob(os.path.join(os.path.dirname(args.tech_lef), "fakeram*.lef"))) + args.lef
        for path in lefs:
            if not os.path.isfile(path):
                raise Failure(f"no LEF {path}")
        macros = Technology(lefs).macros
        panels = []
        for net in nets:
            wires, placed, definitions, blocks = read_special(args.def_file, net, classes, macros)
            points, drops, sources = analyse(args, net, Wires(wires), placed, definitions, blocks)
            die = (max(x for _, x0, _, x1, _, _ in wires for x in (x0, x1)) / 1000,
                   max(y for _, _, y0, _, y1, _ in wires for y in (y0, y1)) / 1000)
            panels.append((net, points, drops, sources, die))
    except Failure as error:
        print(f"FAIL ir: {error}")
        return 1

    # one scale for both nets
    worst = max(float(drops.max()) for _, _, drops, _, _ in panels)
    die = (max(panel_die[0] for *_, panel_die in panels), max(panel_die[1] for *_, panel_die in panels))
    images = [panel(net, points, drops, worst, die, sources) for net, points, drops, sources, _ in panels]
    side_by_side = die[0] < 1.5 * die[1]
    if side_by_side:
        height = max(image.shape[0] for image in images)
        images = [numpy.pad(image, ((0, height - image.shape[0]), (0, 0), (0, 0))) for image in images]
        picture = numpy.concatenate(images, axis=1)
    else:
        width = max(image.shape[1] for image in images)
        images = [numpy.pad(image, ((0, 0), (0, width - image.shape[1]), (0, 0))) for image in images]
        picture = numpy.concatenate(images, axis=0)
    write_png(args.png, picture)
    print(f"heat map: {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
