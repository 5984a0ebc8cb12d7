import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, image_file = sys.argv[1], sys.argv[2]

# kind: fill colour, frame colour, dither pattern (0 solid, 1 hollow), drawing order
STYLE = {
    "die": (0x000000, 0x808080, 1),
    "core": (0x000000, 0x606060, 1),
    "logic": (0x4f9a4f, 0x4f9a4f, 0),
    "flop": (0x3d6fd0, 0x3d6fd0, 0),
    "scan": (0x3d6fd0, 0x3d6fd0, 0),
    "gate": (0xff9020, 0xff9020, 0),
    "macro": (0x505050, 0xd0d0d0, 0),
    "soft": (0xe0e040, 0xe0e040, 1),
    "keepout": (0xd03030, 0xff4040, 5),
    "region": (0xffffff, 0xffffff, 1),
    "pin": (0xff40ff, 0xff40ff, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wsb")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, 1)}

for line in open(shapes_file):
    fields = line.split()
    kind = fields[0]
    x0, y0, x1, y1 = (float(value) for value in fields[1:5])
    if kind == "pin":
        # Pins are too small to see at this scale.
        x0, y0, x1, y1 = x0 - 3, y0 - 3, x1 + 3, y1 + 3
    top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
    if kind in ("macro", "region") and len(fields) > 5:
        # A macro is named by its wrapper instance (u_desc_ram_1 in u_slot_manager.u_desc_ram_1.u_macro).
        label = fields[5].split(".")[-2].replace("u_", "") if kind == "macro" else fields[5]
        if kind == "macro":
            label += " pins " + fields[6]
        text = db.DText(label, db.DTrans(db.DVector(x0 + 10, (y0 + y1) / 2)))
        text.size = 30
        top.shapes(layers[kind]).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-text-size", "30")
index = view.show_layout(layout, True)
view.clear_layers()
for kind, (fill, frame, dither) in STYLE.items():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layers[kind]
    props.source_cellview = index
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.transparent = kind in ("keepout", "soft")
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1260)
