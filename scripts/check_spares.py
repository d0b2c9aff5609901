#!/usr/bin/env python3
"""Spare-cell banks of a placed or routed level: their cells, their reach
over the standard-cell sites, and whether they are still tied and untouched."""

import argparse
import os
import re
import sys
from bisect import bisect_left, bisect_right

from check_clock_trunk import tree_pins
from def_reader import read_def, read_lef

KINDS = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "inv1": "INVx1_ASAP7_75t_L",
    "inv2": "INVx2_ASAP7_75t_L",
    "buf2": "BUFx2_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
TIE_KINDS = ("tielo", "tiehi")
SPARE_NAME = re.compile(r"^spare_(\d\d)_([a-z0-9]+)$")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ROTATED = ("E", "W", "FE", "FW")

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")
NET_HEAD = re.compile(r"^-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PROPERTY = re.compile(r"\s\+\s|\s\+$")


class ParseError(Exception):
    pass


def read_layout(path):
    """What read_def leaves out: orientations, the nets' connections without
    their wiring, and the declared counts of both sections."""
    orientations = {}
    nets = {}
    counts = {}
    section = None
    statement = []
    head = None
    in_wiring = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS ") or text.startswith("NETS "):
                    words = text.split()
                    section = words[0]
                    counts[section] = [int(words[1]), 0]
                continue
            if text == f"END {section}":
                if statement or head is not None or in_wiring:
                    raise ParseError(f"line {number}: {section} ends inside a statement")
                section = None
                continue
            if not text:
                continue

            if section == "COMPONENTS":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                joined = " ".join(statement)
                statement = []
                match = COMPONENT.match(joined)
                if match is None:
                    raise ParseError(f"line {number}: component not understood: {joined[:80]}")
                placement = PLACEMENT.search(match.group(3))
                if placement is None and "UNPLACED" not in match.group(3):
                    raise ParseError(f"line {number}: no placement for {match.group(1)}")
                orientations[match.group(1)] = placement.group(4) if placement else None
                counts[section][1] += 1
                continue

            # Nets: the connections come before the first property, and the
            # wiring that follows is skipped.
            if in_wiring:
                if text[0] not in "+N(" or (text[0] == "N" and not text.startswith("NEW")):
                    raise ParseError(f"line {number}: net wiring not understood: {text[:80]}")
                if text.endswith(";"):
                    in_wiring = False
                continue
            if text.startswith("- "):
                if head is not None:
                    raise ParseError(f"line {number}: net statement inside another")
                head = text
            elif head is not None and text[0] in "(+":
                head += " " + text
            else:
                raise ParseError(f"line {number}: net not understood: {text[:80]}")
            ends = head.endswith(";")
            cut = PROPERTY.search(head)
            if cut is None and not ends:
                continue
            connections = head[:cut.start()] if cut else head[:-1]
            match = NET_HEAD.match(connections)
            if match is None:
                raise ParseError(f"line {number}: net connections not understood: {connections[:80]}")
            nets[match.group(1)] = CONNECTION.findall(match.group(2))
            counts[section][1] += 1
            head = None
            in_wiring = not ends

    if section is not None:
        raise ParseError(f"the file ends inside {section}")
    for name in ("COMPONENTS", "NETS"):
        if name not in counts:
            raise ParseError(f"no {name} section")
        declared, found = counts[name]
        if declared != found:
            raise ParseError(f"{name} declares {declared} statements, {found} were read")
    return orientations, nets


def read_names(values):
    """Instance names given on the command line or in files, one or more a line."""
    names = []
    for value in values:
        if os.path.isfile(value):
            for line in open(value):
                names.extend(line.split("#")[0].split())
        else:
            names.extend(value.replace(",", " ").split())
    return names


class Layout:
    def __init__(self, design, orientations, nets, macros):
        self.design = design
        self.components = design["components"]
        self.orientations = orientations
        self.nets = nets
        self.macros = macros
        self.units = design["units"]
        self.pin_net = {}
        for net, connections in nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def master(self, inst):
        return self.macros[self.components[inst]["master"]]

    def direction(self, inst, pin):
        if inst == "PIN":
            return None
        return self.master(inst)["pins"].get(pin)

    def inputs(self, inst):
        pins = self.master(inst)["pins"]
        return sorted(pin for pin, direction in pins.items() if direction == "INPUT")

    def outputs(self, inst):
        pins = self.master(inst)["pins"]
        return sorted(pin for pin, direction in pins.items() if direction == "OUTPUT")

    def box(self, inst):
        """Outline in DEF units, or None if the instance is not placed."""
        component = self.components[inst]
        if component["location"] is None:
            return None
        x, y = component["location"]
        width, height = (round(value * self.units) for value in self.master(inst)["size"])
        if self.orientations.get(inst) in ROTATED:
            width, height = height, width
        return x, y, x + width, y + height

    def driver(self, net):
        port = None
        for inst, pin in self.nets.get(net, ()):
            if inst == "PIN":
                port = (inst, pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return port

    def source(self, net):
        """The port or pin behind a net, through the buffers, inverters and
        clock gates of a tree."""
        for _ in range(256):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            pins = tree_pins(self.components[driver[0]]["master"])
            if pins is None or driver[1] != pins[1]:
                return driver
            net = self.pin_net.get((driver[0], pins[0]))
            if net is None:
                return None
        return None

    def is_scan_flop(self, inst):
        return "SI" in self.master(inst)["pins"] and "SE" in self.master(inst)["pins"]

    def is_block(self, inst):
        return self.master(inst)["class"].startswith("BLOCK")

    def chain_head(self, driver):
        """True if a scan input's source is a chain's port, flop or partition."""
        if driver is None:
            return False
        inst, pin = driver
        if inst == "PIN":
            return pin.startswith("scan_in")
        if self.is_scan_flop(inst):
            return self.direction(inst, pin) == "OUTPUT"
        return self.is_block(inst) and pin.startswith("scan_out")

    def reaches_chain(self, net):
        """True if a flop output's net goes on, through buffers, to a scan
        input, a partition's scan input or a port."""
        seen = set()
        front = [net]
        while front:
            following = []
            for current in front:
                seen.add(current)
                for inst, pin in self.nets.get(current, ()):
                    if inst == "PIN":
                        return True
                    if self.is_scan_flop(inst) and pin == "SI":
                        return True
                    if self.is_block(inst) and pin.startswith("scan_in"):
                        return True
                    pins = tree_pins(self.components[inst]["master"])
                    if pins and pin == pins[0]:
                        after = self.pin_net.get((inst, pins[1]))
                        if after is not None and after not in seen:
                            following.append(after)
            front = following
        return False

    def loads_beyond(self, inst, pin):
        """Other connections on the net of an output pin."""
        net = self.pin_net.get((inst, pin))
        if net is None:
            return None, []
        return net, [connection for connection in self.nets[net] if connection != (inst, pin)]


def tied_pins(layout, name, kind):
    """Pins that must sit on the bank's tie-low net while the spare is unused."""
    if kind == "flop":
        return ["D"]
    if kind in TIE_KINDS:
        return []
    return layout.inputs(name)


def tie_faults(layout, name, kind, tie_net, index):
    loose = []
    for pin in tied_pins(layout, name, kind):
        net = layout.pin_net.get((name, pin))
        if tie_net is None or net != tie_net:
            loose.append(f"{pin} on {net or 'no net'}")
    if not loose:
        return []
    if tie_net is None:
        return [f"{', '.join(loose)}, and bank {index} has no tie-low net"]
    return [f"{', '.join(loose)}, not on bank {index}'s tie-low net {tie_net}"]


def open_output_faults(layout, name, kind):
    """An unused spare drives nothing. The tie-low cell and the flop, whose
    output is in a chain, are left out."""
    faults = []
    if kind in ("flop", "tielo"):
        return faults
    for pin in layout.outputs(name):
        net, loads = layout.loads_beyond(name, pin)
        if loads:
            faults.append(f"output {pin} drives net {net} but the spare is not listed as used")
    return faults


def used_line(layout, name, index):
    def pins(names):
        return " ".join(f"{pin}={layout.pin_net.get((name, pin)) or '-'}" for pin in names)
    inputs = pins(layout.inputs(name)) or "no inputs"
    return f"used {name} from bank {index}: {inputs} -> {pins(layout.outputs(name))}"


def used_faults(layout, name, kind, tie_net):
    """A used spare has its inputs on nets, at least one of them off the tie
    net, and drives something. Some inputs may stay tied, as when an AOI22
    stands in for an AOI21."""
    faults = []
    pins = tied_pins(layout, name, kind)
    nets = [layout.pin_net.get((name, pin)) for pin in pins]
    floating = [pin for pin, net in zip(pins, nets) if net is None]
    if floating:
        faults.append(f"input {', '.join(floating)} on no net")
    elif pins and all(net == tie_net for net in nets):
        faults.append("listed as used but its inputs are all still tied low")
    if kind != "flop":
        for pin in layout.outputs(name):
            if not layout.loads_beyond(name, pin)[1]:
                faults.append(f"output {pin} drives nothing")
    return faults


def flop_faults(layout, name, clock, scan_enable):
    faults = []
    nets = {pin: layout.pin_net.get((name, pin)) for pin in ("CLK", "SE", "SI", "QN")}
    if layout.source(nets["CLK"]) != ("PIN", clock):
        faults.append(f"CLK on {nets['CLK'] or 'no net'}, not on the {clock} tree")
    if layout.source(nets["SE"]) != ("PIN", scan_enable):
        faults.append(f"SE on {nets['SE'] or 'no net'}, not on the {scan_enable} tree")
    if not layout.chain_head(layout.source(nets["SI"])):
        faults.append(f"SI on {nets['SI'] or 'no net'}, which no scan input or flop drives")
    if nets["QN"] is None or not layout.reaches_chain(nets["QN"]):
        faults.append(f"QN on {nets['QN'] or 'no net'}, which reaches no scan input")
    return faults


def site_lines(layout, sites, blocks):
    """Every row line as (y centre, x centre of site 0, step, segments),
    doubled DEF units, segments as index ranges clear of the blocks."""
    lines = []
    for row in layout.design["rows"]:
        if len(row) < 13 or row[6] != "DO" or row[8] != "BY" or row[10] != "STEP":
            raise ParseError(f"row not understood: {' '.join(row)}")
        site = sites.get(row[2])
        if site is None:
            raise ParseError(f"no LEF for site {row[2]}")
        width, height = (round(value * layout.units) for value in site["size"])
        x0, y0 = int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = int(row[11]), int(row[12])
        if count_x > 1 and step_x <= 0:
            raise ParseError(f"row {row[1]} has no step along x")
        step_x = step_x or width
        for j in range(count_y):
            y = y0 + j * step_y
            segments = [(0, count_x - 1)]
            for bx0, by0, bx1, by1 in blocks:
                if by1 <= y or by0 >= y + height:
                    continue
                first = (bx0 - width - x0) // step_x + 1
                last = -((x0 - bx1) // step_x) - 1
                kept = []
                for low, high in segments:
                    if last < low or first > high:
                        kept.append((low, high))
                        continue
                    if low < first:
                        kept.append((low, first - 1))
                    if last < high:
                        kept.append((last + 1, high))
                segments = kept
            if segments:
                lines.append((2 * y + height, 2 * x0 + width, 2 * step_x, segments))
    return lines


def distances(lines, spares, limit):
    """Largest Manhattan distance from a site centre to the nearest spare
    centre, where it is, the number of sites, and how many are within the
    limit. All in doubled DEF units.

    Along one row the distance is the lower envelope of one V per spare,
    apex at the spare's x and raised by its distance in y. A V that another
    covers at its apex is dropped; the rest keep their x order, so between
    two neighbours the largest value is at their crossing."""
    spares = sorted(spares)
    spare_x = [x for x, _ in spares]
    spare_y = [y for _, y in spares]
    worst = (-1, None)
    total = 0
    within = 0
    for y, origin, step, segments in lines:
        apex_x = []
        apex_h = []
        for x, sy in zip(spare_x, spare_y):
            h = abs(y - sy)
            if apex_x and h >= apex_h[-1] + x - apex_x[-1]:
                continue
            while apex_x and apex_h[-1] >= h + x - apex_x[-1]:
                apex_x.pop()
                apex_h.pop()
            apex_x.append(x)
            apex_h.append(h)

        def value(index):
            x = origin + index * step
            k = bisect_left(apex_x, x)
            best = apex_h[k] + apex_x[k] - x if k < len(apex_x) else None
            if k > 0:
                left = apex_h[k - 1] + x - apex_x[k - 1]
                best = left if best is None else min(best, left)
            return best

        starts = [low for low, _ in segments]
        candidates = set()
        for low, high in segments:
            candidates.update((low, high))
            total += high - low + 1
        for k in range(len(apex_x) - 1):
            crossing = (apex_h[k + 1] - apex_h[k] + apex_x[k] + apex_x[k + 1]) / 2
            index = int((crossing - origin) // step)
            for candidate in (index, index + 1):
                position = bisect_right(starts, candidate) - 1
                if position >= 0 and candidate <= segments[position][1]:
                    candidates.add(candidate)
        for index in candidates:
            distance = value(index)
            if distance > worst[0]:
                worst = (distance, (origin + index * step, y))

        if limit is None:
            continue
        spans = []
        for x, h in zip(apex_x, apex_h):
            if h > limit:
                continue
            low, high = x - (limit - h), x + (limit - h)
            if spans and low <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], high)
            else:
                spans.append([low, high])
        for low, high in spans:
            first = -((origin - low) // step)
            last = (high - origin) // step
            for segment_low, segment_high in segments:
                count = min(last, segment_high) - max(first, segment_low) + 1
                if count > 0:
                    within += count
    return worst, total, within


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-distance", type=float, help="um from every site to a spare")
    parser.add_argument("--banks", type=int, help="expected banks, numbered from 00")
    parser.add_argument("--eco-used", nargs="+", default=[], metavar="NAME_OR_FILE",
                        help="spares that an ECO may rewire")
    parser.add_argument("--clock", default="clk", help="port of the spare flops' clock")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", help="file for the full report")
    args = parser.parse_args()

    report = []
    verdicts = []
    failures = {}

    def fail(item, text):
        verdicts.append(f"FAIL {item}: {text}")
        key = item.split()[0]
        failures[key] = failures.get(key, 0) + 1

    def finish():
        bank_table = [line for line in report if line.startswith("bank ")]
        if failures:
            total = sum(failures.values())
            summary = (f"SPARES FAIL: {total} failed item{'s' if total > 1 else ''} ("
                       + ", ".join(f"{key} {count}" for key, count in failures.items()) + ")")
        else:
            summary = "SPARES PASS: " + "; ".join(line.split(": ", 1)[0][5:] for line in verdicts)
        lines = report + verdicts + [summary]
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print("\n".join(line for line in lines if line not in bank_table))
        return 1 if failures else 0

    # Layout
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            fail("input", f"{path} not found")
    if failures:
        return finish()
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file, nets=False)
        orientations, nets = read_layout(args.def_file)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        fail("parse", f"{args.def_file}: {error}")
        return finish()
    unknown = sorted({component["master"] for component in design["components"].values()} - set(macros))
    if unknown:
        fail("lef", f"no LEF for {', '.join(unknown[:5])}")
    strays = sorted({inst for connections in nets.values() for inst, _ in connections
                     if inst != "PIN" and inst not in design["components"]})
    if strays:
        fail("parse", f"nets connect to {len(strays)} missing components, {', '.join(strays[:3])}")
    if failures:
        return finish()
    layout = Layout(design, orientations, nets, macros)
    units = layout.units

    # Banks and their cells
    banks = {}
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None or match.group(2) not in KINDS:
            fail(f"touched {name}", "named as a spare but of no bank's set (extra)")
            continue
        banks.setdefault(match.group(1), {})[match.group(2)] = name
    if not banks:
        fail("banks", "no spare cells in the DEF")
        return finish()
    last = args.banks - 1 if args.banks is not None else max(int(index) for index in banks)
    expected = [f"{index:02d}" for index in range(last + 1)]
    for index in sorted(set(banks) - set(expected)):
        for name in banks.pop(index).values():
            fail(f"touched {name}", f"bank {index} is beyond the {len(expected)} expected (extra)")
    if all(index in banks for index in expected):
        verdicts.append(f"PASS banks: {len(expected)} banks, numbered 00 to {expected[-1]}")
    spares = {}
    for index in expected:
        if index not in banks:
            fail(f"touched bank {index}", f"all {len(KINDS)} spares missing (removed)")
            continue
        for kind in KINDS:
            name = f"spare_{index}_{kind}"
            if kind in banks[index]:
                spares[name] = (index, kind)
            else:
                fail(f"touched {name}", "missing (removed)")

    counted = sum(1 for inst, component in design["components"].items()
                  if not NOT_COUNTED.match(component["master"]) and not layout.is_block(inst))
    report.append(f"banks {len(banks)} of {len(expected)} expected, {len(spares)} spare cells")
    report.append(f"{'kind':6s} {'master':22s} {'cells':>6s}")
    for kind, master in KINDS.items():
        count = sum(1 for _, spare_kind in spares.values() if spare_kind == kind)
        report.append(f"{kind:6s} {master:22s} {count:6d}")
    report.append(f"{'total':29s} {len(spares):6d}")
    report.append(f"spare share {100.0 * len(spares) / counted:.2f}% of {counted} standard cells "
                  "other than fill, tap and decap")

    centres = []
    bank_centres = {}
    for name, (index, _) in spares.items():
        box = layout.box(name)
        if box is None:
            continue
        centre = (box[0] + box[2], box[1] + box[3])
        centres.append(centre)
        bank_centres.setdefault(index, []).append(centre)
    for index in sorted(bank_centres):
        points = bank_centres[index]
        x = sum(point[0] for point in points) / len(points) / 2 / units
        y = sum(point[1] for point in points) / len(points) / 2 / units
        report.append(f"bank {index} {len(points):2d} cells, centre ({x:.2f}, {y:.2f}) um")

    # Untouched: the kind's master, FIXED, every one present
    for name, (index, kind) in sorted(spares.items()):
        component = design["components"][name]
        if component["master"] != KINDS[kind]:
            fail(f"touched {name}", f"{component['master']}, not {KINDS[kind]} (resized or swapped)")
        if component["status"] != "FIXED":
            fail(f"touched {name}", f"placement {component['status'] or 'UNPLACED'}, not FIXED")
    if "touched" not in failures:
        verdicts.append(f"PASS touched: all {len(spares)} spares present, on their masters and FIXED")

    # Used spares
    used = []
    for name in read_names(args.eco_used):
        if name not in spares:
            fail(f"used {name}", "listed as used but not a spare of the DEF")
        elif name not in used:
            used.append(name)

    # Tied inputs, open outputs and the flops' clock, scan enable and chain
    for name, (index, kind) in sorted(spares.items()):
        tielo = f"spare_{index}_tielo"
        tie_net = layout.pin_net.get((tielo, "L")) if tielo in spares else None
        if name in used:
            report.append(used_line(layout, name, index))
            for text in used_faults(layout, name, kind, tie_net):
                fail(f"used {name}", text)
        else:
            for text in tie_faults(layout, name, kind, tie_net, index):
                fail(f"tie {name}", text)
            for text in open_output_faults(layout, name, kind):
                fail(f"wiring {name}", text)
        if kind == "flop":
            for text in flop_faults(layout, name, args.clock, args.scan_enable):
                fail(f"wiring {name}", text)
    if "tie" not in failures:
        verdicts.append(f"PASS tie: the inputs of all {len(spares) - len(used)} unused spares "
                        "on their bank's tie-low net")
    if "wiring" not in failures:
        verdicts.append(f"PASS wiring: spare flops on {args.clock}, {args.scan_enable} and the chains, "
                        "unused outputs open")
    if used and "used" not in failures:
        verdicts.append(f"PASS used: {len(used)} spares rewired by the ECO")

    # Distance from every site to the nearest spare
    blocks = [layout.box(inst) for inst in design["components"]
              if layout.is_block(inst) and layout.box(inst) is not None]
    try:
        lines = site_lines(layout, macros, blocks)
    except ParseError as error:
        fail("parse", str(error))
        return finish()
    limit = round(2 * args.max_distance * units) if args.max_distance is not None else None
    if not lines or not centres:
        fail("distance", "no standard-cell sites or no placed spares")
        return finish()
    (worst, where), total, within = distances(lines, centres, limit)
    where_text = f"({where[0] / 2 / units:.2f}, {where[1] / 2 / units:.2f}) um"
    report.append(f"sites {total}, farthest from a spare {worst / 2 / units:.2f} um at {where_text}")
    if limit is None:
        verdicts.append(f"PASS distance: farthest site {worst / 2 / units:.2f} um from a spare, "
                        "no limit given")
    else:
        share = 100.0 * within / total
        report.append(f"sites within {args.max_distance:g} um of a spare {within} ({share:.2f}%)")
        if worst > limit:
            fail("distance", f"{total - within} sites beyond {args.max_distance:g} um of a spare, "
                 f"the farthest {worst / 2 / units:.2f} um at {where_text}")
        else:
            verdicts.append(f"PASS distance: every site within {args.max_distance:g} um of a spare, "
                            f"the farthest {worst / 2 / units:.2f} um")

    return finish()


if __name__ == "__main__":
    sys.exit(main())
