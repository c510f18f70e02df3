#!/usr/bin/env python3
"""The kit's density rules on two abutted copies of the block, so that windows across the seam are judged.

Every instance of the row is the same GDS in the same orientation. The check places two copies side by
side, runs the kit's KLayout density deck on the pair and fails on any marker of it, naming the windows
that straddle the seam. Rules on TopMetal2, which belongs to the chip, are printed and left out. It also
prints each layer's density over the pair and in every 800 um window that straddles the seam, measured
here, as figures for the integration notes.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    print("FAIL the klayout module is missing")
    print("ABUTMENT DENSITY FAIL")
    sys.exit(1)

BOUNDARY = (189, 4)
DECK = Path("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "density.drc")
DECK_DONE = re.compile(r"Density DRC run|completed|Total", re.IGNORECASE)
CHIP_RULES = re.compile(r"^TM2")  # TopMetal2 belongs to the chip
WINDOW = 800.0
STEP = 400.0
# Drawn, mask and filler datatypes, as the kit's density deck counts them.
LAYERS = {
    "Activ": [(1, 0), (1, 20), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)],
}
SLITS = {"Metal1": (8, 24), "Metal2": (10, 24), "Metal3": (30, 24), "Metal4": (50, 24), "Metal5": (67, 24),
         "TopMetal1": (126, 24)}


def fail(message):
    print(f"FAIL {message}")
    print("ABUTMENT DENSITY FAIL")
    sys.exit(1)


def main():
    build = Path("build") / os.environ.get("LEVEL", "dpd")
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--work", type=Path, default=build / "abutment_density")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.work = Path(os.path.abspath(args.work))

    # TOOLS AND FILES
    if shutil.which("klayout") is None:
        fail("klayout not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    deck = Path(os.environ["PDK_ROOT"]) / DECK
    for path in (args.gds, deck):
        if not path.is_file():
            fail(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)

    # TWO COPIES IN A ROW
    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    block = tops[0]
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        fail(f"{args.gds} has no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    outlines = [shape.bbox() for shape in block.shapes(boundary).each()]
    if len(outlines) != 1:
        fail(f"{block.name} has {len(outlines)} die boundary shapes, expected one")
    die = outlines[0]
    dbu = layout.dbu
    pair = layout.create_cell(f"{block.name}_pair")
    pair.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    pair.insert(db.CellInstArray(block.cell_index(), db.Trans(die.width(), 0)))
    seam = die.right * dbu
    width = 2 * die.width() * dbu
    height = die.height() * dbu
    print(f"{block.name}: pair {width:.2f} x {height:.2f} um, seam at x = {seam:.2f} um")
    pair_gds = args.work / "pair.gds"
    options = db.SaveLayoutOptions()
    options.add_cell(pair.cell_index())
    layout.write(str(pair_gds), options)

    # THE KIT'S DENSITY DECK
    report = args.work / "pair_density.lyrdb"
    log = args.work / "pair_density.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={pair_gds}", "-rd", f"topcell={pair.name}",
               "-rd", f"report={report}", "-rd", f"log={args.work / 'pair_density_deck.log'}",
               "-rd", f"threads={args.threads}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the density deck timed out after {args.timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        for line in result.stdout.splitlines()[-10:]:
            print(f"  {line}")
        fail(f"the density deck stopped with exit {result.returncode} (log {log})")
    if not report.is_file():
        fail(f"the density deck wrote no report {report}")
    database = rdb.ReportDatabase("")
    database.load(str(report))

    # MARKERS
    failures = 0
    left_out = 0
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        texts = [value.string() for value in item.each_value() if value.is_string()]
        window = next((text for text in texts if text.startswith(("window_bbox_um", "chip_bbox_um"))), None)
        ratio = next((text for text in texts if text.startswith("ratio_percent")), None)
        if window is None or ratio is None:
            fail(f"a marker of {rule} in {report} has no window or ratio that can be read: {texts}")
        numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", window)]
        if len(numbers) != 4:
            fail(f"a marker of {rule} has an unreadable window: {window}")
        x0, y0, x1, y1 = numbers
        percent = float(ratio.split(":")[1])
        if x0 <= 0.0 and x1 >= width - 0.01:
            where = "over the whole pair"
        elif x0 < seam < x1:
            where = "straddles the seam"
        else:
            where = "does not reach the seam"
        line = f"{rule} window ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um at {percent:.2f}%, {where}"
        if CHIP_RULES.match(rule):
            print(f"note: {line}: TopMetal2 belongs to the chip, left out")
            left_out += 1
        else:
            print(f"FAIL {line}")
            failures += 1
    rules = len(list(database.each_category()))
    print(f"density deck: {rules} rules in its report, {failures} markers failing, {left_out} on TopMetal2 "
          "left out")

    # FIGURES
    # Each layer over the pair, and in each window of the deck's grid that straddles the seam.
    # The deck's grid: a window every 400 um from the lower left, the last one in each direction moved to
    # end at the pair's edge.
    def starts(extent):
        values = []
        start = 0.0
        while start + WINDOW < extent:
            values.append(start)
            start += STEP
        values.append(max(extent - WINDOW, 0.0))
        return values

    windows = [db.DBox(x, y, x + WINDOW, y + min(WINDOW, height))
               for x in starts(width) for y in starts(height) if x < seam < x + WINDOW]
    if not windows:
        fail("no window of the deck's grid straddles the seam")
    reach = db.DBox(min(w.left for w in windows), 0, max(w.right for w in windows), height)
    clipped = layout.cell(layout.clip(pair.cell_index(), reach.to_itype(dbu)))
    for name, datatypes in LAYERS.items():
        region = db.Region()
        for number, datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region.insert(clipped.begin_shapes_rec(index))
        if name in SLITS and layout.find_layer(*SLITS[name]) is not None:
            region -= db.Region(clipped.begin_shapes_rec(layout.find_layer(*SLITS[name])))
        region.merge()
        shares = []
        for window in windows:
            box = window.to_itype(dbu)
            shares.append(100 * (region & db.Region(box)).area() / box.area())
        print(f"{name}: windows across the seam {min(shares):.2f}% to {max(shares):.2f}%")

    if failures:
        print("ABUTMENT DENSITY FAIL")
        sys.exit(1)
    print("ABUTMENT DENSITY PASS")


if __name__ == "__main__":
    main()
