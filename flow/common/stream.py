#!/usr/bin/env python3
# ============================================================================
# stream.py : GDS of a routed DEF with the kit's cell layouts
# ============================================================================
"""Streams a routed DEF to GDS with KLayout, merging the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--block-gds", nargs="+", default=[],
                        help="GDS of hardened blocks, each with the block's cell on top")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # The technology file gives the layer map. Its LEF paths are relative to
    # the DEF's folder, so they are replaced by the full paths here.
    technology = db.Technology()
    technology.load(options.tech)
    reading = technology.load_layout_options
    reading.lefdef_config.lef_files = options.lef
    reading.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, reading)
    top_index = layout.cell(options.design).cell_index()

    # Cells keep their names and lose the abstract shapes from the LEF, and
    # the cell layouts are read in their place. Vias stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in options.gds:
        layout.read(path)

    # A hardened block's GDS fills its abstract's cell. Cells that the level
    # already has, such as the kit's cells and vias, are kept once, and the
    # stream stops where the block's copy of such a cell differs in extent.
    merging = db.LoadLayoutOptions()
    merging.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in options.block_gds:
        block = db.Layout()
        block.read(path)
        block_name = block.top_cell().name
        if not layout.has_cell(block_name):
            sys.exit(f"HFE-STREAM ERROR {block_name} of {path} is not in {options.def_file}")
        for cell in block.each_cell():
            if cell.name == block_name or not layout.has_cell(cell.name):
                continue
            own = layout.cell(cell.name)
            if not own.is_empty() and own.dbbox() != cell.dbbox():
                sys.exit(f"HFE-STREAM ERROR {cell.name} differs between {path} and this level")
        layout.cell(block_name).ghost_cell = True
        layout.read(path, merging)
        print(f"HFE-STREAM {block_name} merged from {path}")

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    top = streamed.create_cell(options.design)
    top.copy_tree(layout.cell(options.design))

    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    errors = 0
    for cell in streamed.each_cell():
        if cell.name == options.design:
            continue
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"HFE-STREAM {cell.name} has no layout and stays an empty cell")
            else:
                print(f"HFE-STREAM ERROR {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"HFE-STREAM ERROR {cell.name} is not placed")
            errors += 1

    if errors:
        sys.exit(1)
    streamed.write(options.output)
    print(f"HFE-STREAM {options.output}: {sum(1 for _ in streamed.each_cell())} cells")


if __name__ == "__main__":
    main()
