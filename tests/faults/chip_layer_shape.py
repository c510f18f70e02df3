# deliberate test bug: one TopMetal2 rectangle, on a datatype that the kit's layer map does not name, inside the die.
import sys

import klayout.db as db

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
die = next(top.shapes(layout.find_layer(189, 4)).each()).bbox()
topmetal2 = layout.layer(134, 99)
side = round(2.0 / layout.dbu)
centre = die.center()
top.shapes(topmetal2).insert(db.Box(centre.x - side, centre.y - side, centre.x + side, centre.y + side))
layout.write(gds)
print(f"{gds}: a 4 um TopMetal2 square on 134/99 at the die centre")
