# ============================================================================
# check_tm2_spacing.py : wide TopMetal2 spacing (TM2.bR) on the GDS
# ============================================================================

# Run as: klayout -n sg13g2 -zz -r scripts/check_tm2_spacing.py
#         -rd input=FILE.gds -rd top=NAME

import sys

import pya

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

layout = pya.Layout()
layout.read(input)
design = layout.cell(top)
if design is None:
    print(f"check_tm2_spacing: FAIL no top cell {top} in {input}")
    sys.exit(1)
scale = 1.0 / layout.dbu


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(design.begin_shapes_rec(index))


# ----------------------------------------------------------------------------
# Lines
# ----------------------------------------------------------------------------

# Drawn TopMetal2 and its fill, merged, so that touching straps, rings and
# pad feeds count as one line.
lines = (shapes(134, 0) + shapes(134, 22)).merged()
half = int(round(WIDE_UM / 2 * scale))
wide = lines.sized(-half).sized(half) & lines

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------

# Every gap under 5 um between edges that face each other over more than
# 50 um, kept where one side belongs to a part wider than 5 um.
gaps = lines.space_check(int(round(SPACE_UM * scale)), False, pya.Region.Projection,
                         None, int(round(RUN_UM * scale)), None)
faults = []
for pair in gaps.each():
    for edge in (pair.first, pair.second):
        if not pya.Edges([edge]).interacting(wide).is_empty():
            faults.append(pair)
            break

print(f"check_tm2_spacing: {input}")
print(f"check_tm2_spacing: lines {lines.count()}, wide parts {wide.count()}, "
      f"gaps under {SPACE_UM} um over {RUN_UM} um {gaps.count()}")
for pair in faults[:20]:
    box = pair.bbox()
    print(f"check_tm2_spacing: FAIL gap {pair.distance() / scale:.2f} um at "
          f"({box.left / scale:.1f}, {box.bottom / scale:.1f}) to ({box.right / scale:.1f}, {box.top / scale:.1f})")
if faults:
    print(f"check_tm2_spacing: FAILED with {len(faults)} faults")
    sys.exit(1)
print("check_tm2_spacing: PASSED")
