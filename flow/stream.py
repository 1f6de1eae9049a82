#!/usr/bin/env python3
# ------------------------------------------------------------------
# stream.py  GDS of the routed DEF with the kit's cells
# ------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS, merging the cells' own layout.")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layout of the standard cells")
    parser.add_argument("--black-box", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF, so the full
    # list is given here in its place.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.design, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.design} has no cell {args.top}")

    # Cells keep only the kit's own layout; vias made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    boxes = set()
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                boxes.add(cell.name)
            else:
                print(f"stream: cell {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} faults, no GDS written")

    merged.write(args.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"stream: wrote {args.out}, {cells} cells, dbu {merged.dbu} um")
    for name in sorted(boxes):
        print(f"stream: {name} has no layout and stays a black box")


if __name__ == "__main__":
    main()
