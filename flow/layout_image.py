import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
    + [platform + "/lef/%s.lef" % sram for sram in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")]
)
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.clear_layers()

# LAYERS SHOWN
# Cells are coloured by the Vt implant of their own LEF view.
styles = [
    ("OUTLINE", 0xc0c0c0, 1),
    ("LVTN.OBS", 0x2e8b57, 0),
    ("RVTN.OBS", 0x4169e1, 0),
    ("SLVTN.OBS", 0xdc143c, 0),
    ("M4.OBS", 0x606060, 0),
    ("PLACEMENT_BLK", 0xffa500, 5),
    ("M4.PIN", 0x000000, 0),
    ("M5.PIN", 0x000000, 0),
]
layout = view.cellview(0).layout()
for name, colour, pattern in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = pattern
            node.name = name
            view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1800, 1150)
