import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture_file = sys.argv[1], sys.argv[2]

# COLOURS
colours = {
    "other": 0xb0b0b0,
    "ingest_count": 0xd62728,
    "search": 0x1f77b4,
    "prob_store": 0x2ca02c,
    "packer_queues": 0xff7f0e,
    "encoders_output": 0x9467bd,
    "through_bus": 0x17becf,
    "macro": 0x404040,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tenc")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0, unit)

with open(boxes_file) as boxes:
    for line in boxes:
        unit, x0, y0, x1, y1 = line.split()
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if unit == "die":
            die = box
            continue
        top.shapes(layers[unit]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for unit, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(unit) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    if unit == "macro":
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(die.left * 0.001, die.bottom * 0.001, die.right * 0.001, die.top * 0.001))
view.save_image(picture_file, 1200, 620)
