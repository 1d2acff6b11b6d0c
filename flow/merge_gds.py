#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py  Final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
"""merge_gds.py DEF OUT_GDS LYT --lef FILES.. --gds FILES..

Reads the DEF with the kit's layer map and LEF files, takes each cell's
layout from the GDS files, and writes one GDS. Macros without a layout
(the SRAMs) keep their LEF abstract."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out_gds")
    parser.add_argument("lyt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]

    cells = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        cells.append(library)
    config.macro_layouts = cells
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"merge_gds: {len(top)} top cells in {args.def_file}", file=sys.stderr)
        return 1
    layout.write(args.out_gds)
    print(f"merge_gds: wrote {args.out_gds}, top cell {top[0].name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
