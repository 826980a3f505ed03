#!/usr/bin/env python3
"""Stage runner: redo a flow stage only when its inputs' content changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, settings):
    sha = hashlib.sha256()
    for path in inputs:
        sha.update(path.encode() + b"\0")
        if os.path.isdir(path):
            for root, dirs, files in sorted(os.walk(path)):
                dirs.sort()
                for name in sorted(files):
                    with open(os.path.join(root, name), "rb") as handle:
                        sha.update(handle.read())
        else:
            with open(path, "rb") as handle:
                sha.update(handle.read())
    sha.update(settings.encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    parser.add_argument("--log")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: missing inputs: {' '.join(missing)}", file=sys.stderr)
        return 1

    # Skip the stage when inputs and outputs are as last built
    current = digest(args.inputs, args.settings)
    previous = open(args.stamp).read().strip() if os.path.exists(args.stamp) else ""
    if current == previous and all(os.path.exists(path) for path in args.outputs):
        print(f"{args.name}: inputs unchanged, kept {' '.join(args.outputs)}")
        return 0

    # Run the stage
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    print(f"{args.name}: running {' '.join(command)}", flush=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    if args.log:
        with open(args.log, "wb") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
            for line in process.stdout:
                sys.stdout.buffer.write(line)
                sys.stdout.buffer.flush()
                log.write(line)
            status = process.wait()
    else:
        status = subprocess.call(command)
    if status != 0:
        print(f"{args.name}: failed with exit code {status}", file=sys.stderr)
        return status
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: outputs not written: {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.stamp, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
