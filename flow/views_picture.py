import os
import sys

import klayout.db as db
import klayout.lay as lay

# Picture of the routed layout from its GDS: the metal layers and the SRAM
# outlines, small enough for the documents.
gds_file, picture_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
if not os.path.isfile(gds_file):
    sys.exit(f"missing input {gds_file}")

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "sky130hd.lyp"))
view.max_hier()

# Metal and via layers of the routing only
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (69, 44), (70, 44), (71, 44), (235, 4)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layers.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture_file, width, height)
print(f"wrote {picture_file}: {width} x {height}")
