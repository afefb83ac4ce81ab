# ============================================================================
# picture.py : layout picture of a stage DEF
# ============================================================================

# Run as: klayout -zz -r flow/picture.py -rd source=FILE.def -rd image=FILE.png
# with the LEF files in the LEFS environment variable.

import os
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

layout = pya.Layout()
layout.read(source, options)

# Bus repeaters and clock buffers are marked with squares of 12 um at their
# placed origin, read from the DEF's components, so that the bus and clock
# structures show.
marks = ((re.compile(r"bus_repeater_"), 200, 0xd00000),
         (re.compile(r"clk|link\d_port_clkbuf|rdo_port_clkbuf"), 201, 0x0030d0))
top = layout.top_cell()
size = round(12 / layout.dbu)
scale = 1000 * layout.dbu
placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(source) as channel:
    for line in channel:
        match = placed.match(line)
        if not match:
            continue
        for pattern, layer_number, _ in marks:
            if pattern.match(match.group(1)):
                x = round(int(match.group(2)) / scale)
                y = round(int(match.group(3)) / scale)
                top.shapes(layout.layer(layer_number, 0)).insert(pya.Box(x, y, x + size, y + size))
                break

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()

# Cell outlines and the top metal only, so that macros, pads, cells, the
# grid and the marks show.
wanted = ("OUTLINE", "TopMetal2")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name or ""
    properties.visible = name.startswith(wanted)
    properties.fill_color = properties.frame_color
    properties.dither_pattern = 1 if name.startswith("OUTLINE") else 5
    info = layout.get_info(properties.layer_index())
    for _, layer_number, colour in marks:
        if info.layer == layer_number and not name:
            properties.visible = True
            properties.fill_color = properties.frame_color = colour
            properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(image, 1600, 1600)
