#!/usr/bin/env python3
"""Picture of a GDS, every level of its hierarchy drawn, for the README."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Colours of the layers drawn, in the order given, the last drawn on top
PALETTE = [0xd8c8e8, 0xc8e0e8, 0xe08080, 0x70b070, 0x7090d0, 0x707070, 0xe0a040, 0x806040, 0x404040]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--show", action="append", required=True,
                        help="layer/datatype to draw, such as 20/0; repeat for more")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, True)
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layer_props(args.layers)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    if top is None:
        sys.exit(f"{args.gds}: no top cell")

    # Cells without a layout (the SRAMs' abstracts) would be drawn as named boxes
    for cell in [cell for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]:
        layout.delete_cell(cell.cell_index())
    wanted = set(args.show)
    shown = set()
    for layer in view.each_layer():
        name = f"{layer.source_layer}/{layer.source_datatype}"
        layer.visible = name in wanted
        if layer.visible:
            colour = PALETTE[args.show.index(name) % len(PALETTE)]
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 0
            layer.transparent = False
            shown.add(name)
    if shown != wanted:
        sys.exit(f"{args.gds}: no layer properties for {', '.join(sorted(wanted - shown))}")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out} ({args.width} x {height}) from {args.gds}, top {top.name}, "
          f"{layout.cells()} cells")


if __name__ == "__main__":
    main()
