# deliberate test bug: every fill shape within 250 um of the block's west and east edges removed, so that
# the strip along the seam of two abutted copies is left without fill.
import sys

import klayout.db as db

FILL_LAYERS = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22)]
STRIP = 250.0

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
die = next(top.shapes(layout.find_layer(189, 4)).each()).bbox()
strip = round(STRIP / layout.dbu)

# The database's fill streams into a cell of its own (dpd_DEF_FILL), placed once at the origin; the Activ
# and GatPoly fill lies in the top cell.
cells = [top]
for inst in top.each_inst():
    if inst.cell.name.endswith("_DEF_FILL"):
        if inst.trans != db.Trans() or inst.is_regular_array():
            sys.exit(f"{gds}: {inst.cell.name} is not placed once at the origin")
        cells.append(inst.cell)
if len(cells) != 2:
    sys.exit(f"{gds}: {len(cells) - 1} fill cells of the database, expected one")
removed = 0
for cell in cells:
    for number, datatype in FILL_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = cell.shapes(index)
        doomed = [shape for shape in shapes.each()
                  if shape.bbox().left < die.left + strip or shape.bbox().right > die.right - strip]
        for shape in doomed:
            shapes.erase(shape)
        removed += len(doomed)
if removed == 0:
    sys.exit(f"{gds}: no fill shape within {STRIP} um of the side edges")
layout.write(gds)
print(f"{gds}: {removed} fill shapes removed within {STRIP} um of the west and east edges")
