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
# Write
# ----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"gds: {len(replaced)} cells from the kit, top {top}, written to {output}")
