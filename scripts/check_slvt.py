#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist or placed DEF."""

import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(R|L|SL))\b")


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit(f"check_slvt: {path} has no COMPONENTS section")
        names = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    else:
        names = re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", text, re.M)
    return [name for name in names if CELL.fullmatch(name) and not name.startswith(PHYSICAL)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        print(f"check_slvt: reading {path}")
        try:
            cells = masters(path)
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            failed += 1
            continue
        if not cells:
            print(f"FAIL {path}: no standard cells found")
            failed += 1
            continue
        counts = {flavour: sum(name.endswith("_" + flavour) for name in cells) for flavour in ("R", "L", "SL")}
        share = 100.0 * counts["SL"] / len(cells)
        verdict = "PASS" if share <= args.limit else "FAIL"
        print(f"{verdict} {path}: {len(cells)} cells, RVT {counts['R']}, LVT {counts['L']}, "
              f"SLVT {counts['SL']} ({share:.1f}%, limit {args.limit:.0f}%)")
        failed += verdict == "FAIL"
    print(f"{len(args.files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
