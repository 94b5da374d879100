"""Layout picture for the README and the run records, from a DEF and its LEFs."""
import os
import pya

lefs = os.environ["PICTURE_LEFS"].split()
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "900"))
box = view.box()
height = width // 2 + 20
view.save_image(os.environ["PICTURE_PNG"], width, height)
