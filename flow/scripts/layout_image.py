# Layout picture
import os

import pya

# Absolute paths, since KLayout resolves a relative LEF path from the DEF's
# folder
lef_files = [os.path.abspath(name) for name in layout_lefs.split()]
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show cells, macros and upper metal only
for layer in view.each_layer():
    name = layer.source
    keep = any(tag in name for tag in ("M4", "M5", "M6", "M7", "OUTLINE", "BOUNDARY"))
    layer.visible = keep
view.zoom_fit()
view.save_image(layout_png, 900, 1300)
print("image: wrote " + layout_png)
