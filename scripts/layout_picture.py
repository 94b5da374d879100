"""Layout picture for the README and the run records, from a DEF and its LEFs."""
import os
import re
import sys

import pya


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def colour(text):
    return int(text.lstrip("#"), 16)


# Inputs
def_path = os.environ.get("PICTURE_DEF", "")
lef_paths = os.environ.get("PICTURE_LEFS", "").split()
png_path = os.environ.get("PICTURE_PNG", "")
width = int(os.environ.get("PICTURE_WIDTH", "900"))
if not png_path:
    fail("PICTURE_PNG is not set")
if not lef_paths:
    fail("PICTURE_LEFS is empty")
for path in [def_path] + lef_paths:
    if not os.path.isfile(path):
        fail(f"missing input {path or 'PICTURE_DEF'}")

# LEF classes
# Fill, decap and tap cells are CORE SPACER or CORE WELLTAP, and macros are
# BLOCK, so the LEFs decide what is drawn rather than a list of cell names.
lef_class = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                lef_class[macro] = " ".join(words[1:]).rstrip(" ;")
                macro = None

# Units
# Synthesis is flat, so a cell keeps its place in the hierarchy only in its
# name (u_core/u_miss_table/...). The units of u_core are shown one level
# down, and generate scopes such as g_way[2]. are dropped.
UNITS = [
    ("u_pasid_table", "PASID table", "#1f4fd1"),
    ("u_miss_table", "miss table", "#e0342c"),
    ("u_lookup_pipe", "lookup pipe", "#1d9a3c"),
    ("u_lookup_port|u_slot_arbiter", "lookup ports and arbiter", "#00c2c7"),
    ("u_replay_queue", "replay queue", "#ff8c00"),
    ("u_tdi_state", "TDI state", "#8e44ad"),
    ("u_invalidation_engine", "invalidation engine", "#8b5a2b"),
    ("u_sweep_engine", "sweep engine", "#ff3fa4"),
    ("u_request_builder", "request builder", "#f2c500"),
    ("u_completion_parser", "completion parser", "#6b8e00"),
    ("u_security_port", "security port", "#00e05a"),
    ("u_csr", "CSR", "#0a1f6e"),
    ("u_clock_reset", "clock and reset", "#000000"),
    ("u_tag_ram|u_data_ram|u_ost_ram|u_replay_ram", "memory wrappers", "#7fb3ff"),
    ("u_core", "core top level", "#ff9e9e"),
]
WRAPPER = "u_core"
NO_UNIT = ("no unit in name", "#d4d4d4")

# Spare cells (PICTURE_SPARES=1) are drawn 1 um larger than they are, since a
# group is a few microns wide and would not show at this scale.
SPARES = os.environ.get("PICTURE_SPARES", "") == "1"
if SPARES:
    UNITS.insert(0, ("spare", "spare cells (enlarged)", "#ff00ff"))


def unit_of(name, top_instances):
    if SPARES and name.startswith("spare_"):
        return 0
    parts = [re.sub(r"^g_\w+\[\d+\]\.", "", part) for part in name.split("/")]
    if len(parts) < 2:
        # The clock tree names a few cells after the flat register path
        # (u_clock_reset_u_sec_divider_...), so a top instance followed by an
        # underscore counts too.
        instance = next((top for top in top_instances if name.startswith(top + "_")), None)
    elif parts[0] == WRAPPER and len(parts) > 2:
        instance = parts[1]
    else:
        instance = parts[0]
    if instance is None:
        return None
    for index, (pattern, _, _) in enumerate(UNITS):
        if re.fullmatch(pattern, re.sub(r"\d+$", "", instance)):
            return index
    return None


# Read the DEF
# Signal routing is left out, which keeps the read to a few seconds and
# under half a gigabyte for the whole block.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_routing = False
config.produce_via_geometry = False
config.produce_special_routing = True
config.produce_pins = True
config.produce_cell_outlines = True
config.instance_property_name = "instance"
config.pin_property_name = "pin"
config.net_property_name = "net"
# The reader warns once for every routing layer it leaves out, so its
# warnings are muted. A master that no LEF describes is caught below instead.
pya.Logger.set_verbosity(-1)
source = pya.Layout()
source.read(def_path, options)
design = source.top_cell()
outline_layer = source.find_layer(config.cell_outline_layer) if config.cell_outline_layer else None
die = design.bbox_per_layer(outline_layer) if outline_layer is not None else design.bbox()
if die.empty():
    fail(f"no die area in {def_path}")

