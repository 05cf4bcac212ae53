"""Layout picture of l2corr from its GDS, drawn by KLayout in batch mode."""

import os

import pya

# Paths come from klayout -rd gds_file=... -rd png_file=...
gds_file = gds_file if "gds_file" in globals() else os.environ["PICTURE_GDS"]
png_file = png_file if "png_file" in globals() else os.environ["PICTURE_PNG"]
layer_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")

# Load the GDS with the kit's layer colours
print(f"layout_picture: reading {gds_file}")
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the metals and the SRAM outlines, and hide the cell layers below them
shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "prBoundary"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(properties.name.startswith(name) for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1400, 1000)
print(f"layout_picture: wrote {png_file}")
