"""Picture of an ECO's cells in the final layout, run by klayout -zz -r.

Draws the window around the cells whose names match PICTURE_ADDED, with
those cells in red, enlarged, over the other cells in grey, fill and taps
left out.
"""

import os
import re
import sys

import pya


def fail(message):
    print(f"eco_picture: FAIL: {message}")
    sys.exit(1)


def_path = os.environ.get("PICTURE_DEF", "")
lef_paths = os.environ.get("PICTURE_LEFS", "").split()
png_path = os.environ.get("PICTURE_PNG", "")
patterns = os.environ.get("PICTURE_ADDED", "").split()
width = int(os.environ.get("PICTURE_WIDTH", "900"))
margin = int(float(os.environ.get("PICTURE_MARGIN_UM", "8")) * 1000)
if not def_path or not lef_paths or not png_path or not patterns:
    fail("PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG and PICTURE_ADDED are needed")
added_names = [re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$") for pattern in patterns]

# Cell classes from the LEFs
lef_class = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["CLASS"]:
            lef_class[macro] = " ".join(words[1:]).rstrip(" ;")

# Read the DEF, cells only
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_routing = False
config.produce_via_geometry = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.instance_property_name = "instance"
pya.Logger.set_verbosity(-1)
source = pya.Layout()
source.read(def_path, options)
design = source.top_cell()
outline_layer = source.find_layer(config.cell_outline_layer) if config.cell_outline_layer else None

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(design.name)
other_layer = picture.layer(1, 0, "other cells")
added_layer = picture.layer(2, 0, "added cells")
macro_layer = picture.layer(3, 0, "macros")
text_layer = picture.layer(4, 0, "labels")

added_boxes = []
other_boxes = []
for instance in design.each_inst():
    name = (instance.property("instance") or "").replace("\\", "")
    master = instance.cell.name
    kind = lef_class.get(master, "")
    if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
        continue
    box = instance.cell.bbox_per_layer(outline_layer) if outline_layer is not None else pya.Box()
    box = (box if not box.empty() else instance.cell.bbox()).transformed(instance.cplx_trans)
    if kind.startswith("BLOCK"):
        canvas.shapes(macro_layer).insert(box)
    elif any(pattern.match(name) for pattern in added_names):
        added_boxes.append(box)
    else:
        other_boxes.append(box)

if not added_boxes:
    fail(f"no cell of {def_path} matches {' '.join(patterns)}")
window = pya.Box()
for box in added_boxes:
    window += box
window = window.enlarged(margin, margin)
for box in other_boxes:
    if box.overlaps(window):
        canvas.shapes(other_layer).insert(box)
# Added cells are drawn enlarged by PICTURE_MARK_UM on each side, or they
# would be a pixel or two across at this scale.
mark = int(float(os.environ.get("PICTURE_MARK_UM", "0.6")) * 1000)
for box in added_boxes:
    canvas.shapes(added_layer).insert(box.enlarged(mark, mark))
label = pya.Text(f"{len(added_boxes)} cells added", pya.Trans(pya.Point(window.left + 500, window.top - 1500)))
canvas.shapes(text_layer).insert(label)

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame in ((other_layer, "#c8c8c8", "#808080"), (macro_layer, "#aab6c4", "#1b2533"),
                           (added_layer, "#e0201c", "#7a0000"), (text_layer, "#000000", "#000000")):
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.max_hier()
view.zoom_box(window.to_dtype(picture.dbu))
height = round(width * window.height() / window.width())
view.save_image(png_path, width, height)
print(f"eco_picture: {def_path} -> {png_path} ({width} x {height} px), {len(added_boxes)} added cells, "
      f"window {window.width() / 1000:.1f} x {window.height() / 1000:.1f} um at "
      f"({window.left / 1000:.1f}, {window.bottom / 1000:.1f}) um")
