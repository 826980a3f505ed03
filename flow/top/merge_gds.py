#!/usr/bin/env python3
"""Top GDS with a hardened block's own layout merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-gds", required=True, help="top layout, the block's cell left empty")
    parser.add_argument("--block-gds", required=True, help="the block's own layout")
    parser.add_argument("--block", required=True, help="cell name of the block")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"merge: reading {args.top_gds}", flush=True)
    layout = db.Layout()
    layout.read(args.top_gds)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"merge: {args.top_gds} has {len(top_cells)} top cells")
    top = top_cells[0]
    block = layout.cell(args.block)
    if block is None or not block.is_empty():
        sys.exit(f"merge: {args.top_gds} has no empty cell {args.block} to fill")
    instances = sum(1 for _ in top.each_inst() if _.cell.name == args.block)

    # Read the block over its empty cell. Cells of the same name, the
    # kit's cells among them, take the block's copy, which comes from the
    # same cell layouts.
    print(f"merge: reading {args.block_gds}", flush=True)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    before = layout.dbu
    layout.read(args.block_gds, options)
    if abs(layout.dbu - before) > 1e-12:
        sys.exit(f"merge: {args.block_gds} has another database unit")
    block = layout.cell(args.block)
    if block is None or block.is_empty():
        sys.exit(f"merge: {args.block_gds} gave no layout for {args.block}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        sys.exit(f"merge: top cells after the merge: {' '.join(tops)}")

    # Every cell needs a layout, but for those allowed empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    if empty:
        print(f"merge: left empty as allowed: {' '.join(empty)}")

    layout.write(args.out)
    print(f"merge: {instances} instances of {args.block} filled, wrote {args.out}")


if __name__ == "__main__":
    main()
