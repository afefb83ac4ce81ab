# ============================================================================
# picture.py : layout picture of a stage DEF
# ============================================================================

# Run as: klayout -zz -r flow/picture.py -rd source=FILE.def -rd image=FILE.png
# with the LEF files in the LEFS environment variable.

import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

layout = pya.Layout()
layout.read(source, options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()

# Cell outlines and the upper metal only, so that macros, pads, cells and
# the grid show.
wanted = ("OUTLINE", "TopMetal1", "TopMetal2", "Metal5")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name or ""
    properties.visible = name.startswith(wanted)
    properties.fill_color = properties.frame_color
    properties.dither_pattern = 5
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(image, 1600, 1600)
