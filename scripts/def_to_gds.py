#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, merging the cells' own layouts."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEFs relative to the DEF's folder, and a
    # wrong path only warns and drops every via: give absolute paths instead.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Cells come in empty and take their layout from the cell GDS files
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    for path in args.cells:
        layout.read(path)

    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.parent_cells() > 0]
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # Stray top cells from the cell libraries are dropped
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.gds)
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA") or "_VIA" in cell.name)
    print(f"{args.gds}: top {top.name}, {layout.cells()} cells, {vias} via cells, empty {sorted(set(empty))}")


if __name__ == "__main__":
    main()
