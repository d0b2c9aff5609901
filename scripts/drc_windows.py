#!/usr/bin/env python3
"""List the windows that a sign-off drc run checked, and its verdict."""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as kdb

from def_reader import read_def


import math

WINDOW_UM = 10.0


# The die is cut into columns and rows of about 10 um. A window's GDS holds
# the shapes around one tile, clipped with a margin, and long wires whole,
# so its tile is the one under the centre of the smallest bounding box of a
# layer with many shapes.
def window_tile(path, tile_width, tile_height):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.count() >= 20:
            box = region.bbox().to_dtype(layout.dbu)
            if best is None or box.area() < best.area():
                best = box
    if best is None:
        raise ValueError(f"{path}: empty window")
    centre = best.center()
    return int(centre.x // tile_width), int(centre.y // tile_height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+",
                        help="sign-off output folders of drc runs; a run with --only drc takes the die"
                             " of an earlier whole run of the same design")
    parser.add_argument("--new-cells", nargs=2, metavar=("DEF", "START_DEF"),
                        help="also list the tiles that hold cells of DEF that START_DEF lacks, fill aside,"
                             " and which of them the runs checked")
    parser.add_argument("--changed-nets", nargs=2, metavar=("DEF", "START_DEF"),
                        help="also list the tiles that the wiring of nets changed between START_DEF and DEF"
                             " passes, and which of them the runs checked")
    args = parser.parse_args()

    dies = {}
    checked = set()

    failed = False
    for run in map(Path, args.runs):
        if not (run / "report.json").is_file():
            print(f"{run}: no report.json")
            failed = True
            continue
        report = json.loads((run / "report.json").read_text())
        drc = report["checks"].get("drc")
        if not drc or drc.get("status") not in ("pass", "fail"):
            print(f"{run}: no drc verdict")
            failed = True
            continue
        windows = sorted((run / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if not windows:
            print(f"{run}: no windows")
            failed = True
            continue
        notes = "; ".join(drc.get("notes", []))
        violations = drc["figures"]["drc_violations"]["value"]
        print(f"{report['name']} ({run.name}): drc {drc['status']}, {violations} violations, {len(windows)} windows; {notes}")
        figures = report["figures"]
        if "die_width_um" in figures:
            dies[report["name"]] = (figures["die_width_um"], figures["die_height_um"])
        if report["name"] not in dies:
            print(f"{run}: no die size; list a whole run of {report['name']} first")
            failed = True
            continue
        width, height = dies[report["name"]]
        columns = math.ceil(width / WINDOW_UM)
        rows = math.ceil(height / WINDOW_UM)
        tile_width = width / columns
        tile_height = height / rows
        tiles = sorted(window_tile(path, tile_width, tile_height) for path in windows)
        checked.update(tiles)
        if len(set(tiles)) != len(tiles):
            print(f"  note: {len(tiles) - len(set(tiles))} windows fall in a tile already listed")
        print(f"  tiles (column, row) of {columns} x {rows}, each {tile_width:.3f} x {tile_height:.3f} um,"
              " from the die's lower left corner:")
        for start in range(0, len(tiles), 10):
            print("   " + " ".join(f"({c:2d},{r:2d})" for c, r in tiles[start:start + 10]))
        failed |= drc["status"] != "pass"

    if args.new_cells and not failed:
        layout, start = (read_def(path, nets=False) for path in args.new_cells)
        scale = layout["units"]
        added = {}
        for name, component in layout["components"].items():
            if name in start["components"] or component["location"] is None or component["master"].startswith(("FILLER", "DECAP")):
                continue
            x, y = component["location"]
            tile = (int(x / scale // tile_width), int(y / scale // tile_height))
            added.setdefault(tile, []).append(name)
        hit = sorted(t for t in added if t in checked)
        missed = sorted(t for t in added if t not in checked)
        count = sum(len(v) for v in added.values())
        print(f"new cells: {count} in {len(added)} tiles; {len(hit)} of these tiles were checked"
              f" ({sum(len(added[t]) for t in hit)} cells), {len(missed)} were not:")
        print("  checked: " + " ".join(f"({c:2d},{r:2d})" for c, r in hit))
        print("  not checked: " + " ".join(f"({c:2d},{r:2d})" for c, r in missed))
    if args.changed_nets and not failed:
        layout, start = (net_statements(path) for path in args.changed_nets)
        scale = units(args.changed_nets[0])
        touched = {}
        for name, text in layout.items():
            if start.get(name) == text:
                continue
            for x, y in route_points(text):
                tile = (int(x / scale // tile_width), int(y / scale // tile_height))
                touched.setdefault(tile, set()).add(name)
        changed = {name for names in touched.values() for name in names}
        hit = sorted(t for t in touched if t in checked)
        missed = sorted(t for t in touched if t not in checked)
        print(f"changed nets: {len(changed)} in {len(touched)} tiles; {len(hit)} of these tiles were checked,"
              f" {len(missed)} were not:")
        print("  checked: " + " ".join(f"({c:2d},{r:2d})" for c, r in hit))
        print("  not checked: " + " ".join(f"({c:2d},{r:2d})" for c, r in missed))
    return 1 if failed else 0


def units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                return int(line.split()[3])
    raise ValueError(f"{path}: no UNITS")


def net_statements(path):
    """Each net's statement in the NETS section, by name, with its spacing
    made even."""
    nets = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(" ".join(statement).split())
                nets[text.split()[1]] = text
                statement = []
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def route_points(text):
    """The wiring's points of a net statement, with '*' taken from the point
    before it."""
    points = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", piece):
            point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            points.append(point)
            previous = point
    return points


if __name__ == "__main__":
    sys.exit(main())
