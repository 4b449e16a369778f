#!/usr/bin/env python3
# GDS of a routed level from its DEF and the cells' layouts

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

# metal layers of the kit's layer map, whose pins stand on datatype 251
METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
DRAWN, PIN = 0, 251


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--tech", required=True, help="the layout editor's technology file (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--allow-empty", default="", help="space-separated cell names that may have no layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("gds", nargs="+", help="GDS files with the cells' layouts")
    args = parser.parse_args()

    # Name the LEF files here, because those of the technology file are
    # taken from the DEF's folder and vias would be lost without a word
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # placement blockages and regions are no layout
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Empty the LEF abstracts of the cells, then fill them from the GDS files.
    # The vias of the DEF stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    # A cell keeps the layout that it got first, so that a partition's GDS
    # fills its own cell and leaves the kit's cells, which it holds too, as
    # the kit's GDS drew them
    for path in args.gds:
        print(f"gds: reading {path}")
        source = db.Layout()
        source.read(path)
        for cell in source.each_cell():
            existing = layout.cell(cell.name)
            if existing is not None and not existing.is_empty():
                cell.clear()
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "cells.gds")
            source.write(copy)
            layout.read(copy)

    # keep only the tree under the top cell
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = set(args.allow_empty.split())
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if cell.name in allowed:
                print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: ERROR {cell.name} is placed nowhere")
            errors += 1

    # Draw every pin shape of the top cell on its metal too, so that wires
    # of the level above meet metal where they land on a pin
    copied = 0
    for metal in METALS:
        pins = merged.find_layer(metal, PIN)
        if pins is None:
            continue
        drawn = merged.layer(metal, DRAWN)
        shapes = merged_top.shapes(pins)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                merged_top.shapes(drawn).insert(shape)
                copied += 1
    print(f"gds: drew {copied} pin shapes on their metal")

    if errors:
        sys.exit(f"gds: {errors} errors, no GDS written")
    merged.write(args.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"gds: wrote {args.out}, {cells} cells")


if __name__ == "__main__":
    main()
