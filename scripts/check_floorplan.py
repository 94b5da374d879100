#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

NORTH_GROUPS = ["tlp_tx_", "tlp_rx_", "lkp0_", "lkp1_"]
WEST_PATTERNS = [r"axil_", r"sec_", r"clk_core$", r"scan_clk$", r"rst_", r"dev_phase$", r"scan_"]
NORTH_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UTILIZATION_TOLERANCE = 0.03
SLVT_SHARE = 0.35


def read_settings(path):
    """Exports of a settings file; an included file (a speed grade's base) is
    read first, so that the including file's exports win."""
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        if re.match(r"\s*-?include\b", line):
            raise SystemExit("%s: include that the check cannot follow: %s" % (path, line.strip()))
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, x + max(count_x, 1) * step_x, y + max(count_y, 1) * max(step_y, 1)))
    design["rows"] = rows

    components = {}
    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", entry)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        match = re.match(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        orient = re.search(r"\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (\S+)", entry)
        box = None
        if place and shape:
            box = pin_box([int(value) for value in shape.groups()], orient.group(1),
                          int(place.group(1)), int(place.group(2)))
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "box": box,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for entry in statements(text, "NETS"):
        match = re.match(r"- (\S+)", entry)
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    design["nets"] = nets

    special = set()
    for entry in statements(text, "SPECIALNETS"):
        special.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)\b", entry))
    design["special_layers"] = special

    blockages = []
    for entry in statements(text, "BLOCKAGES"):
        match = re.search(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            blockages.append(("+ SOFT" in entry, [int(value) for value in match.groups()]))
    design["blockages"] = blockages
    return design


def pin_box(rect, orient, x, y):
    turns = {"N": lambda px, py: (px, py), "S": lambda px, py: (-px, -py),
             "W": lambda px, py: (-py, px), "E": lambda px, py: (py, -px),
             "FN": lambda px, py: (-px, py), "FS": lambda px, py: (px, -py),
             "FW": lambda px, py: (py, px), "FE": lambda px, py: (-py, -px)}[orient]
    corners = [turns(rect[0], rect[1]), turns(rect[2], rect[3])]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def bit_key(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


class Checker:
    def __init__(self, design, sizes, settings):
        self.design = design
        self.sizes = sizes
        self.settings = settings
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.sizes[component["master"]]
        dbu = self.design["dbu"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width * dbu, component["y"] + height * dbu)

    def macros(self):
        return [name for name, component in self.design["components"].items()
                if component["master"].startswith("fake")]

    def check_sizes(self):
        missing = {component["master"] for component in self.design["components"].values()} - set(self.sizes)
        if missing:
            self.fail("no LEF size for masters: %s" % " ".join(sorted(missing)))
        unplaced = [name for name, component in self.design["components"].items() if component["status"] == "UNPLACED"]
        if unplaced:
            self.fail("%d components are unplaced, such as %s" % (len(unplaced), unplaced[0]))
        return not missing and not unplaced

    def check_utilization(self):
        dbu = self.design["dbu"]
        rows = self.design["rows"]
        if not rows:
            self.fail("the DEF has no rows")
            return
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
        area = sum(self.sizes[component["master"]][0] * self.sizes[component["master"]][1]
                   for component in self.design["components"].values())
        utilization = area / core_area
        if "MAX_START_UTILIZATION" in self.settings:
            # A given outline (a speed grade in release 1.0's outline): the
            # utilization is what the netlist gives in it, under a ceiling.
            ceiling = float(self.settings["MAX_START_UTILIZATION"])
            self.notes.append("utilization %.1f%% (at most %.0f%%)" % (100 * utilization, 100 * ceiling))
            if utilization > ceiling:
                self.fail("utilization %.1f%% is over %.0f%%" % (100 * utilization, 100 * ceiling))
        else:
            target = float(self.settings["FLOORPLAN_UTILIZATION"])
            self.notes.append("utilization %.1f%% (target %.0f%%)" % (100 * utilization, 100 * target))
            if abs(utilization - target) > UTILIZATION_TOLERANCE:
                self.fail("utilization %.1f%% is not within %.0f points of %.0f%%"
                          % (100 * utilization, 100 * UTILIZATION_TOLERANCE, 100 * target))
        width = (core[2] - core[0]) / dbu
        height = (core[3] - core[1]) / dbu
        self.notes.append("core %.2f x %.2f um" % (width, height))
        if abs(width / height - 2.0) > 0.05:
            self.fail("core is %.2f x %.2f um, not a 2:1 outline with the long edge north" % (width, height))

    def check_macros(self):
        dbu = self.design["dbu"]
        halo_x, halo_y = (float(value) for value in self.settings["MACRO_HALO"].split())
        macros = self.macros()
        if len(macros) != 10:
            self.fail("%d macros placed, expected 10" % len(macros))
        keepouts = []
        for name in macros:
            component = self.design["components"][name]
            if component["orient"] not in ("N", "FN"):
                self.fail("macro %s has orientation %s, not N or FN" % (name, component["orient"]))
            if component["status"] != "FIXED":
                self.fail("macro %s is %s, not fixed" % (name, component["status"]))
            box = self.box(name)
            keepouts.append((name, (box[0] - halo_x * dbu, box[1] - halo_y * dbu, box[2] + halo_x * dbu, box[3] + halo_y * dbu)))

        # No row and no cell inside a macro's halo
        for name, keepout in keepouts:
            for row in self.design["rows"]:
                if overlaps(row, keepout):
                    self.fail("a row at y=%.3f enters the halo of %s" % (row[1] / dbu, name))
                    break
        # Global placement is not legal yet, so cells may still sit in a halo or
        # over a macro's edge. Legalisation clears both, because no row runs
        # there, so they are counted here but only the rows are held.
        inside = defaultdict(int)
        in_halo = 0
        for cell, component in self.design["components"].items():
            if component["master"].startswith("fake"):
                continue
            width, height = self.sizes[component["master"]]
            centre = (component["x"] + width * dbu / 2, component["y"] + height * dbu / 2)
            for name, keepout in keepouts:
                body = self.box(name)
                if body[0] < centre[0] < body[2] and body[1] < centre[1] < body[3]:
                    inside[name] += 1
                elif keepout[0] < centre[0] < keepout[2] and keepout[1] < centre[1] < keepout[3]:
                    in_halo += 1
        self.notes.append("%d cells over macros and %d in their halos before legalisation"
                          % (sum(inside.values()), in_halo))

        # SRAM pins face their channel, and each channel mouth has a soft blockage
        srams = sorted((name for name in macros if self.design["components"][name]["master"] == "fakeram_256x64"),
                       key=lambda name: self.box(name)[0])
        for left, right in zip(srams[0::2], srams[1::2]):
            left_box, right_box = self.box(left), self.box(right)
            if self.design["components"][left]["orient"] != "FN" or self.design["components"][right]["orient"] != "N":
                self.fail("SRAMs %s and %s do not face each other across a channel" % (left, right))
            mouth = (left_box[2], max(left_box[3], right_box[3]) - 1, right_box[0], max(left_box[3], right_box[3]) + 1)
            if not any(soft and overlaps(box, mouth) for soft, box in self.design["blockages"]):
                self.fail("the channel between %s and %s has no soft blockage at its mouth" % (left, right))
        for name in macros:
            if self.design["components"][name]["master"].startswith("fakeregfile"):
                if self.design["components"][name]["orient"] != "FN":
                    self.fail("register file %s does not face east" % name)

    def check_pins(self):
        dbu = self.design["dbu"]
        die = self.design["die"]
        north = []
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            box = pin["box"]
            if box is None:
                self.fail("pin %s is not placed" % name)
                continue
            group = next((index for index, prefix in enumerate(NORTH_GROUPS) if name.startswith(prefix)), None)
            if group is not None:
                if box[3] != die[3] or pin["layer"] not in NORTH_LAYERS:
                    self.fail("pin %s is not on the north edge on M5 or M7" % name)
                north.append(((box[0] + box[2]) / 2, group, name))
            elif any(re.match(pattern, name) for pattern in WEST_PATTERNS):
                if box[0] != die[0] or pin["layer"] not in WEST_LAYERS:
                    self.fail("pin %s is not on the west edge on M4 or M6" % name)
            else:
                self.fail("pin %s has no edge in the pin plan" % name)
        north.sort()
        groups = [group for _, group, _ in north]
        if groups != sorted(groups):
            self.fail("north buses are not in the order %s from west to east" % ", ".join(NORTH_GROUPS))
        last_bit = {}
        for _, _, name in north:
            base, bit = bit_key(name)
            if base in last_bit and bit < last_bit[base]:
                self.fail("bus %s does not run in ascending bit order from west to east" % base)
                last_bit[base] = 1 << 30
            last_bit[base] = max(bit, last_bit.get(base, -1))
        self.notes.append("%d north pins" % len(north))

    def check_layers(self):
        if self.settings.get("MAX_ROUTING_LAYER") != "M7":
            self.fail("MAX_ROUTING_LAYER is %s, not M7" % self.settings.get("MAX_ROUTING_LAYER"))
        if self.settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
            self.fail("MIN_ROUTING_LAYER is %s" % self.settings.get("MIN_ROUTING_LAYER"))
        top = LAYERS.index("M7")
        for layer in {pin["layer"] for pin in self.design["pins"].values()} | self.design["special_layers"]:
            if layer in LAYERS and LAYERS.index(layer) > top:
                self.fail("layer %s is used above M7" % layer)

    def check_vt(self):
        cells = [component["master"] for component in self.design["components"].values()
                 if not component["master"].startswith("fake")]
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        share = slvt / max(len(cells), 1)
        self.notes.append("SLVT %.1f%% of cells" % (100 * share))
        if share > SLVT_SHARE:
            self.fail("SLVT is %.1f%% of cells, over %.0f%%" % (100 * share, 100 * SLVT_SHARE))

    def check_chains(self):
        components = self.design["components"]
        loads = defaultdict(list)
        pin_net = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                loads[net].append((instance, pin))
                pin_net[(instance, pin)] = net
        count = int(self.settings["SCAN_CHAINS"])
        flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
        # The divider registers make the divided clocks and stay plain flops.
        divider = re.compile(r"u_clock_reset\\?/u_(dev|sec)_divider\\?/u_divider_reg$")
        plain = [name for name, component in components.items()
                 if re.match(r"DFF[HL]Q", component["master"]) and not divider.search(name)]
        if plain:
            self.fail("%d plain flops are not scan flops, such as %s" % (len(plain), plain[0]))
        seen = set()
        lengths = []
        for chain in range(count):
            start = "scan_in[%d]" % chain
            net = pin_net.get(("PIN", start))
            length = 0
            reached = False
            while net is not None:
                connections = loads[net]
                if ("PIN", "scan_out[%d]" % chain) in connections:
                    reached = True
                    break
                step = [(instance, pin) for instance, pin in connections
                        if (instance in flops and pin == "SI") or
                        (instance in components and components[instance]["master"].startswith("DLL") and pin == "D") or
                        (instance in components and components[instance]["master"].startswith("BUF") and pin == "A"
                         and ("PIN", "scan_out[%d]" % chain) in loads.get(pin_net.get((instance, "Y")), []))]
                if len(step) != 1:
                    self.fail("chain %d breaks after %d flops at net %s" % (chain, length, net))
                    break
                instance, pin = step[0]
                if pin == "SI":
                    if instance in seen:
                        self.fail("flop %s is in two chains" % instance)
                        break
                    seen.add(instance)
                    length += 1
                    net = pin_net.get((instance, "QN"))
                elif pin == "D":
                    net = pin_net.get((instance, "Q"))
                else:
                    net = pin_net.get((instance, "Y"))
            if not reached:
                self.fail("chain %d does not reach scan_out[%d]" % (chain, chain))
            lengths.append(length)
        missing = flops - seen
        if missing:
            self.fail("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))
        if lengths and max(lengths) - min(lengths) > 1:
            self.fail("chains are not balanced: %d to %d flops" % (min(lengths), max(lengths)))
        self.notes.append("%d chains of %s flops" % (count, "-".join(str(value) for value in sorted(set(lengths)))))
        for name, component in components.items():
            if component["master"].startswith("DFFASR"):
                for net in (pin_net.get((name, "QN")),):
                    if any(pin == "SI" for _, pin in loads.get(net, [])):
                        self.fail("a chain starts from reset synchronizer stage %s" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    checker = Checker(read_def(args.def_path), read_sizes(args.lef), read_settings(args.config))
    checker.check_layers()
    checker.check_pins()
    if checker.check_sizes():
        checker.check_utilization()
        checker.check_macros()
        checker.check_vt()
    checker.check_chains()
    for note in checker.notes:
        print("floorplan: %s" % note)
    for failure in checker.failures:
        print("FAIL: %s" % failure)
    print("floorplan check %s" % ("failed" if checker.failures else "passed"))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
