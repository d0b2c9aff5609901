#!/usr/bin/env python3
"""Holds a placed design (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

# The partition is sized for 48% after routing; a placement leaves up to four
# points of that for the clock tree and hold buffers.
UTILIZATION_PLACED = (44.0, 48.0)
CHAIN_MAX = 250
CHANNEL_MAX_UM = 10.0
BUFFERS = re.compile(r"^(BUF|INV|HB)")

# Expected side of each pin, first match wins
LEVELS = {
    "part": {
        "top_layer": "M6",
        "pins": [
            ("win_*", "N"), ("cfg_*", "N"), ("scan_*", "N"), ("rst", "N"),
            ("nbr_in_*", "W"), ("nbr_out_*", "E"), ("smp_*", "S"), ("clk", "S"),
        ],
        "orient": {"fakeram7_64x28": "N"},
        "utilization": True,
        "chains": 16,
    },
    "top": {
        "top_layer": "M7",
        "pins": [
            ("sym_*", "W"), ("rst_n", "W"), ("dac_*", "S"), ("clk", "S"),
            ("s_axi_*", "N"), ("aclk", "N"), ("aresetn", "N"), ("scan_*", "N"),
        ],
        "orient": {"fakeram7_256x32": "FN", "ssbtx_part": "N"},
        "utilization": False,
        "chains": None,
    },
}


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "SITE", "pins": {}}
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) for v in row[1:]) for row in rows]
    design["site"] = rows[0][0] if rows else None

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry.group(3))
        design["components"][unescape(entry.group(1))] = {
            "master": entry.group(2),
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        body = entry.group(3)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        design["pins"][unescape(entry.group(1))] = {
            "net": unescape(entry.group(2)),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "direction": direction.group(1) if direction else "INPUT",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        body = entry.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        design["nets"][unescape(entry.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)
        ]
    return design


class Checker:
    def __init__(self, level, design, masters, settings):
        self.level = level
        self.rules = LEVELS[level]
        self.design = design
        self.masters = masters
        self.settings = settings
        self.utilization_placed = UTILIZATION_PLACED
        self.failures = []
        self.units = design["units"]
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def fail(self, message):
        self.failures.append(message)

    def um(self, value):
        return value / self.units

    def master(self, inst):
        name = self.design["components"][inst]["master"]
        if name not in self.masters:
            raise SystemExit(f"check_floorplan: no LEF for {name}")
        return self.masters[name]

    def box(self, inst):
        component = self.design["components"][inst]
        width, height = self.master(inst)["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["place"]
        return (x, y, x + round(width * self.units), y + round(height * self.units))

    def macros(self):
        return [inst for inst, c in self.design["components"].items()
                if self.master(inst)["class"].startswith("BLOCK")]

    def core(self):
        """The bounding box of the rows."""
        rows = self.design["rows"]
        height = round(self.masters[self.design["site"]]["size"][1] * self.units)
        return (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] * r[4] for r in rows), max(r[1] + (r[3] - 1) * r[5] + height for r in rows))

    def check_settings(self):
        top = self.settings.get("MAX_ROUTING_LAYER")
        if top != self.rules["top_layer"]:
            self.fail(f"routing layers: MAX_ROUTING_LAYER is {top}, the specification's top layer is {self.rules['top_layer']}")
        bottom = self.settings.get("MIN_ROUTING_LAYER", "M1")
        if not re.match(r"^M[12]$", bottom):
            self.fail(f"routing layers: MIN_ROUTING_LAYER is {bottom}")
        if self.rules["chains"] is not None:
            if int(self.settings.get("SCAN_CHAINS", 0)) != self.rules["chains"]:
                self.fail(f"scan: SCAN_CHAINS is {self.settings.get('SCAN_CHAINS')}, not {self.rules['chains']}")
        if int(self.settings.get("SCAN_CHAIN_MAX", CHAIN_MAX + 1)) > CHAIN_MAX:
            self.fail(f"scan: SCAN_CHAIN_MAX is {self.settings.get('SCAN_CHAIN_MAX')}, over {CHAIN_MAX}")

    def check_die(self):
        wanted = [round(float(v) * self.units) for v in self.settings.get("DIE_AREA", "").split()]
        if list(self.design["die"]) != wanted:
            self.fail(f"die: {self.design['die']} in the layout, {wanted} in the flow's settings")

    def check_placement(self):
        unplaced = [inst for inst, c in self.design["components"].items() if c["place"] is None]
        if unplaced:
            self.fail(f"placement: {len(unplaced)} instances unplaced, such as {unplaced[0]}")

    def check_utilization(self):
        if not self.rules["utilization"]:
            return
        x0, y0, x1, y1 = self.core()
        core_area = self.um(x1 - x0) * self.um(y1 - y0)
        used = 0.0
        for inst in self.design["components"]:
            master = self.master(inst)
            if master["class"].startswith("CORE SPACER") or master["class"].startswith("CORE ANTENNACELL"):
                continue
            if master["class"].startswith("BLOCK"):
                bx0, by0, bx1, by1 = self.box(inst)
                used += self.um(bx1 - bx0) * self.um(by1 - by0)
            else:
                used += master["size"][0] * master["size"][1]
        utilization = 100.0 * used / core_area
        print(f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core")
        low, high = self.utilization_placed
        if not low <= utilization <= high:
            self.fail(f"utilization: {utilization:.1f}%, a placement must lie between {low}% and {high}%")

    def check_keepouts(self):
        halo_x = round(float(self.settings.get("MACRO_ROWS_HALO_X", 0)) * self.units)
        halo_y = round(float(self.settings.get("MACRO_ROWS_HALO_Y", 0)) * self.units)
        if self.level == "part" and (halo_x <= 0 or halo_y <= 0):
            self.fail("keep-out: the SRAMs have no halo")
        zones = []
        for macro in self.macros():
            x0, y0, x1, y1 = self.box(macro)
            zones.append((macro, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
        for inst, component in self.design["components"].items():
            if component["place"] is None or self.master(inst)["class"].startswith("BLOCK"):
                continue
            x0, y0, x1, y1 = self.box(inst)
            for macro, zx0, zy0, zx1, zy1 in zones:
                if x0 < zx1 and x1 > zx0 and y0 < zy1 and y1 > zy0:
                    self.fail(f"keep-out: {inst} lies within the halo of {macro}")
                    break

    def check_channels(self):
        if self.level != "top":
            return
        dx0, dy0, dx1, dy1 = self.design["die"]
        blocks = sorted((self.box(inst), inst) for inst in self.macros()
                        if self.design["components"][inst]["master"] == "ssbtx_part")
        if not blocks:
            self.fail("channels: no partitions placed")
            return
        gaps = [("north", dy1 - max(b[3] for b, _ in blocks)),
                ("south", min(b[1] for b, _ in blocks) - dy0),
                ("east", dx1 - blocks[-1][0][2])]
        for (left, name_left), (right, name_right) in zip(blocks, blocks[1:]):
            gaps.append((f"{name_left} to {name_right}", right[0] - left[2]))
        for name, gap in gaps:
            if self.um(gap) > CHANNEL_MAX_UM + 1e-6:
                self.fail(f"channels: {name} is {self.um(gap):.2f} um wide")

    def pin_side(self, pin):
        x, y = pin["place"]
        dx0, dy0, dx1, dy1 = self.design["die"]
        distances = {"W": x - dx0, "E": dx1 - x, "S": y - dy0, "N": dy1 - y}
        return min(distances, key=distances.get)

    def check_pins(self):
        for name, pin in sorted(self.design["pins"].items()):
            if name in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS"):
                continue
            if pin["place"] is None:
                self.fail(f"pins: {name} is not placed")
                continue
            expected = next((side for pattern, side in self.rules["pins"] if fnmatch.fnmatchcase(name, pattern)), None)
            if expected is None:
                self.fail(f"pins: {name} has no side in the floorplan")
            elif self.pin_side(pin) != expected:
                self.fail(f"pins: {name} is on the {self.pin_side(pin)} edge, the floorplan has it on {expected}")
            layer = pin["layer"]
            if layer and int(layer[1:]) > int(self.rules["top_layer"][1:]):
                self.fail(f"routing layers: pin {name} is on {layer}")
        if self.level == "part":
            self.check_columns()

    def check_columns(self):
        # Column j ends over the six I and six Q bits of sample j.
        x0, _, x1, _ = self.core()
        width = (x1 - x0) / 8
        for name, pin in self.design["pins"].items():
            match = re.match(r"^smp_[iq]\[(\d+)\]$", name)
            if match and pin["place"]:
                column = int(match.group(1)) // 6
                if not x0 + column * width <= pin["place"][0] <= x0 + (column + 1) * width:
                    self.fail(f"pins: {name} is not under column {column}")

    def check_orientation(self):
        for inst in self.macros():
            component = self.design["components"][inst]
            wanted = self.rules["orient"].get(component["master"])
            if wanted is None:
                self.fail(f"macros: {inst} ({component['master']}) has no orientation in the floorplan")
            elif component["orient"] != wanted:
                self.fail(f"macros: {inst} is {component['orient']}, the floorplan has {wanted}")

    def driver(self, net):
        """The output pin or input port that drives a net."""
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.master(inst)["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(self, inst, pin="CLK", depth=0):
        net = self.pin_net.get((inst, pin))
        source = self.driver(net) if net else None
        if source is None or depth > 64:
            return None
        driver, out = source
        if driver == "PIN":
            return out
        master = self.master(driver)
        if "CLK" in master["pins"]:
            return self.clock_root(driver, "CLK", depth + 1)
        inputs = [p for p, d in master["pins"].items() if d == "INPUT"]
        if len(inputs) == 1:
            return self.clock_root(driver, inputs[0], depth + 1)
        return None

    def scan_successors(self, net, visited=None):
        """Scan inputs and ports that a net reaches through buffers, however
        many; a loop of buffers is followed once."""
        if visited is None:
            visited = set()
        if net in visited:
            return []
        visited.add(net)
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "SI" and self.design["components"][inst]["master"].startswith("SDF"):
                found.append((inst, pin))
            elif self.master(inst)["class"].startswith("BLOCK") and pin.startswith("scan_in"):
                found.append((inst, pin))
            elif (BUFFERS.match(self.design["components"][inst]["master"])
                  and self.master(inst)["pins"].get(pin) == "INPUT"):
                for out, direction in self.master(inst)["pins"].items():
                    if direction == "OUTPUT" and (inst, out) in self.pin_net:
                        found += self.scan_successors(self.pin_net[(inst, out)], visited)
        return found

    def check_chains(self):
        flops = {inst for inst, c in self.design["components"].items() if c["master"].startswith("SDF")}
        async_inputs = self.settings.get("SCAN_ASYNC_INPUTS", "").split()
        seen = set()
        chains = 0
        for name in sorted(self.design["pins"], key=lambda n: (len(n), n)):
            if not name.startswith("scan_in"):
                continue
            chain = []
            step = self.scan_successors(self.design["pins"][name]["net"])
            while True:
                if len(step) != 1:
                    self.fail(f"scan: the chain from {name} forks or stops after {len(chain)} flops")
                    break
                inst, pin = step[0]
                if inst == "PIN" or pin.startswith("scan_in"):
                    break
                if inst in seen:
                    self.fail(f"scan: {inst} is in two chains")
                    break
                seen.add(inst)
                chain.append(inst)
                step = self.scan_successors(self.pin_net.get((inst, "QN"), ""))
            if not chain:
                continue
            chains += 1
            roots = {self.clock_root(inst) for inst in chain}
            if len(chain) > CHAIN_MAX:
                self.fail(f"scan: the chain from {name} has {len(chain)} flops")
            if len(roots) != 1 or None in roots:
                self.fail(f"scan: the chain from {name} spans clock domains {sorted(map(str, roots))}")
            last = chain[-1]
            data = self.driver(self.pin_net.get((last, "D"), ""))
            if data and data[0] == "PIN" and data[1] in async_inputs:
                self.fail(f"scan: the chain from {name} ends on {last}, the first stage of a synchronizer")
        missing = flops - seen
        if missing:
            self.fail(f"scan: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        plain = [inst for inst, c in self.design["components"].items() if re.match(r"^DFF", c["master"])]
        if plain:
            self.fail(f"scan: {len(plain)} flops have no scan, such as {plain[0]}")
        expected = self.rules["chains"]
        if expected is not None and chains != expected:
            self.fail(f"scan: {chains} chains, the floorplan has {expected}")
        print(f"{chains} scan chains hold {len(seen)} flops")

    def run(self):
        self.check_settings()
        self.check_die()
        self.check_placement()
        self.check_utilization()
        self.check_keepouts()
        self.check_channels()
        self.check_pins()
        self.check_orientation()
        self.check_chains()
        return self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", nargs="+", required=True,
                        help="the level's config.mk, then any file that overrides its settings")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        default=UTILIZATION_PLACED, help="window of the placed partition's utilization in percent")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="open items; a row floorplan.LEVEL.KIND keeps a miss of that kind open")
    args = parser.parse_args()

    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    checker = Checker(args.level, read_def(args.def_file), read_lefs(args.lef), settings)
    checker.utilization_placed = tuple(args.utilization)
    failures = checker.run()
    listed = read_pending(args.pending, args.level) if args.pending else {}
    open_items = [failure for failure in failures if failure.split(":")[0] in listed]
    failures = [failure for failure in failures if failure not in open_items]
    for failure in open_items:
        print(f"OPEN {failure} (listed: {listed[failure.split(':')[0]]})")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else ("OPEN" if open_items else "PASS")
    print(f"check_floorplan {args.level}: {verdict} ({len(failures)} failures, {len(open_items)} open)")
    return 1 if failures else 0


def read_pending(path, level):
    """Rows 'floorplan.LEVEL.KIND reason' of the open-items list, by kind"""
    listed = {}
    prefix = f"floorplan.{level}."
    for line in open(path, encoding="utf-8"):
        words = line.split(None, 1)
        if words and words[0].startswith(prefix):
            listed[words[0][len(prefix):]] = words[1].strip() if len(words) > 1 else ""
    return listed


if __name__ == "__main__":
    sys.exit(main())
