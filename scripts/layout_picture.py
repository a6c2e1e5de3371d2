"""Draws a small PNG of a placed or routed DEF with its LEF views (klayout -zz -r)."""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + sorted(
    glob.glob(os.path.join(platform, "fake*.lef")))
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()

# PICTURE_LAYERS names the layers to show, for example "M5 M6 M4.OBS"; all
# are shown without it. On a filled and routed tile the lower layers cover
# the whole core.
shown = os.environ.get("PICTURE_LAYERS", "").split()
if shown:
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source.split(" ")[0] in shown
        layer.next()
view.zoom_fit()
view.save_image(png_path, 900, 650)
print(f"wrote {png_path}")
sys.exit(0)
