#!/usr/bin/env python3
"""Puts the Activ and GatPoly fill of flow/scripts/fill_shapes.py into the streamed block's top cell.

Fill on a device layer exists only in the GDS: the database has no such layer. Run with the Python
that has the klayout module.
"""
import argparse
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("FAIL the klayout module is missing: run with $PYTHON_EXE")
    sys.exit(1)

FILL_LAYERS = [(1, 22), (5, 22)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True, help="the block as streamed from the database")
    parser.add_argument("--fill", type=Path, required=True, help="one cell of Activ and GatPoly fill")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    block = db.Layout()
    block.read(str(args.gds))
    fill = db.Layout()
    fill.read(str(args.fill))
    if len(block.top_cells()) != 1 or len(fill.top_cells()) != 1:
        sys.exit("FAIL each input must have one top cell")
    if abs(block.dbu - fill.dbu) > 1e-12:
        sys.exit(f"FAIL database units differ: {block.dbu} and {fill.dbu}")
    top = block.top_cells()[0]
    source = fill.top_cells()[0]
    for number, datatype in FILL_LAYERS:
        index = fill.find_layer(number, datatype)
        if index is None:
            sys.exit(f"FAIL {args.fill} has no layer {number}/{datatype}")
        target = block.layer(number, datatype)
        if not top.shapes(target).is_empty():
            sys.exit(f"FAIL {args.gds} already holds shapes on {number}/{datatype}")
        top.shapes(target).insert(source.shapes(index))
        print(f"{top.shapes(target).size()} shapes on {number}/{datatype} added to {top.name}")
    block.write(str(args.out))


if __name__ == "__main__":
    main()
