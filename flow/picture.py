"""Placement picture of l2corr from a DEF, drawn by KLayout in batch mode."""

import os

import pya

# Paths come from klayout -rd def=... -rd png=...
def_file = def_file if "def_file" in globals() else os.environ["PICTURE_DEF"]
png_file = png_file if "png_file" in globals() else os.environ["PICTURE_PNG"]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef))
              if name.startswith(("RM_IHPSG13_2P_512x32", "RM_IHPSG13_1P_256x64", "RM_IHPSG13_1P_512x64"))]

# Read cells as outlines only, so that the picture shows where they sit
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_routing = False
config.produce_special_routing = True
config.produce_obstructions = False
config.produce_via_geometry = False

print(f"picture: reading {def_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Show outlines, blockages, pins and the TopMetal1 straps
layout = view.active_cellview().layout()
view.clear_layers()
styles = {"OUTLINE": (0x5090e0, 1), "PLACEMENT_BLK": (0xc03030, 2), "TopMetal1": (0xc8a040, 1)}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in styles:
        color, pattern = styles[info.name]
    elif info.name == "TopMetal1.PIN":
        color, pattern = (0xc8a040, 1)
    elif info.name.endswith(".PIN") and not info.name.startswith(("Metal1", "Metal4")):
        color, pattern = (0xff40a0, 0)
    else:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png_file, 1400, 1000)
print(f"picture: wrote {png_file}")
