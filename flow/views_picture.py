import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Picture of the routed layout from its GDS: the metal layers and the SRAM
# outlines, small enough for the documents. A list of spare cells, if
# given, marks each group of spares.
gds_file, picture_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
spare_list = sys.argv[4] if len(sys.argv) > 4 else None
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

# Spare groups, by the name before the cell's kind (spare_REGION_N)
markers = []
if spare_list:
    groups = {}
    with open(spare_list) as handle:
        for row in csv.DictReader(handle):
            group = "_".join(row["name"].split("_")[:3])
            x, y = float(row["x_um"]), float(row["y_um"])
            low_x, low_y, high_x, high_y = groups.get(group, (x, y, x, y))
            groups[group] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    if not groups:
        sys.exit(f"no spare cells in {spare_list}")
    size = 8.0 * box.width() / width
    for low_x, low_y, high_x, high_y in groups.values():
        centre_x, centre_y = (low_x + high_x) / 2, (low_y + high_y) / 2
        marker = lay.Marker(view)
        marker.set(db.DBox(centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2))
        marker.color = 0xff2020
        marker.frame_color = 0xffffff
        marker.dither_pattern = 0
        marker.line_width = 1
        markers.append(marker)
    print(f"marked {len(groups)} spare groups from {spare_list}")
view.save_image(picture_file, width, height)
print(f"wrote {picture_file}: {width} x {height}")
