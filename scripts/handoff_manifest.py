#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import os
import subprocess
import sys


def build_commit():
    # Read only: no optional locks, so that the index is never rewritten
    git = ["git", "--no-optional-locks"]
    head = subprocess.run(git + ["rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(git + ["status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        sys.exit(f"handoff_manifest: git failed: {head.stderr.strip()} {status.stderr.strip()}")
    commit = head.stdout.strip()
    return commit + "-dirty" if status.stdout.strip() else commit


def expected_files(level, corners, modes):
    files = [(f"{level}.{suffix}", "-", "-") for suffix in ("gds", "v", "lef", "spef")]
    files += [(f"{level}_{corner}.lib", corner, "-") for corner in corners]
    files += [(f"{level}_{mode}.sdc", "-", mode) for mode in modes]
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--revisions", nargs="+", required=True,
                        help="revisions, each as NAME or NAME:LEVEL,... when it has only some levels of its own")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = build_commit()
    rows = []
    errors = []

    # Collect every view, and stop on a missing, empty or unknown file
    for entry in args.revisions:
        revision, _, own = entry.partition(":")
        levels = own.split(",") if own else args.levels
        unknown = [level for level in levels if level not in args.levels]
        if unknown:
            errors.append(f"revision {revision} names unknown levels {' '.join(unknown)}")
            continue
        for level in levels:
            folder = os.path.join(args.root, revision, level)
            files = expected_files(level, args.corners, args.modes)
            for name, corner, mode in files:
                path = os.path.join(folder, name)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    errors.append(f"missing or empty {path}")
                    continue
                rows.append((os.path.relpath(path, os.path.dirname(args.out)), revision, level, corner, mode, commit))
            if os.path.isdir(folder):
                known = {name for name, _, _ in files}
                errors += [f"unknown file {os.path.join(folder, name)}"
                           for name in sorted(os.listdir(folder)) if name not in known]

    if errors:
        for error in errors:
            print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    # Write the table, paths relative to the manifest
    header = ("# path", "revision", "level", "corner", "mode", "commit")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header) - 1)]
    with open(args.out, "w") as manifest:
        for row in [header] + rows:
            cells = [cell.ljust(width) for cell, width in zip(row, widths)] + [row[-1]]
            manifest.write("  ".join(cells) + "\n")
    print(f"handoff_manifest: wrote {args.out}, {len(rows)} files of {', '.join(entry.partition(':')[0] for entry in args.revisions)} at {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
