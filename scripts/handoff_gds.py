#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : the block's own cell tree from its merged GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="merged GDS of the top")
    parser.add_argument("output")
    parser.add_argument("--top", default="shrike_mdet")
    parser.add_argument("--block", action="append", default=[], help="cell below the top that must hold layout")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL  {args.source} has no cell {args.top}")
        return 1
    below = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
    for name in args.block:
        if name not in below or below[name].is_empty():
            print(f"FAIL  {args.source}: {name} is missing below {args.top} or holds no layout")
            return 1

    # The merge leaves every cell of the kit's libraries in the file, most of
    # them unused, as further top cells. Only the block's own tree is written.
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(args.output, options)

    others = sum(1 for cell in layout.top_cells() if cell.cell_index() != top.cell_index())
    empty = sorted(name for name, cell in below.items() if cell.is_empty())
    box = top.dbbox()
    print(f"{args.output}: top cell {args.top}, {len(below)} cells below it, {others} unused top cells left out")
    print(f"{args.output}: extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if empty:
        print(f"{args.output}: cells without layout: {', '.join(empty)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
