#!/usr/bin/env python3
"""GDS merge"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a level's GDS from its DEF and the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", default="", help="patterns of cells that may stay without layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()
    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: FAIL no file {path}")

    # Take the layer map from the kit, but name every LEF by its full path.
    # The technology file's own LEF paths count from the DEF's folder, and
    # a DEF read from elsewhere loses its vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    # Read the DEF, with each cell an empty stand-in
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: FAIL the DEF has no cell {args.top}")
    print(f"gds: read {args.def_file}, {layout.cells()} cells")

    # Fill the stand-ins from the layouts, cell by cell name
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Fail on a cell that is placed and still has no layout
    patterns = args.empty.split()
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
            empty.append(name)
    if empty:
        sys.exit(f"gds: FAIL {len(empty)} placed cells have no layout, first {empty[0]}")
    kept = [name for name in used if layout.cell(name).is_empty()]
    print(f"gds: {len(used)} kinds of cell placed, {len(kept)} without layout ({' '.join(sorted(kept))})")

    # Write the top cell and what it places, nothing else of the libraries
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
