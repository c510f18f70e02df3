#!/usr/bin/env python3
"""Fill shapes for the block: Metal1 to Metal5 fill for the database, Activ and GatPoly fill for the GDS.

Reads the block's GDS with its decap and fill cells placed, and the clock wires that the fill stage wrote.
Writes the metal fill as rectangles in database units, one per line ('LAYER x0 y0 x1 y1'), which the fill
stage puts in the database; the front-end fill as a GDS of one cell, which is merged into the block's top
cell after streaming; and a report of each layer's density before and after fill.

Rule values are those of the kit's layout rules, sections 5.6 (Activ:filler), 5.9 (GatPoly:filler) and
5.18 (Metal(n):filler). Run with the Python that has the klayout module.
"""
import argparse
import re
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("FAIL the klayout module is missing: run with $PYTHON_EXE")
    sys.exit(1)

KIT_MACRO = re.compile(r"RM_IHPSG13_\w+_bm_bist$")
BOUNDARY = (189, 4)

# PLAN
# Metal1 to Metal5 must lie between 35% and 60% over the block and between 25% and 75% in any 800 um
# window. Each layer is filled towards 45%, near the middle of its range, so that windows at the block's
# edge and beside the SRAMs keep a margin; where a layer's free area can't give that, it is filled as far
# as the rules allow and the report says so.
#   - Fill keeps the rule's 0.42 um from other metal of its layer, 1.0 um from clock wires, so that the
#     clock's load moves little, and a spacing from other fill of the rule's 0.42 um, or wider where
#     that still reaches the aim.
#   - Squares of 3.0 um go first, then bars of 3.0 x 1.0 um along the layer's routing direction, then
#     1.0 um squares (rule: 1.0 to 5.0 um wide).
#   - Nothing within the SRAMs or the 10 um halo around them, whose edges carry the SRAMs' pins.
#   - Nothing in a pin window of the abstract (the pin grown by its layer's spacing) nor within the
#     other-metal distance of it.
#   - Nothing within 0.5 um of the die edge, at least half the fill-to-fill spacing, so that the fill of
#     two abutted copies keeps that spacing across the seam.
#   - TopMetal1 fill is the routed stage's own; TopMetal2 belongs to the chip and gets nothing.
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_TARGET = 0.45
METAL_TO_METAL = 0.42
METAL_TO_CLOCK = 1.0
METAL_SPACINGS = [0.42, 0.6, 0.8, 1.0, 1.2, 1.5, 2.0]  # fill-to-fill, densest first
METAL_SHAPES = [(3.0, 3.0), (3.0, 1.0), (1.0, 1.0)]  # width x height, turned on vertical layers
EDGE = 0.5
SRAM_HALO = 10.0
PIN_SPACING = {"Metal1": 0.18, "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21}

# Activ must lie between 35% and 55% over the block. Fill of a device layer may not lie over a cell, and
# the rows are full of cells, so Activ and GatPoly fill go only where no cell stands: the band between
# the core and the die edge and any other gap outside the SRAMs' halo. Its keep-outs are the kit's:
# Activ:filler 0.42 um from Activ, 1.1 um from GatPoly and Cont, 1.0 um from NWell and nBuLay (inside
# and out), 1.0 um from TRANS, 1.5 um from PWell:block; squares of 3.4 um at a 5.0 um pitch as in the
# kit's own generator. GatPoly:filler 1.1 um from Activ (fill too), GatPoly, Cont, pSD, nSD:block,
# SalBlock, NWell and nBuLay, squares of 1.4 um at 0.8 um spacing.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


class Block:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(str(path))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        boundary = self.layout.find_layer(*BOUNDARY)
        if boundary is None:
            fail(f"{path} has no die boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
        outlines = [shape.bbox() for shape in self.top.shapes(boundary).each()]
        if len(outlines) != 1:
            fail(f"{path} has {len(outlines)} die boundaries in its top cell")
        self.die = outlines[0]
        self.die_area = self.die.width() * self.die.height()
        self.srams = db.Region()
        for inst in self.top.each_inst():
            if KIT_MACRO.match(inst.cell.name):
                self.srams.insert(inst.bbox())
        if self.srams.count() != 6:
            fail(f"{path} holds {self.srams.count()} SRAMs, expected 6")
        iterator = self.top.begin_shapes_rec(boundary)
        iterator.min_depth = 1
        self.outlines = db.Region(iterator).merged()

    def um(self, value):
        return int(round(value / self.dbu))

    def layer(self, number, datatype, top_only=False):
        # A region built from the iterator, not filled by insert(): merging shapes inserted from a
        # recursive iterator gave polygons whose areas summed 9% over the layer's on Metal1, although
        # every boolean result was equal.
        index = self.layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        if top_only:
            return db.Region(self.top.shapes(index)).merged()
        return db.Region(self.top.begin_shapes_rec(index)).merged()

    def density(self, region):
        # The area inside the die, taken by a boolean, which is robust where merged areas were not.
        return (region & db.Region(self.die)).area() / self.die_area


def fill(block, region, width, height, spacing, scratch, rounds=3):
    """Rectangles of width x height um, spacing um apart, where they fit in `region`.

    Each round lets every polygon of what is left take its own origin, so that narrow spaces between
    wires are filled as far as they can be.
    """
    layout = block.layout
    cell = layout.create_cell(f"fill_rectangle_{scratch}")
    target = layout.create_cell(f"fill_target_{scratch}")
    marker = layout.layer(255, 0)
    box = db.Box(0, 0, block.um(width), block.um(height))
    cell.shapes(marker).insert(box)
    row = db.Vector(block.um(width + spacing), 0)
    column = db.Vector(0, block.um(height + spacing))
    margin = db.Vector(block.um(spacing), block.um(spacing))
    left = region
    for _ in range(rounds):
        if left.is_empty():
            break
        remaining = db.Region()
        target.fill_region(left, cell.cell_index(), box, row, column, None, remaining, margin, None)
        left = remaining
    shapes = db.Region()
    shapes.insert(target.begin_shapes_rec(marker))
    layout.delete_cell(target.cell_index())
    layout.delete_cell(cell.cell_index())
    return shapes


def drop_close(block, shapes, spacing, name):
    """Takes out every fill square closer than `spacing` um to another one.

    Squares placed from different origins, in neighbouring free polygons or in later rounds, came
    closer than the rule in 282 places on Metal2 to Metal5 in a trial (MFil.b).
    """
    close = shapes.space_check(block.um(spacing), False, db.Metrics.Euclidian).polygons(1)
    if close.is_empty():
        return shapes, 0
    crowded = shapes.interacting(close)
    kept = shapes - crowded
    if not kept.space_check(block.um(spacing), False, db.Metrics.Euclidian).is_empty():
        fail(f"{name} fill still has squares closer than {spacing} um")
    return kept, crowded.count()


def metal_fill(block, name, number, clock, report):
    start = time.time()
    # Density counts drawn metal and fill, as the kit's deck does; the keep-out counts pin shapes too.
    metal = block.layer(number, 0)
    before = block.density(metal)
    pins = block.layer(number, 2, top_only=True)
    inner = db.Region(block.die).sized(-block.um(EDGE))
    keep = (metal + block.layer(number, 2)).sized(block.um(METAL_TO_METAL))
    keep += clock.get(name, db.Region()).sized(block.um(METAL_TO_CLOCK))
    keep += block.srams.sized(block.um(SRAM_HALO))
    keep += pins.sized(block.um(PIN_SPACING[name] + METAL_TO_METAL))
    free = inner - keep
    if before >= METAL_TARGET:
        report.append(f"{name}: {100 * before:.2f}% before fill, at the aim already: no fill")
        print(report[-1], flush=True)
        return db.Region()
    # The densest spacing first; where it passes the aim, sparser ones until the last that still does.
    vertical = name in ("Metal2", "Metal4")
    chosen = None
    for spacing in METAL_SPACINGS:
        shapes = db.Region()
        left = free
        for width, height in METAL_SHAPES:
            if vertical:
                width, height = height, width
            placed = fill(block, left, width, height, spacing, name)
            shapes += placed
            left = left - placed.sized(block.um(spacing))
        after = block.density(metal + shapes)
        if chosen is not None and after < METAL_TARGET:
            break
        chosen = (spacing, shapes, after)
        if after < METAL_TARGET:
            break
    spacing, shapes, after = chosen
    shapes, removed = drop_close(block, shapes, spacing, name)
    after = block.density(metal + shapes)
    short = "" if after >= METAL_TARGET else f", short of the {100 * METAL_TARGET:.0f}% aim: no free area left"
    report.append(f"{name}: {100 * before:.2f}% before fill, {100 * after:.2f}% after, {shapes.count()} "
                  f"fill squares at {spacing} um spacing, {removed} too close taken out{short} "
                  f"({time.time() - start:.0f} s)")
    print(report[-1], flush=True)
    return shapes


def device_fill(block, report):
    start = time.time()
    inner = db.Region(block.die).sized(-block.um(EDGE))
    # Where no cell stands: the band around the core and the gaps outside the SRAMs' halo. Each layer is
    # clipped to this area grown by the largest keep-out before it is sized.
    open_area = inner - block.outlines - block.srams.sized(block.um(SRAM_HALO)) - block.layer(1, 23)
    reach = open_area.sized(block.um(2.0))

    def near(number, datatype):
        return block.layer(number, datatype) & reach

    activ = near(1, 0)
    gatpoly = near(5, 0)
    cont = near(6, 0)
    nwell = near(31, 0) + near(32, 0)
    trans = near(26, 0)
    keep_activ = (activ.sized(block.um(0.42)) + (gatpoly + cont).sized(block.um(1.1))
                  + nwell.sized(block.um(1.0)) + trans.sized(block.um(1.0)) + near(46, 21).sized(block.um(1.5)))
    activ_fill, activ_removed = drop_close(block, fill(block, open_area - keep_activ, 3.4, 3.4, 1.6, "activ"),
                                           0.42, "Activ")
    others = activ + gatpoly + cont + near(14, 0) + near(7, 21) + near(28, 0) + activ_fill
    keep_gatpoly = (near(5, 23) + others.sized(block.um(1.1)) + nwell.sized(block.um(1.1))
                    + trans.sized(block.um(1.1)))
    gatpoly_fill, gatpoly_removed = drop_close(
        block, fill(block, open_area - keep_gatpoly, 1.4, 1.4, 0.8, "gatpoly"), 0.8, "GatPoly")
    activ_all = block.layer(1, 0) + block.layer(1, 20)
    gatpoly_all = block.layer(5, 0)
    activ_before = block.density(activ_all)
    gatpoly_before = block.density(gatpoly_all)
    activ_after = block.density(activ_all + activ_fill)
    gatpoly_after = block.density(gatpoly_all + gatpoly_fill)
    report.append(f"Activ: {100 * activ_before:.2f}% before fill, {100 * activ_after:.2f}% after, "
                  f"{activ_fill.count()} fill squares, {activ_removed} too close taken out ({time.time() - start:.0f} s)")
    report.append(f"GatPoly: {100 * gatpoly_before:.2f}% before fill, {100 * gatpoly_after:.2f}% after, "
                  f"{gatpoly_fill.count()} fill squares, {gatpoly_removed} too close taken out")
    print("\n".join(report[-2:]), flush=True)
    return activ_fill, gatpoly_fill


def read_clock(path, block):
    clock = {}
    dbu_per_um = round(1 / block.dbu)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or not all(re.fullmatch(r"-?\d+", value) for value in fields[1:]):
            fail(f"{path}:{number} is not 'LAYER x0 y0 x1 y1': {line!r}")
        x0, y0, x1, y1 = (int(value) for value in fields[1:])
        clock.setdefault(fields[0], db.Region()).insert(db.Box(x0, y0, x1, y1))
    if not clock:
        fail(f"{path} holds no clock wire")
    if dbu_per_um != 1000:
        fail(f"the GDS has {dbu_per_um} units per um, the database 1000")
    return clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--clock", type=Path, required=True)
    parser.add_argument("--metal", type=Path, required=True, help="metal fill rectangles, database units")
    parser.add_argument("--device", type=Path, required=True, help="Activ and GatPoly fill as GDS")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    for path in (args.gds, args.clock):
        if not path.is_file():
            fail(f"{path} is missing")

    block = Block(args.gds)
    clock = read_clock(args.clock, block)
    report = [f"die {block.die.width() * block.dbu:.2f} x {block.die.height() * block.dbu:.2f} um"]
    lines = []
    for name, number in METAL_LAYERS.items():
        shapes = metal_fill(block, name, number, clock, report)
        for box in shapes.each():
            b = box.bbox()
            lines.append(f"{name} {b.left} {b.bottom} {b.right} {b.top}")
    activ_fill, gatpoly_fill = device_fill(block, report)

    output = db.Layout()
    output.dbu = block.dbu
    cell = output.create_cell("dpd_device_fill")
    cell.shapes(output.layer(*ACTIV_FILL)).insert(activ_fill)
    cell.shapes(output.layer(*GATPOLY_FILL)).insert(gatpoly_fill)
    output.write(str(args.device))
    args.metal.write_text("\n".join(lines) + "\n")
    args.report.write_text("\n".join(report) + "\n")
    print(f"{len(lines)} metal fill rectangles written to {args.metal}")


if __name__ == "__main__":
    main()