# Picture layout
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(design.name)
layer_style = []


def add_layer(name, fill, frame=None, pattern=0, line_width=1):
    index = picture.layer(len(layer_style) + 1, 0, name)
    layer_style.append((index, name, fill, frame or fill, pattern, line_width))
    return index


grey_layer = add_layer(NO_UNIT[0], NO_UNIT[1])
unit_layers = [add_layer(label, fill) for _, label, fill in UNITS]
macro_layer = add_layer("SRAM and register file macros", "#aab6c4", "#1b2533", line_width=2)
m6_layer = add_layer("M6 power straps", "#707070", line_width=0)
m7_layer = add_layer("M7 power straps", "#b8860b", line_width=0)
pin_layer = add_layer("signal pins", "#c0007a")
frame_layer = add_layer("die", "#000000", pattern=1)
text_layer = add_layer("labels", "#000000", pattern=1, line_width=0)

# Cells and macros
top_instances = set()
named = []
for instance in design.each_inst():
    name = instance.property("instance")
    if name:
        named.append((name, instance))
        if "/" in name:
            top_instances.add(name.split("/")[0])

unknown = sorted({instance.cell.name for _, instance in named if instance.cell.name not in lef_class})
if unknown:
    fail(f"no LEF describes {', '.join(unknown[:5])}")

outline_cache = {}
unit_cells = [0] * len(UNITS)
skipped = {}
grey_cells = 0
grey_kinds = {}
macros = []
for name, instance in named:
    master = instance.cell.name
    kind = lef_class.get(master, "")
    if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
        skipped[kind] = skipped.get(kind, 0) + 1
        continue
    if master not in outline_cache:
        box = instance.cell.bbox_per_layer(outline_layer) if outline_layer is not None else pya.Box()
        outline_cache[master] = box if not box.empty() else instance.cell.bbox()
    box = outline_cache[master].transformed(instance.cplx_trans)
    if kind.startswith("BLOCK"):
        macros.append((name, box))
        canvas.shapes(macro_layer).insert(box)
        continue
    unit = unit_of(name, top_instances)
    if unit is None:
        grey_cells += 1
        kind = "numbered by synthesis" if re.match(r"_\d", name) else re.sub(r"\d.*$", "", name).rstrip("_")
        grey_kinds[kind] = grey_kinds.get(kind, 0) + 1
        canvas.shapes(grey_layer).insert(box)
    else:
        unit_cells[unit] += 1
        if SPARES and unit == 0:
            box = box.enlarged(1000, 1000)
        canvas.shapes(unit_layers[unit]).insert(box)

drawn_cells = grey_cells + sum(unit_cells)
if drawn_cells == 0:
    fail(f"no standard cell drawn from {def_path}")
if not macros:
    fail(f"no macro drawn from {def_path}")

# Macro labels
# Short names from the wrapper path, such as tag 0 or ost.
for name, box in macros:
    parts = name.split("/")
    wrapper = parts[-2] if len(parts) > 1 else name
    label = re.sub(r"^g_\w+\[\d+\]\.", "", wrapper).replace("u_", "").replace("_ram", "")
    way = re.match(r"g_\w+\[(\d+)\]", wrapper)
    if way:
        label = f"{label} {way.group(1)}"
    text = pya.Text(label, pya.Trans(box.center()))
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    canvas.shapes(text_layer).insert(text)

# Power straps and pins
# Supply nets are the nets of special routing, whose M7 straps are also the
# block's supply pins, so only signal pins are drawn as pins. A pin is a few
# tens of nanometres across and would vanish at README size, so each is drawn
# as a short stub out from the die edge.
supply_nets = set()
strap_count = {m6_layer: 0, m7_layer: 0}
pin_count = 0
stub = 2500
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if info.datatype != 0 or info.name not in ("M6", "M7"):
        continue
    target = m6_layer if info.name == "M6" else m7_layer
    for shape in design.shapes(layer_index).each():
        supply_nets.add(shape.property("net"))
        canvas.shapes(target).insert(shape.polygon)
        strap_count[target] += 1

