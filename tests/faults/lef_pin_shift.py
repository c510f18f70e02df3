# deliberate test bug: one pin of the abstract is moved along its edge, away from where the layout has it.
import re
import sys
from pathlib import Path

lef = Path(sys.argv[1])
pin = sys.argv[2]
shift_um = float(sys.argv[3])

text = lef.read_text()
block = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(pin), re.escape(pin)), text, flags=re.S)
if not block:
    sys.exit(f"{lef}: no pin {pin}")
rects = re.findall(r"RECT +([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", block.group(0))
if len(rects) != 1:
    sys.exit(f"{lef}: {len(rects)} shapes on {pin}, expected one")
x0, y0, x1, y1 = (float(value) for value in rects[0])
vertical = x0 == 0 or abs(x1 - float(re.search(r"SIZE ([0-9.]+) BY", text).group(1))) < 1e-6
if vertical:
    y0, y1 = y0 + shift_um, y1 + shift_um
else:
    x0, x1 = x0 + shift_um, x1 + shift_um
moved = re.sub(r"RECT +[-0-9. ]+;", f"RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", block.group(0))
lef.write_text(text[:block.start()] + moved + text[block.end():])
print(f"{lef}: {pin} moved by {shift_um} um along its edge")
