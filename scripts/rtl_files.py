#!/usr/bin/env python3
"""RTL file list of one level, from its design JSON."""

import glob
import json
import os
import sys

DESIGNS = {"vlsq": "design.json", "vlsq_slice": "designs/vlsq_slice.json", "vlsq_train": "designs/vlsq_train.json"}


def main():
    level = sys.argv[1]
    path = DESIGNS[level]
    if not os.path.exists(path) and level == "vlsq_slice":
        path = DESIGNS["vlsq"]
    if os.path.exists(path):
        with open(path) as handle:
            files = json.load(handle)["files"]
    else:
        # Fall back on the package first, then every module
        files = ["rtl/vlsq_pkg.sv"]
        files += sorted(set(glob.glob("rtl/*.sv")) - set(files))
        files += sorted(glob.glob("rtl/slice/*.sv"))
    # files under build/ are made by the build (the 1.1 RTL, patched from 1.0's)
    missing = [name for name in files if not name.startswith("build/") and not os.path.exists(name)]
    if missing:
        sys.exit(f"rtl_files: missing {' '.join(missing)}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
