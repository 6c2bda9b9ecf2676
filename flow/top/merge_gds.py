#!/usr/bin/env python3
"""GDS of the routed top: the DEF's wires and vias with the cells' and the slice's layouts put in."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default=r"fakeram.*",
                        help="cells that may stay without a layout (the SRAMs have none in the kit)")
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing {path}")

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths in a .lyt count from the DEF's folder, so they are given whole here
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells that the DEF only names are ghost cells until a GDS fills them
    for path in args.gds:
        layout.read(path)

    allow = re.compile(args.allow_empty)
    used = set(top.called_cells())
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not allow.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:8])}")

    # Drop what no instance uses, such as the rest of each cell library
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index != top.cell_index() and index not in used:
            if layout.is_valid_cell_index(index):
                layout.cell(index).prune_cell()

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(used)} cells")


if __name__ == "__main__":
    main()
