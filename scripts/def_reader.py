"""Reads what the layout checks need from LEF and DEF files: cell sizes and
pin directions, placed components, rows and the routed nets."""

import re


def read_lef(paths):
    """Size and pin directions of every macro, and the size of every site."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and len(words) == 2):
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def _statements(lines):
    """Joins the lines of a DEF section into statements that end in ';'."""
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path, nets=True):
    """Units, die, rows, components and, if asked, nets with their
    connections and routed segments."""
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    lines = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    _components(design, lines)
                elif section == "PINS":
                    _pins(design, lines)
                elif section == "NETS" and nets:
                    _nets(design, lines)
                section = None
            else:
                lines.append(line)
    return design


def _components(design, lines):
    for statement in _statements(lines):
        words = statement.split()
        if words[0] != "-":
            continue
        status = None
        for state in ("PLACED", "FIXED", "COVER"):
            if state in words:
                status = state
                index = words.index(state)
                location = (int(words[index + 2]), int(words[index + 3]))
        design["components"][words[1]] = {"master": words[2], "status": status,
                                          "location": location if status else None}


def _pins(design, lines):
    for statement in _statements(lines):
        words = statement.split()
        if words[0] == "-":
            design["pins"][words[1]] = words[words.index("NET") + 1] if "NET" in words else words[1]


def _nets(design, lines):
    for statement in _statements(lines):
        words = statement.split()
        if words[0] != "-":
            continue
        name = words[1]
        head, _, routing = statement.partition("+ ROUTED")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        design["nets"][name] = {"connections": connections, "segments": _segments(name, routing)}


def _segments(name, routing):
    """Length of each routed wire piece as (layer, length in DEF units).
    Vias, and patches given by RECT, have no length."""
    segments = []
    routing = routing.rstrip(" ;")
    if not routing:
        return segments
    for piece in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\([^)]*\)|\S+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in ("TAPER", "VIRTUAL"):
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
                continue
            if token == "RECT":
                index += 1
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                point = [int(values[0]) if values[0] != "*" else previous[0],
                         int(values[1]) if values[1] != "*" else previous[1]]
                if previous is not None:
                    segments.append((layer, abs(point[0] - previous[0]) + abs(point[1] - previous[1])))
                previous = point
            elif previous is not None and token[0].isalpha():
                # A via; wire that goes on past it would be on another
                # layer, which this reader does not follow.
                if any(item.startswith("(") for item in tokens[index:]):
                    raise ValueError(f"net {name}: wire continues past via {token}")
            else:
                raise ValueError(f"net {name}: unexpected token {token}")
    return segments
