#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : hand-off GDS of a level with its blocks' layout
# ============================================================================
"""Writes a level's hand-off GDS from its final GDS.

Each hardened block's cell must hold that block's own final layout. Where the
level's GDS already holds it, the file is copied unchanged. Where the block's
cell is empty, the block's GDS is merged into it. Any other content of the
block's cell stops the script, since the level was then streamed with another
layout of the block.
"""

import argparse
import shutil
import sys

import klayout.db as db


def signature(layout, cell):
    """Extent, shapes by layer and placements by child cell of one cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return cell.dbbox().to_s(), shapes, children


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's final GDS")
    parser.add_argument("--design", required=True)
    parser.add_argument("--block-gds", nargs="*", default=[],
                        help="final GDS of each hardened block, with the block's cell on top")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    if not layout.has_cell(options.design):
        sys.exit(f"HFE-HANDOFF ERROR {options.gds} has no cell {options.design}")

    # Each block: held already, empty, or another layout
    missing = []
    for path in options.block_gds:
        block = db.Layout()
        block.read(path)
        name = block.top_cell().name
        if not layout.has_cell(name):
            sys.exit(f"HFE-HANDOFF ERROR {name} of {path} is not in {options.gds}")
        own = layout.cell(name)
        if own.is_empty():
            print(f"HFE-HANDOFF {name} is empty in {options.gds} and is merged from {path}")
            missing.append(path)
        elif signature(layout, own) == signature(block, block.top_cell()):
            print(f"HFE-HANDOFF {name} in {options.gds} holds the layout of {path}")
        else:
            sys.exit(f"HFE-HANDOFF ERROR {name} in {options.gds} differs from {path}; "
                     "stream the level again")

    if not missing:
        shutil.copyfile(options.gds, options.output)
        print(f"HFE-HANDOFF {options.output} copied from {options.gds}")
        return

    # Merge as the stream does: the level's own copies of shared cells stay.
    merging = db.LoadLayoutOptions()
    merging.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in missing:
        block = db.Layout()
        block.read(path)
        name = block.top_cell().name
        layout.cell(name).ghost_cell = True
        layout.read(path, merging)
        if signature(layout, layout.cell(name)) != signature(block, block.top_cell()):
            sys.exit(f"HFE-HANDOFF ERROR {name} from {path} did not merge whole")
    layout.write(options.output)
    print(f"HFE-HANDOFF {options.output} written, merged from {' '.join(missing)}")


if __name__ == "__main__":
    main()
