import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_file, image_file = sys.argv[1], sys.argv[2], sys.argv[3]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1232)
