"""Pin order of a DEF, by side and along it, for the hand-off."""
import re
import sys

ROTATIONS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
SIDES = ("north", "west", "south", "east")

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pins = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
if not pins:
    sys.exit("no PINS section in %s" % sys.argv[1])


def microns(value):
    return value / units


# Signal pins by side; supply pins by their shapes
found = {side: [] for side in SIDES}
supplies = []
blocks = pins.group(2).split("\n    - ")[1:]
if len(blocks) != int(pins.group(1)):
    sys.exit("read %d pins, the DEF declares %s" % (len(blocks), pins.group(1)))
for block in blocks:
    name = block.split()[0]
    placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
    shapes = re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    if not placed or not shapes:
        sys.exit("pin %s has no place or layer" % name)
    origin_x, origin_y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
    if "USE POWER" in block or "USE GROUND" in block:
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({abs(int(shape[3]) - int(shape[1])) for shape in shapes})
        lefts = sorted(origin_x + min(ROTATIONS[orient](int(shape[1]), 0)[0], ROTATIONS[orient](int(shape[3]), 0)[0])
                       for shape in shapes)
        supplies.append((name, "/".join(layers), len(shapes), widths, lefts))
        continue
    layer, left, bottom, right, top = shapes[0][0], *(int(v) for v in shapes[0][1:])
    corners = [ROTATIONS[orient](left, bottom), ROTATIONS[orient](right, top)]
    x = origin_x + (corners[0][0] + corners[1][0]) / 2
    y = origin_y + (corners[0][1] + corners[1][1]) / 2
    gaps = {"north": die[3] - y, "south": y - die[1], "west": x - die[0], "east": die[2] - x}
    side = min(gaps, key=gaps.get)
    position = x - die[0] if side in ("north", "south") else y - die[1]
    bus, bit = re.match(r"(.*?)(?:\[(\d+)\])?$", name).groups()
    found[side].append((position, name, layer, bus, int(bit) if bit is not None else None))

# North and south run west to east, west and east north to south
for side in ("west", "east"):
    found[side].sort(key=lambda entry: -entry[0])
for side in ("north", "south"):
    found[side].sort()

design = re.search(r"^DESIGN (\S+) ;", text, re.M)
print("Pins of %s, die %.3f x %.3f um" % (design.group(1) if design else sys.argv[1], microns(die[2] - die[0]),
                                         microns(die[3] - die[1])))
print("Position is the pin centre from the die's west edge (north, south) or south edge (west, east).")
print("Order counts from 1 along the side: north and south west to east, west and east north to south.")
print()
print("%-6s %5s %11s  %-5s %-28s %-22s %3s" % ("side", "order", "position_um", "layer", "port", "bus", "bit"))
for side in SIDES:
    for order, (position, name, layer, bus, bit) in enumerate(found[side], 1):
        print("%-6s %5d %11.3f  %-5s %-28s %-22s %3s" % (side, order, microns(position), layer, name, bus,
                                                          "-" if bit is None else bit))

# Each bus: side, span and the order of its bits along the side
print()
print("%-22s %-6s %5s %-7s %11s %11s  %s" % ("bus", "side", "bits", "layers", "first_um", "last_um",
                                             "bit order along the side"))
for side in SIDES:
    buses = {}
    for position, name, layer, bus, bit in found[side]:
        if bit is not None:
            buses.setdefault(bus, []).append((position, bit, layer))
    for bus, bits in buses.items():
        indices = [bit for _, bit, _ in bits]
        if indices == sorted(indices) and len(set(indices)) == len(indices):
            order = "ascending"
        elif indices == sorted(indices, reverse=True) and len(set(indices)) == len(indices):
            order = "descending"
        else:
            order = "mixed"
        layers = "/".join(sorted({layer for _, _, layer in bits}))
        print("%-22s %-6s %5d %-7s %11.3f %11.3f  %s" % ("%s[%d:%d]" % (bus, max(indices), min(indices)), side,
                                                         len(bits), layers, microns(bits[0][0]),
                                                         microns(bits[-1][0]), order))

# Supply pins
print()
print("%-6s %-6s %6s %10s  %s" % ("supply", "layer", "shapes", "width_um", "west edges of the shapes (um)"))
for name, layers, count, widths, lefts in supplies:
    print("%-6s %-6s %6d %10s  %s" % (name, layers, count, "/".join("%.3f" % microns(w) for w in widths),
                                       " ".join("%.3f" % microns(left - die[0]) for left in lefts)))
