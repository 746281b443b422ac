# ============================================================================
# image.py: layout picture from a placed or routed DEF
# ============================================================================

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
    os.path.join(lef_dir, "fakeregfile_64x64.lef"),
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 236/0"
config.produce_placement_blockages = False
config.produce_obstructions = True
config.macro_resolution_mode = 1
config.produce_pins = True
config.produce_lef_pins = False
config.produce_via_geometry = False

view = pya.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()

# Fill, decap and tap cells would hide the placement, so they are left out
layout = view.cellview(index).layout()
top = layout.top_cell()
for instance in list(top.each_inst()):
    if instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        instance.delete()

# Cells as outlines and SRAMs filled
styles = {
    "OUTLINE": (0x4a6fa5, 1, 1),
    "M4.OBS": (0x2e8b57, 0, 1),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = layout.get_info(iterator.current().layer_index()).name
    if name in styles:
        color, pattern, width = styles[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = width
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
box = top.bbox()
height = int(os.environ.get("IMAGE_HEIGHT", "720"))
view.save_image(os.environ["IMAGE_FILE"], int(height * box.width() / box.height()), height)
