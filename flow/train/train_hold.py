#!/usr/bin/env python3
"""Hold cells of the functional ECO of release 1.1.

Reads the setup and hold of each new or changed endpoint in both modes, as
the router timed them on the placed ECO, and puts delay cells in front of
every endpoint whose hold at the fast corner misses the margin, provided
its setup at the slow corner can give up their delay. Writes the command
file that the router applies after the ECO's own.
"""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from train_eco import Sites, odb_name, read_tsv, say, stop  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", nargs="+", required=True, help="endpoint reports of both modes")
    parser.add_argument("--dump", required=True, help="dump of the revision's routed database")
    parser.add_argument("--decisions", required=True, help="the ECO's report of its cells and sites")
    parser.add_argument("--margin-ps", type=float, required=True, help="hold margin at the fast corner")
    parser.add_argument("--cell", required=True, help="delay cell")
    parser.add_argument("--cell-ps", type=float, required=True,
                        help="least delay of one delay cell at the fast corner, as counted")
    parser.add_argument("--cell-setup-ps", type=float, required=True,
                        help="most delay of one delay cell at the slow corner, as counted")
    parser.add_argument("--out", required=True, help="command file to write")
    args = parser.parse_args()

    # Read the worst hold and setup of each endpoint over the modes
    worst = {}
    for path in args.reports:
        rows = read_tsv(path)
        if not rows or rows[0][:3] != ["mode", "parasitics", "endpoint"]:
            stop(f"{path} is not an endpoint report")
        for mode, parasitics, endpoint, setup, hold in rows[1:]:
            entry = worst.setdefault(endpoint, {"setup": math.inf, "hold": math.inf, "modes": []})
            entry["modes"].append(mode)
            if setup != "-":
                entry["setup"] = min(entry["setup"], float(setup))
            if hold != "-":
                entry["hold"] = min(entry["hold"], float(hold))
    for endpoint, entry in worst.items():
        if entry["hold"] == math.inf and entry["setup"] == math.inf:
            stop(f"{endpoint} is not timed in any mode")

    # Block the sites that the ECO's cells took
    sites = Sites(Path(args.dump))
    placed = {}
    for fields in read_tsv(args.decisions):
        if len(fields) == 6 and fields[0] != "cell" and not fields[0].startswith("#"):
            name, master, x, y = fields[0], fields[1], round(float(fields[2]) * 1000), round(float(fields[3]) * 1000)
            width = sites.masters[master][0]
            height = sites.masters[master][1]
            sites.block(x, y, x + width, y + height)
            placed[name] = (x, y)
    places = {fields[0]: tuple(map(int, fields[2:4])) for fields in read_tsv(Path(args.dump) / "insts.tsv")}

    # Chain delay cells in front of each endpoint that misses the margin
    commands = ["# Hold cells of the functional ECO of release 1.1, written by flow/train/train_hold.py"]
    report = []
    added = 0
    for endpoint in sorted(worst):
        entry = worst[endpoint]
        short = args.margin_ps - entry["hold"]
        line = f"{endpoint}: setup {entry['setup']:.1f} ps at SS, hold {entry['hold']:.1f} ps at FF"
        if short <= 0:
            say(line + ", meets the margin")
            continue
        count = math.ceil(short / args.cell_ps)
        if entry["setup"] - count * args.cell_setup_ps < 0:
            stop(line + f": {count} delay cells would break setup")
        instance, pin = endpoint.rsplit("/", 1)
        x, y = placed.get(instance) or places[instance]
        previous = None
        for step in range(count):
            name = f"eco_train_hold_{added}"
            net = f"train_hold_{added}_y"
            site = sites.place(args.cell, x, y)
            commands.append(f"eco_net {{{net}}}")
            commands.append(f"eco_cell {{{name}}} {args.cell} {site[0]} {site[1]} {site[2]}")
            if previous is None:
                commands.append(f"set train_hold_source [[[[ord::get_db_block] findInst {{{instance}}}] "
                                f"findITerm {pin}] getNet]")
                commands.append(f"eco_connect {{{name}}} A [$train_hold_source getName]")
            else:
                commands.append(f"eco_connect {{{name}}} A {{{previous}}}")
            commands.append(f"eco_connect {{{name}}} Y {{{net}}}")
            previous = net
            added += 1
        commands.append(f"eco_connect {{{instance}}} {pin} {{{previous}}}")
        say(line + f", {count} delay cells")
        report.append(f"{endpoint}\t{entry['hold']:.1f}\t{count}")
    Path(args.out).write_text("\n".join(commands) + "\n")
    say(f"{added} delay cells written to {args.out}")


if __name__ == "__main__":
    main()