for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if not info.name.endswith(".PIN"):
        continue
    for shape in design.shapes(layer_index).each():
        if shape.property("net") in supply_nets:
            continue
        box = shape.bbox()
        centre = box.center()
        across = box.width() if box.bottom <= die.bottom or box.top >= die.top else box.height()
        half = max(across, 300) // 2
        if box.bottom <= die.bottom:
            stub_box = pya.Box(centre.x - half, die.bottom - stub, centre.x + half, die.bottom)
        elif box.top >= die.top:
            stub_box = pya.Box(centre.x - half, die.top, centre.x + half, die.top + stub)
        elif box.left <= die.left:
            stub_box = pya.Box(die.left - stub, centre.y - half, die.left, centre.y + half)
        else:
            stub_box = pya.Box(die.right, centre.y - half, die.right + stub, centre.y + half)
        canvas.shapes(pin_layer).insert(stub_box)
        pin_count += 1

canvas.shapes(frame_layer).insert(die)

# Legend
# Swatches and names in three columns under the die, with each unit's count.
margin = 4000
row = 4800
columns = 3
column_width = (die.width() + 2 * margin) // columns
entries = [(grey_layer, f"{NO_UNIT[0]} ({grey_cells:,})")]
entries += [(unit_layers[index], f"{label} ({unit_cells[index]:,})") for index, (_, label, _) in enumerate(UNITS)]
entries += [(macro_layer, f"macros ({len(macros)})"), (m6_layer, "M6 straps"), (m7_layer, "M7 straps"),
            (pin_layer, f"signal pins ({pin_count:,})")]
rows = (len(entries) + columns - 1) // columns
legend_top = die.bottom - margin - 2000
for position, (layer_index, label) in enumerate(entries):
    column = position // rows
    line = position % rows
    x = die.left - margin + column * column_width + 1000
    y = legend_top - line * row - row // 2
    swatch_height = 400 if layer_index in (m6_layer, m7_layer) else 1300
    canvas.shapes(layer_index).insert(pya.Box(x, y - swatch_height, x + 4000, y + swatch_height))
    text = pya.Text(label, pya.Trans(pya.Point(x + 5500, y)))
    text.valign = pya.Text.VAlignCenter
    canvas.shapes(text_layer).insert(text)

view_box = pya.Box(die.left - margin, legend_top - rows * row - 1000, die.right + margin, die.top + margin)

# Draw
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, name, fill, frame, pattern, line_width in layer_style:
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = name
    properties.fill_color = colour(fill)
    properties.frame_color = colour(frame)
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("drawing-workers", "1")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
view.max_hier()
view.zoom_box(view_box.to_dtype(picture.dbu))
height = round(width * view_box.height() / view_box.width())
view.save_image(png_path, width, height)

# Summary
print(f"layout_picture: {def_path} -> {png_path} ({width} x {height} px)")
print(f"{'unit':<28} {'colour':<8} {'cells':>7}")
for index, (_, label, fill) in enumerate(UNITS):
    print(f"{label:<28} {fill:<8} {unit_cells[index]:>7}")
print(f"{NO_UNIT[0]:<28} {NO_UNIT[1]:<8} {grey_cells:>7}")
for kind, count in sorted(grey_kinds.items(), key=lambda item: -item[1]):
    print(f"  {kind:<35} {count:>7}")
print(f"{'standard cells drawn':<37} {drawn_cells:>7}")
for kind, count in sorted(skipped.items()):
    print(f"{'left out, ' + kind.lower():<37} {count:>7}")
print(f"{'macros':<37} {len(macros):>7}")
print(f"{'M6 and M7 straps':<37} {strap_count[m6_layer] + strap_count[m7_layer]:>7}")
print(f"{'signal pins':<37} {pin_count:>7}")
