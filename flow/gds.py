# ============================================================================
# gds.py : final DEF streamed with the kit's cell layouts
# ============================================================================

# Run as: klayout -n sg13g2 -zz -r flow/gds.py -rd source=FILE.def
#         -rd output=FILE.gds -rd top=NAME
# with the LEF files in LEFS and the layouts to merge in GDS_FILES.

import os
import sys

import pya

technology = pya.Technology.technology_by_name("sg13g2")
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(technology.base_path(), "sg13g2.map")

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(source, options)
design = layout.cell(top)
if design is None:
    print(f"gds: no top cell {top} in {source}")
    sys.exit(1)

abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Each LEF abstract is replaced by the kit's layout of the same name. The
# libraries bring every cell they hold, so those that the design does not
# place are pruned afterwards.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, merge)

replaced = set()
for name in abstracts:
    cell = layout.cell(name)
    if cell is not None and not cell.is_empty():
        replaced.add(name)
missing = sorted(abstracts - replaced)
if missing:
    print(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}")
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------

# The pad cells end at their pad pin, a 3 um strip 5 to 75 um along the
# cell's outer edge on Metal2 to TopMetal2. Each gets a TopMetal2 bond pad
# from the kit's bondpad cell, with its passivation opening, that reaches
# 3 um into the cell over the strip. A pad abutting the strip broke the
# 7 um metal exit rule (Pad.fR) on every metal, and a full metal stack over
# the strip broke the TopVia spacing rules. At 72.2 um the pad's dfpad also
# takes in the cell's Metal2 from 3.91 um, which Pad.fR holds too.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    print("gds: the kit's SG13_dev cell library is not loaded")
    sys.exit(1)
variant = layout.add_pcell_variant(library, library.layout().pcell_declaration("bondpad").id(),
                                   {"diameter": "72.2u", "shape": "square", "stack": "nil"})
bondpad = layout.create_cell("bondpad_72x72")
bondpad.insert(pya.CellInstArray(variant, pya.Trans()))
half = bondpad.bbox().width() // 2
overlap = round(3.0 / layout.dbu)

pads = [instance.bbox() for instance in design.each_inst()
        if instance.cell.name.startswith("sg13g2_IOPad")]
low_x = min(box.left for box in pads)
low_y = min(box.bottom for box in pads)
for box in pads:
    if box.width() < box.height():
        y = box.bottom - half + overlap if box.bottom == low_y else box.top + half - overlap
        centre = pya.Point(box.center().x, y)
    else:
        x = box.left - half + overlap if box.left == low_x else box.right + half - overlap
        centre = pya.Point(x, box.center().y)
    design.insert(pya.CellInstArray(bondpad.cell_index(), pya.Trans(centre.x, centre.y)))
print(f"gds: {len(pads)} bond pads of {2 * half * layout.dbu:.1f} um")
if len(pads) != 96:
    print(f"gds: {len(pads)} pad cells found, 96 expected")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"gds: {len(replaced)} cells from the kit, top {top}, written to {output}")
