# ------------------------------------------------------------------
# picture.py  small PNG of a merged GDS for the documents
# ------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Supply metal hides the logic, so the two top layers stay dark.
layout = view.cellview(0).layout()
for props in view.each_layer():
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    if info is not None and info.layer in (126, 134):
        props.visible = False

view.zoom_fit()
box = view.box()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
