"""Report of a metal-only ECO's routing, checked against its base DEF."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

from def_wiring import Wiring, statements, unescape
from eco_splice import Design, held_layers, on_held

SECTIONS_KEPT = ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES")

# Markers this close to where a branch meets its net are between the two
# parts of one net, such as a spacing to the end of the wire that took it.
JUNCTION_MARGIN = 100


def outside(text, sections):
    """Lines of a DEF with the bodies of the given sections left out."""
    lines = text.lines
    spans = sorted(text.sections[name] for name in sections if name in text.sections)
    kept = []
    start = 0
    for first, last in spans:
        kept.extend(lines[start:first])
        start = last + 1
    kept.extend(lines[start:])
    return kept


def via_definitions(text):
    return {s.split()[1]: " ".join(s.split()) for s, _, _ in statements(text.body("VIAS")) if s.startswith("-")}


def read_markers(path):
    """Violations of the router's report as (type, sources, layer, box)."""
    markers = []
    kind = sources = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            sources = line.split()[1:]
        elif line.startswith("bbox"):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line.split("on Layer")[0])]
            layer = line.split("on Layer")[1].strip()
            markers.append((kind, sources or [], layer, numbers[:4]))
            kind = sources = None
    return markers


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="record of the prepare step")
    parser.add_argument("--drc", required=True, help="violations left by the router in its session")
    parser.add_argument("--load-log", required=True, help="log of the session that loaded the ECO's DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args(argv)

    lines = []
    failures = []

    def result(ok, text):
        lines.append(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    plan = json.loads(Path(args.plan).read_text())
    base = Design(args.base, args.lef)
    eco = Design(args.eco, args.lef)
    technology = base.technology
    held = held_layers(technology, plan["held_from"])
    held_names = " ".join(sorted(held, key=lambda layer: technology.index[layer]))
    units = base.text.units

    # nets of the ECO by class
    classes = plan["classes"]
    lines.append("Nets routed")
    for kind in ("new", "joined", "cut", "rerouted", "emptied"):
        lines.append(f"  {kind:9s} {len(classes[kind]):3d}  {' '.join(classes[kind])}".rstrip())
    lines.append(f"  branches  {len(plan['branches']):3d}")
    for branch, entry in sorted(plan["branches"].items()):
        target = f"wire {entry['join']['text']}" if "join" in entry else f"pin {' '.join(entry['anchor'])}"
        lines.append(f"  {branch} joins {entry['net']} at {target}")
    for name, note in sorted(plan["cut"].items()):
        text = f"  {name} cut back by {note['shapes_removed']} shapes, {note['wire_removed_um']} um of wire"
        if note["stub_shapes_kept"]:
            text += f", leaving a dead stub of {note['stub_shapes_kept']} shapes where the cut branch met the held layers"
        if note["over_pins"]:
            text += f", and still running over {' '.join(note['over_pins'])}"
        lines.append(text)
    changed = {unescape(name) for kind in classes.values() for name in kind}

    # everything but the nets and vias
    for section in SECTIONS_KEPT:
        if section not in base.text.sections and section not in eco.text.sections:
            continue
        same = base.text.section_text(section) == eco.text.section_text(section)
        count = base.text.lines[base.text.sections[section][0]].split()[1] if section in base.text.sections else "0"
        result(same, f"{section} identical to the base ({count} entries)")
    rest = outside(base.text, ("VIAS", "NETS") + SECTIONS_KEPT) == outside(eco.text, ("VIAS", "NETS") + SECTIONS_KEPT)
    result(rest, "header, die, rows, tracks and grid identical to the base")
    base_vias = via_definitions(base.text)
    eco_vias = via_definitions(eco.text)
    result(all(eco_vias.get(name) == text for name, text in base_vias.items()),
           f"via definitions of the base kept ({len(base_vias)}), {len(set(eco_vias) - set(base_vias))} added")

    # nets outside the ECO
    base_names = {unescape(name): name for name in base.nets}
    eco_names = {unescape(name): name for name in eco.nets}
    differing = []
    for name, spelled in base_names.items():
        if name in changed:
            continue
        other = eco_names.get(name)
        if other is None or " ".join(base.nets[spelled].text.split()) != " ".join(eco.nets[other].text.split()):
            differing.append(name)
    unexpected = sorted(set(eco_names) - set(base_names) - changed)
    result(not differing and not unexpected,
           f"nets outside the ECO as in the base ({len(base_names) - len(changed & set(base_names))})"
           + (f": differ {' '.join(differing[:5])}" if differing else "")
           + (f": not in the plan {' '.join(unexpected[:5])}" if unexpected else ""))

    # shapes of the changed nets, and the held layers of every net
    added = Counter()
    removed = Counter()
    held_moved = []
    for name in sorted(set(base_names) | set(eco_names)):
        before = Counter(base.items(base.nets[base_names[name]])) if name in base_names else Counter()
        if name not in changed and name not in differing and name in eco_names:
            continue
        after = Counter(eco.items(eco.nets[eco_names[name]])) if name in eco_names else Counter()
        held_before = Counter({item: n for item, n in before.items() if on_held(item, technology, held)})
        held_after = Counter({item: n for item, n in after.items() if on_held(item, technology, held)})
        if held_before != held_after:
            held_moved.append(f"{name} (-{sum((held_before - held_after).values())} +{sum((held_after - held_before).values())})")
        for item, count in (after - before).items():
            added[key(item, technology)] += count * size(item)
            added[("count",) + key(item, technology)] += count
        for item, count in (before - after).items():
            removed[key(item, technology)] += count * size(item)
            removed[("count",) + key(item, technology)] += count
    result(not held_moved, f"wires and vias on {held_names} exactly as in the base"
           + (f": changed on {' '.join(held_moved[:5])}" if held_moved else ""))

    # Vias are listed with the metal layer below them.
    lines.append("Wiring added and removed")
    lines.append(f"  {'layer':6s} {'wire added':>11s} {'removed':>8s} {'vias up added':>14s} {'removed':>8s}")
    totals = [0, 0, 0, 0]
    for layer in technology.layers:
        if technology.kind[layer] != "ROUTING":
            continue
        above = technology.layers[technology.index[layer] + 1] if technology.index[layer] + 1 < len(technology.layers) else None
        row = [added[("wire", layer)] / units, removed[("wire", layer)] / units,
               added[("count", "via", above)], removed[("count", "via", above)]]
        if any(row):
            lines.append(f"  {layer:6s} {row[0]:8.3f} um {row[1]:8.3f} {row[2]:14d} {row[3]:8d}")
            totals = [total + value for total, value in zip(totals, row)]
    lines.append(f"  {'all':6s} {totals[0]:8.3f} um {totals[1]:8.3f} {totals[2]:14d} {totals[3]:8d}")

    # every changed net joins its pins
    opens = []
    dead = []
    for name in sorted(changed):
        if name not in eco_names:
            continue
        net = eco.nets[eco_names[name]]
        items = eco.items(net)
        if len(net.connections) < 2:
            if items:
                dead.append(f"{name} ({len(items)})")
            continue
        wiring = Wiring(items, technology)
        terminals = {pin: wiring.pin_items(eco.pin_shapes(pin)) for pin in net.connections}
        kept = wiring.keep_for(terminals)
        if kept is None:
            opens.append(name)
            continue
        stub = plan["cut"].get(base_names.get(name, name), {}).get("stub_shapes_kept") or 0
        left = len([number for number, item in enumerate(items) if item[0] != "patch" and number not in kept])
        left += len(lone_vias(wiring, kept, terminals))
        if left > stub:
            dead.append(f"{name} ({left})")
    result(not opens, f"changed nets join all their pins ({len(changed)})" + (f": open {' '.join(opens)}" if opens else ""))
    result(not dead, "no dead wiring on the changed nets but the stubs listed above"
           + (f": {' '.join(dead)}" if dead else ""))

    # violations of the router's session
    if not Path(args.drc).exists():
        result(False, f"router violations: no report {args.drc}")
    else:
        junction, held_only, counted = sort_markers(read_markers(args.drc), plan, base, units)
        for title, group in (("at a junction", junction), ("among held wiring", held_only)):
            for marker in group:
                lines.append(f"  {title}: {marker[0]} on {marker[2]}, {' '.join(marker[1])}")
        result(not counted, f"router violations in the session: {len(counted)} "
               f"({len(junction)} more between a joined net and its own branch where they meet, "
               f"{len(held_only)} among held wiring alone)")
        for marker in counted[:20]:
            lines.append(f"  {marker[0]} on {marker[2]} at {marker[3]}: {' '.join(marker[1])}")

    # the loaded result
    log = Path(args.load_log)
    found = re.findall(r"^ECO antenna violations (\d+)$", log.read_text(), re.M) if log.exists() else []
    if not found:
        result(False, f"antenna check of the loaded result: no count in {args.load_log}")
    else:
        result(int(found[-1]) == 0, f"antenna violations of the loaded result: {found[-1]}")

    lines.append(f"ECO ROUTE {'FAIL' if failures else 'PASS'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def lone_vias(wiring, kept, terminals):
    """Vias on a pin that lead to no other shape, which pruning keeps
    because they touch the pin."""
    on_pins = set()
    for numbers in terminals.values():
        on_pins |= numbers
    lone = []
    for number in on_pins & kept:
        if wiring.items[number][0] != "via":
            continue
        others = {other for node in wiring.item_points[number] for other in wiring.points[node]
                  if other != number and other in kept and wiring.items[other][0] != "patch"}
        if not others:
            lone.append(number)
    return lone


def key(item, technology):
    if item[0] == "via":
        return ("via", technology.via_layers(item[1])[1])
    return (item[0], item[1])


def size(item):
    if item[0] != "wire":
        return 1
    return abs(item[3][0] - item[2][0]) + abs(item[3][1] - item[2][1])


def sort_markers(markers, plan, design, units):
    """Sorts the router's violations. Those between a joined net and its
    own branches where they meet are between parts of one net once
    spliced. So are those of a branch on the layer of the wire that it
    joins and within that wire: in the session the wire's middle stood as
    a pin and its ends as held wiring, while the spliced layout has the
    base's whole wire there. Those among held nets alone, none of them cut,
    lie in wiring that the ECO leaves as in the base. All others count."""
    groups = {}
    for branch, entry in plan["branches"].items():
        net = unescape(entry["net"])
        group = groups.setdefault(net, {"nets": {net}, "branches": set(), "pins": [], "wires": []})
        group["nets"].add(branch)
        group["branches"].add(branch)
        if "anchor" in entry:
            group["pins"].extend(design.pin_shapes(tuple(entry["anchor"])))
        else:
            group["wires"].append((entry["join"]["layer"], tuple(entry["join"]["rect"])))
    eco_nets = {unescape(name) for name in plan["routed"]} | {unescape(name) for name in plan["classes"]["cut"]}
    eco_pins = set()
    for entry in plan["branches"].values():
        eco_pins.update(f"{unescape(pin[0])}/{pin[1]}" for pin in entry["pins"])
    for pin in plan["moves"]:
        eco_pins.add(f"{unescape(pin[0])}/{pin[1]}")
    junction, held_only, counted = [], [], []
    for marker in markers:
        kind, sources, layer, box = marker
        box = [round(value * units) for value in box]
        nets = {unescape(source[4:]) for source in sources if source.startswith("net:")}
        others = [source for source in sources if not source.startswith("net:")]
        near = False
        for group in groups.values():
            own = nets and nets <= group["nets"] and not others
            if own and any(shape_layer == layer and overlaps(grown(rect, JUNCTION_MARGIN), box)
                           for shape_layer, rect in group["pins"] + group["wires"]):
                near = True
            if nets & group["branches"] and any(shape_layer == layer and overlaps(rect, box)
                                                for shape_layer, rect in group["wires"]):
                near = True
        if near:
            junction.append(marker)
        elif not nets & eco_nets and not any(unescape(source.split(":", 1)[-1]) in eco_pins for source in others):
            held_only.append(marker)
        else:
            counted.append(marker)
    return junction, held_only, counted


def grown(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


if __name__ == "__main__":
    sys.exit(main())
