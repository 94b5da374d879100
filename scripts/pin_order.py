"""Pin order of a DEF, by edge and along it, for the hand-off."""
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
edges = {"north": [], "south": [], "west": [], "east": []}
for block in pins.split("\n    - ")[1:]:
    name = block.split()[0]
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    layer = re.search(r"LAYER (\w+)", block)
    if not placed or not layer:
        sys.exit("pin %s has no place or layer" % name)
    x, y = int(placed.group(1)), int(placed.group(2))
    gaps = {"north": die[3] - y, "south": y - die[1], "west": x - die[0], "east": die[2] - x}
    edge = min(gaps, key=gaps.get)
    along = x if edge in ("north", "south") else -y
    edges[edge].append((along, name, layer.group(1)))
print("# edge position_um pin layer (north west to east, west north to south)")
for edge, found in edges.items():
    for position, name, layer in sorted(found):
        print("%s %.3f %s %s" % (edge, abs(position) / units, name, layer))
