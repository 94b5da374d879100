#!/usr/bin/env python3
"""Read the hand-off abstract back and hold it to the signed-off DEF and the floorplan."""

import argparse
import re
import sys

from check_floorplan import NORTH_GROUPS, NORTH_LAYERS, WEST_LAYERS, WEST_PATTERNS, bit_key, pin_box, statements

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHIP_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M7"


def read_lef(path, design):
    text = open(path).read()
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(design), re.escape(design)), text, re.S | re.M)
    if not macro:
        sys.exit("FAIL: %s has no macro %s" % (path, design))
    body = macro.group(1)
    abstract = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    found = re.search(r"^\s*CLASS (\w+)", body, re.M)
    abstract["class"] = found.group(1) if found else None
    found = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
    abstract["size"] = (float(found.group(1)), float(found.group(2))) if found else None
    found = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+)", body, re.M)
    if found:
        abstract["origin"] = (float(found.group(1)), float(found.group(2)))

    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = pin.groups()
        use = re.search(r"USE (\w+)", pin_body)
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        abstract["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "shapes": shapes(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        for layer, rect in shapes(obstruction.group(1)):
            abstract["obstructions"].setdefault(layer, []).append(rect)
    return abstract


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def read_def_pins(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    pins = {}
    for entry in statements(text, "PINS"):
        name = re.match(r"- (\S+)", entry).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        boxes = [(layer, pin_box([int(value) for value in rect], place.group(3), int(place.group(1)),
                                 int(place.group(2))))
                 for layer, *rect in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "shapes": [(layer, tuple(value / dbu for value in box)) for layer, box in boxes]}
    return [value / dbu for value in die], pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    abstract = read_lef(args.lef, args.design)
    die, def_pins = read_def_pins(args.def_path)
    failures = []
    tolerance = 0.0005

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract["class"] != "BLOCK":
        failures.append("macro class is %s, not BLOCK" % abstract["class"])
    if abstract["size"] is None:
        failures.append("the macro has no SIZE")
        abstract["size"] = (0.0, 0.0)
    elif abs(abstract["size"][0] - width) > tolerance or abs(abstract["size"][1] - height) > tolerance:
        failures.append("size %.3f x %.3f um is not the die outline %.3f x %.3f um"
                        % (abstract["size"] + (width, height)))
    if abstract["origin"] != (0.0, 0.0):
        failures.append("origin is %s, not 0 0" % (abstract["origin"],))
    size_x, size_y = abstract["size"]

    # Every port of the database, at its place and on its layer
    lef_signals = {name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - lef_signals):
        failures.append("pin %s of the DEF is not in the LEF" % name)
    for name in sorted(lef_signals - def_signals):
        failures.append("pin %s of the LEF is not in the DEF" % name)
    for name in sorted(lef_signals & def_signals):
        lef_shapes = abstract["pins"][name]["shapes"]
        def_shapes = def_pins[name]["shapes"]
        moved = len(lef_shapes) != len(def_shapes) or any(
            layer != def_layer or any(abs(a - (b - offset)) > tolerance
                                      for a, b, offset in zip(rect, def_rect, (die[0], die[1], die[0], die[1])))
            for (layer, rect), (def_layer, def_rect) in zip(sorted(lef_shapes), sorted(def_shapes)))
        if moved:
            failures.append("pin %s differs from the DEF in layer or place" % name)

    # North edge: the frozen order of the four buses, each in ascending bit order
    north = []
    west = []
    for name in sorted(lef_signals):
        pin_shapes = abstract["pins"][name]["shapes"]
        if not pin_shapes:
            failures.append("pin %s has no shape" % name)
            continue
        layer, (left, bottom, right, top) = pin_shapes[0]
        group = next((index for index, prefix in enumerate(NORTH_GROUPS) if name.startswith(prefix)), None)
        if group is not None:
            if abs(top - size_y) > tolerance or layer not in NORTH_LAYERS:
                failures.append("pin %s is not on the north edge on %s" % (name, " or ".join(sorted(NORTH_LAYERS))))
            north.append(((left + right) / 2, group, name))
        elif any(re.match(pattern, name) for pattern in WEST_PATTERNS):
            if abs(left) > tolerance or layer not in WEST_LAYERS:
                failures.append("pin %s is not on the west edge on %s" % (name, " or ".join(sorted(WEST_LAYERS))))
            west.append(name)
        else:
            failures.append("pin %s belongs to no edge of the pin plan" % name)
    north.sort()
    if [group for _, group, _ in north] != sorted(group for _, group, _ in north):
        failures.append("north pins are not in the order %s from west to east" % ", ".join(NORTH_GROUPS))
    bits = {}
    for _, _, name in north:
        bus, bit = bit_key(name)
        bits.setdefault(bus, []).append(bit)
    for bus, order in bits.items():
        if any(later <= earlier for earlier, later in zip(order, order[1:])):
            failures.append("bus %s does not run in ascending bit order from west to east" % bus)

    # Obstructions over the signal layers, nothing on the chip grid's layers
    for layer in SIGNAL_LAYERS:
        rects = abstract["obstructions"].get(layer, [])
        if not any(rect[0] <= tolerance and rect[1] <= tolerance and rect[2] >= width - tolerance
                   and rect[3] >= height - tolerance for rect in rects):
            failures.append("no obstruction covers the die on %s" % layer)
    for layer in CHIP_LAYERS:
        if layer in abstract["obstructions"]:
            failures.append("obstruction on %s, which belongs to the chip grid" % layer)
        for name, pin in abstract["pins"].items():
            if any(shape_layer == layer for shape_layer, _ in pin["shapes"]):
                failures.append("pin %s has a shape on %s, which belongs to the chip grid" % (name, layer))

    # Supply pins
    supply_shapes = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(name)
        if pin is None:
            failures.append("no supply pin %s" % name)
            continue
        if pin["use"] != use:
            failures.append("supply pin %s has USE %s, not %s" % (name, pin["use"], use))
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            failures.append("supply pin %s is on %s, not on %s alone" % (name, "/".join(layers) or "no layer",
                                                                        SUPPLY_LAYER))
        expected = len(def_pins.get(name, {}).get("shapes", []))
        if len(pin["shapes"]) != expected:
            failures.append("supply pin %s has %d shapes, the DEF %d" % (name, len(pin["shapes"]), expected))
        supply_shapes[name] = len(pin["shapes"])

    print("LEF: %s, %.3f x %.3f um (die %.3f x %.3f um)" % (args.design, size_x, size_y, width, height))
    print("LEF: %d signal pins (DEF %d), %d north, %d west" % (len(lef_signals), len(def_signals), len(north),
                                                                len(west)))
    print("LEF: obstructions on %s" % " ".join(layer for layer in abstract["obstructions"]))
    print("LEF: supply shapes %s" % ", ".join("%s %d on %s" % (name, count, SUPPLY_LAYER)
                                              for name, count in supply_shapes.items()))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("LEF check %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
