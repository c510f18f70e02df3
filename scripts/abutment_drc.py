#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    print("FAIL the klayout module is missing: run with $PYTHON_EXE")
    print("ABUTMENT DRC FAIL")
    sys.exit(1)

BOUNDARY = (189, 4)  # DIEAREA as the flow streams it
OWN_LAYOUT = "in the block's own layout"
KIT_MACRO = re.compile(r"RM_IHPSG13_\w+_bm_bist$")  # the kit's SRAMs
DECK = Path("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "ihp-sg13g2.drc")
DECK_DONE = re.compile(r"KLayout DRC run for tables '[\w ]+' completed")


def fail(message):
    print(f"FAIL {message}")
    print("ABUTMENT DRC FAIL")
    sys.exit(1)


def main():
    build = Path("build") / os.environ.get("LEVEL", "dpd")
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, default=build / "6_final.gds")
    parser.add_argument("--work", type=Path, default=build / "abutment_drc")
    parser.add_argument("--seam-um", type=float, default=10.0, help="markers this close to the seam fail")
    parser.add_argument("--margin-um", type=float, default=30.0, help="layout kept beyond that, so clipped edges stay away")
    parser.add_argument("--edge-um", type=float, default=1.0, help="markers this close to the window's edges are clipping's")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    # The kit's deck reads a relative report path from the input's own folder: give it absolute paths,
    # made from the working folder without following links, so that a copied build stays apart.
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
    # Every instance of the row is the same GDS in the same orientation, so the east copy starts where
    # the west copy's die boundary ends.
    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    block = tops[0]
    boundary_layer = layout.find_layer(*BOUNDARY)
    if boundary_layer is None:
        fail(f"{args.gds} has no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    outlines = [shape.bbox() for shape in block.shapes(boundary_layer).each()]
    if len(outlines) != 1:
        fail(f"{block.name} has {len(outlines)} die boundary shapes, expected one")
    die = outlines[0]
    dbu = layout.dbu
    pair = layout.create_cell(f"{block.name}_pair")
    pair.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    pair.insert(db.CellInstArray(block.cell_index(), db.Trans(die.width(), 0)))
    seam = die.right
    print(f"{block.name}: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, seam at x = {seam * dbu:.2f} um")

    # WINDOW AROUND THE SEAM
    # The pair is checked, then each copy alone in the same window, so a marker can be told apart as
    # the seam's own or the block's.
    reach = round((args.seam_um + args.margin_um) / dbu)
    window = db.Box(seam - reach, die.bottom - reach, seam + reach, die.top + reach)
    near = db.DBox((seam - round(args.seam_um / dbu)) * dbu, die.bottom * dbu - 1.0,
                   (seam + round(args.seam_um / dbu)) * dbu, die.top * dbu + 1.0)
    west = layout.create_cell(f"{block.name}_west")
    west.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    east = layout.create_cell(f"{block.name}_east")
    east.insert(db.CellInstArray(block.cell_index(), db.Trans(die.width(), 0)))
    runs = {}
    for name, cell in (("pair", pair), ("west", west), ("east", east)):
        runs[name] = run_deck(args, deck, layout, cell, window, near, name)
    alone = {(rule, str(box)) for name in ("west", "east") for rule, box in runs[name][1]}
    rules, near_seam, further = runs["pair"]
    own = [(rule, box) for rule, box in near_seam if (rule, str(box)) in alone]
    added = [(rule, box) for rule, box in near_seam if (rule, str(box)) not in alone]
    print(f"deck {deck.name}: {rules} rules; within {args.seam_um:g} um of the seam {len(added)} markers that only the "
          f"pair has and {len(own)} that a copy alone has too; {len(further)} markers further out")

    # WHERE THE MARKERS LIE
    # The sign-off DRC takes the kit's SRAMs as black boxes, so a marker inside one is the kit's drawing and is
    # judged by no whole-GDS run; the block's own markers are. The window's edges cut shapes short.
    macros = [(inst.cell.name, inst.dbbox().moved(offset, 0), name)
              for inst in block.each_inst() if KIT_MACRO.match(inst.cell.name)
              for offset, name in ((0, "west"), (die.width() * dbu, "east"))]
    if not macros:
        fail(f"{block.name} places none of the kit's SRAMs")
    edges = window.to_dtype(dbu).enlarged(-args.edge_um, -args.edge_um)
    inside = [(rule, box) for rule, box in further if box.inside(edges)]
    in_macros = sum(1 for rule, box in inside if owner(box, macros) != OWN_LAYOUT)
    rules_inside = ", ".join(f"{rule} {count}" for rule, count in Counter(rule for rule, box in inside).most_common())
    print(f"further out: {len(further) - len(inside)} within {args.edge_um:g} um of the window's edges, where clipped "
          f"shapes end, and {len(inside)} inside the window ({rules_inside or 'none'}), {in_macros} of them inside the kit's SRAMs")
    for rule, box in own[:20]:
        print(f"note: {rule} at {describe(box)}, in a copy alone too, {owner(box, macros)}")
    for rule, box in added[:20]:
        print(f"FAIL {rule} at {describe(box)}, only in the pair, {owner(box, macros)}")
    if added:
        print("ABUTMENT DRC FAIL")
        sys.exit(1)
    print("ABUTMENT DRC PASS")


def describe(box):
    return f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"


def owner(box, macros):
    for cell, outline, copy in macros:
        if box.inside(outline):
            return f"inside the kit's {cell} at ({outline.left:.2f}, {outline.bottom:.2f}) um of the {copy} copy"
    return OWN_LAYOUT


# The kit's deck on one cell clipped to the window: (rules declared, markers near the seam, other markers).
def run_deck(args, deck, layout, cell, window, near, name):
    clipped = layout.clip(cell.cell_index(), window)
    layout.rename_cell(clipped, f"{cell.name}_seam")
    window_cell = layout.cell(clipped)
    if window_cell.bbox().empty():
        fail(f"the window around the seam is empty for the {name} run")
    window_gds = args.work / f"{name}.gds"
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(str(window_gds), options)

    report = args.work / f"{name}.lyrdb"
    log = args.work / f"{name}.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={window_gds}", "-rd", f"topcell={window_cell.name}",
               "-rd", f"report={report}", "-rd", f"log={args.work / (name + '_deck.log')}", "-rd", "run_mode=flat",
               "-rd", f"threads={args.threads}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the DRC deck timed out after {args.timeout} s in the {name} run")
    log.write_text(result.stdout)
    if result.returncode != 0 or not DECK_DONE.search(result.stdout):
        for line in result.stdout.splitlines()[-10:]:
            print(f"  {line}")
        fail(f"the DRC deck did not complete in the {name} run (exit {result.returncode}, log {log})")
    if not report.is_file():
        fail(f"the DRC deck wrote no report {report}")

    database = rdb.ReportDatabase("")
    database.load(str(report))
    rules = len(list(database.each_category()))
    if rules == 0:
        fail(f"{report} declares no rule")
    at_seam = []
    elsewhere = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = []
        for value in item.each_value():
            if value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_box():
                boxes.append(value.box())
        if not boxes:
            fail(f"a marker of {rule} in {report} has no shape that can be read")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        if box.overlaps(near) or box.inside(near) or box.touches(near):
            at_seam.append((rule, box))
        else:
            elsewhere.append((rule, box))
    return rules, at_seam, elsewhere


if __name__ == "__main__":
    main()
