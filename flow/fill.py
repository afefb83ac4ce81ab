# ============================================================================
# fill.py : Activ fill and a second, denser metal fill
# ============================================================================

# Run as: klayout -n sg13g2 -zz -r flow/fill.py -rd input=FILE.gds
#         -rd output=FILE.gds
# on the sealed layout that the kit's filler.py has filled with metal.

import sys
import time

import pya

start = time.time()


def log(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


# ----------------------------------------------------------------------------
# Rules and patterns
# ----------------------------------------------------------------------------

# Distances in um. Fill keeps 0.60 um to other fill (the kit's MFil_b) where
# its deck checks 0.42 um.
ACTIV_TO_ACTIV     = 0.42
ACTIV_TO_POLY      = 1.10
ACTIV_TO_WELL      = 1.00
ACTIV_TO_TRANS     = 1.00
ACTIV_TO_PWELL_BLK = 1.50
ACTIV_TO_CELL      = 1.20
ACTIV_SIZE         = 3.40
ACTIV_SPACE        = 1.60

METAL_TO_METAL     = 0.42
METAL_TO_FILL      = 0.60
METAL_TO_TRANS     = 1.00
METAL_SPACE        = 0.60

SEAL_MARGIN        = 2.00
BORDER             = 2.00
TILE               = 200.0
THREADS            = 4

# Datatypes
PIN                = 2
FILLER             = 22
NOFILL             = 23
SLIT               = 24

# Boxes are placed largest first, given as (across, along) the routing
# direction. The kit's pass has taken the open areas, so these go between
# the wires. Metal1 starts with boxes 2.4 um across, the most that fits
# between the supply rails of a row of fill cells.
WIRE_GAPS          = [(1.0, 4.4), (1.0, 2.0), (1.0, 1.0)]
METALS = {
    "Metal1": ((8, 0),  "x", [(2.4, 4.0), (2.4, 1.0), (1.0, 1.0)]),
    "Metal2": ((10, 0), "y", WIRE_GAPS),
    "Metal3": ((30, 0), "x", WIRE_GAPS),
    "Metal4": ((50, 0), "y", WIRE_GAPS),
    "Metal5": ((67, 0), "x", WIRE_GAPS),
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    print(f"fill: {input} has {len(layout.top_cells())} top cells")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layers(*specs):
    return [layout.layer(*spec) for spec in specs]


# The seal ring's EdgeSeal ring is the only shape on 39/0, and its hole is
# the area to fill.
seal = pya.Region(pya.RecursiveShapeIterator(layout, top, layout.layer(39, 0))).merged()
if seal.is_empty():
    print("fill: no seal ring (39/0) found")
    sys.exit(1)
inside = seal.holes().sized(-um(SEAL_MARGIN))

# ----------------------------------------------------------------------------
# Cell outlines
# ----------------------------------------------------------------------------

# Activ fill keeps off every placed cell. Metal fill runs over the standard
# cells but keeps off the macros and pads on each metal that they draw.
def is_via_fill_or_seal(cell):
    return cell.name.startswith("VIA_") or cell.name.endswith("_FILL_CELL") or cell.name == "sealring"


def is_standard(cell):
    return cell.name.startswith("sg13g2_") and not cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler"))


cells = pya.Region()
blocks = {name: pya.Region() for name in METALS}
for instance in top.each_inst():
    cell = instance.cell
    if is_via_fill_or_seal(cell):
        continue
    cells.insert(instance.bbox())
    if is_standard(cell):
        continue
    for name, (metal, _, _) in METALS.items():
        if not cell.bbox_per_layer(layout.layer(*metal)).empty():
            blocks[name].insert(instance.bbox())
cells.merge()
log(f"{cells.count()} cell outlines")

# ----------------------------------------------------------------------------
# Free area for Activ
# ----------------------------------------------------------------------------

# Only the bands outside the cells can take Activ fill, so the device layers
# are read there alone.
bands = inside - cells.sized(um(ACTIV_TO_CELL))
search = bands.sized(um(BORDER))


def near(*specs):
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layers(*specs), search, True))


