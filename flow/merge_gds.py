#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py  Final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
"""merge_gds.py DEF OUT_GDS LYT --lef FILES.. --gds FILES.. [--black-box PATTERN]

Reads the DEF with the kit's layer map and LEF files, takes each cell's
layout from the GDS files, and writes one GDS. Cells named by --black-box
(the SRAMs, which the kit ships without a layout) stay empty; any other
cell without a layout stops the merge."""

import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out_gds")
    parser.add_argument("lyt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", default="^fakeram")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.produce_placement_blockages = False
    config.produce_regions = False

    cells = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        cells.append(library)
    config.macro_layouts = cells
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"merge_gds: {len(tops)} top cells in {args.def_file}", file=sys.stderr)
        return 1
    top = tops[0]

    black_box = re.compile(args.black_box)
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.cell_index() != top.cell_index() and not black_box.search(cell.name)]
    if empty:
        print(f"merge_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}", file=sys.stderr)
        return 1

    # The DEF reader puts the block's pins on the pin datatype alone. A wire
    # of the next level that lands on the far end of a pin would then meet
    # no drawn metal, so each pin shape is drawn on its metal layer too.
    copied = 0
    for layer in METAL_LAYERS:
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = layout.layer(layer, DRAWN_DATATYPE)
        shapes = top.shapes(pins)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    layout.write(args.out_gds)
    print(f"merge_gds: wrote {args.out_gds}, top cell {top.name}, {layout.cells()} cells, "
          f"{copied} pin shapes drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
