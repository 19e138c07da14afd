#!/usr/bin/env python3
# GDS of the routed block

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--map", required=True, help="layer map from DEF layers to GDS layers")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", default="htd")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the cell layouts that replace the LEF abstracts
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        print(f"gds: {path}: {layout.cells()} cells")

    # Read the DEF with every path given in full, since the technology's own
    # paths count from the DEF's folder and a missed LEF drops its vias
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Stop on any cell that the DEF places but no layout holds. Cells deeper
    # down are the layouts' own, and the SRAM's holds a few empty ones.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without a layout, first {sorted(empty)[:10]}")

    # Write the top cell and what it calls
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_max_cellname_length = 32000
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"gds: wrote {args.output}: top {args.top}, {len(top.called_cells())} cells beneath it, "
          f"{top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")


if __name__ == "__main__":
    main()