keep = near((1, 0), (1, 20), (1, FILLER), (1, NOFILL)).sized(um(ACTIV_TO_ACTIV))
keep += near((5, 0), (5, FILLER), (6, 0)).sized(um(ACTIV_TO_POLY))
keep += near((31, 0), (32, 0)).sized(um(ACTIV_TO_WELL))
keep += near((26, 0)).sized(um(ACTIV_TO_TRANS))
keep += near((46, 21)).sized(um(ACTIV_TO_PWELL_BLK))
free_activ = bands - keep
log(f"Activ free area {free_activ.area() * dbu * dbu / 1e6:.3f} mm2")

# ----------------------------------------------------------------------------
# Free area for metal, in tiles
# ----------------------------------------------------------------------------

scratch = pya.Layout()
scratch.dbu = dbu
scratch_top = scratch.create_cell("free")

processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = THREADS
processor.tile_size(TILE, TILE)
processor.tile_origin(0.0, 0.0)
processor.tile_border(BORDER, BORDER)
processor.frame = top.dbbox()
processor.input("inside", inside)
processor.input("trans", pya.RecursiveShapeIterator(layout, top, layers((26, 0))))

# Each tile is pulled in by half the fill space, so that fill in two tiles
# keeps its space across the tile edge.
free_metal = {}
for name, (metal, _, _) in METALS.items():
    number = metal[0]
    key = name.lower()
    processor.input(f"{key}_drawn", pya.RecursiveShapeIterator(layout, top, layers(metal, (number, PIN))))
    processor.input(f"{key}_filler", pya.RecursiveShapeIterator(layout, top, layers((number, FILLER))))
    processor.input(f"{key}_blocked", pya.RecursiveShapeIterator(layout, top, layers((number, NOFILL), (number, SLIT), (160, 0))))
    processor.input(f"{key}_cells", blocks[name])
    free_metal[name] = scratch.layer(number, FILLER)
    processor.output(f"free_{key}", scratch, scratch_top.cell_index(), free_metal[name])
    processor.queue(f"""
        var keep = {key}_drawn.sized({um(METAL_TO_METAL)}) + {key}_filler.sized({um(METAL_TO_FILL)})
                 + trans.sized({um(METAL_TO_TRANS)}) + {key}_blocked + ({key}_cells & _tile);
        _output(free_{key}, (_tile.sized({-um(METAL_SPACE / 2)}) & inside) - keep)
    """)

processor.execute("free area for metal fill")
log("metal free area found")

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def fill(region, layer, width, height, space, name):
    cell = layout.create_cell(name)
    box = pya.Box(0, 0, um(width), um(height))
    cell.shapes(layout.layer(*layer)).insert(box)
    remaining = pya.Region()
    top.fill_region_multi(region, cell.cell_index(), box,
                          pya.Vector(um(width + space), 0), pya.Vector(0, um(height + space)),
                          pya.Vector(um(space), um(space)), remaining, pya.Box())
    return remaining


# The free area is pulled in by 5 nm and snapped, so that every box lands on
# the manufacturing grid and still inside the free area.
def on_grid(region):
    return region.merged().sized(-5).snapped(5, 5)


fill(on_grid(free_activ), (1, FILLER), ACTIV_SIZE, ACTIV_SIZE, ACTIV_SPACE, "FILL_ACTIV")
log("Activ filled")

for name, (metal, direction, boxes) in METALS.items():
    region = on_grid(pya.Region(scratch_top.shapes(free_metal[name])))
    for across, along in boxes:
        width, height = (along, across) if direction == "x" else (across, along)
        region = fill(region, (metal[0], FILLER), width, height, METAL_SPACE, f"FILL_{name.upper()}_{um(width)}_{um(height)}")
    log(f"{name} filled")

# ----------------------------------------------------------------------------
# Summary and write
# ----------------------------------------------------------------------------

added = {}
for instance in top.each_inst():
    if instance.cell.name.startswith("FILL_"):
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        area = instance.cell.bbox().area() * dbu * dbu * count / 1e6
        layer = instance.cell.name.split("_")[1]
        added[layer] = added.get(layer, 0.0) + area
die = top.bbox().area() * dbu * dbu / 1e6
for layer, area in added.items():
    log(f"{layer:7s} {area:6.3f} mm2 added, {100 * area / die:5.2f} % of the die")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
log(f"written to {output}")
