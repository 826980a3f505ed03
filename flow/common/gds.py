#!/usr/bin/env python3
"""Layout GDS from the routed DEF and the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map and every LEF given here,
    # since the .lyt names its LEF relative to a folder that is not ours
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Empty the cells' abstracts and read their layouts in their place
    macros = macro_names(args.lef[1:])
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & macros:
        layout.cell(name).clear()
    for path in args.gds:
        print(f"gds: reading {path}", flush=True)
        layout.read(path)

    # Every placed cell needs a layout, but for those allowed empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in used & macros if layout.cell(name).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    if empty:
        print(f"gds: left empty as allowed: {' '.join(empty)}")

    # Draw the pins on the metal too, so that wires of the level above
    # that meet a pin meet metal
    copied = 0
    for info in layout.layer_infos():
        if info.datatype != 251:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            copied += 1
    print(f"gds: copied {copied} pin shapes onto metal")

    # Keep the top cell's tree only
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
