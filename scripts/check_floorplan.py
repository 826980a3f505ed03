#!/usr/bin/env python3
"""Floorplan and scan targets of a placed slice, and the flow's layer settings."""

import argparse
import fnmatch
import re
import sys

# Pin sides by interface
SLICE_PIN_SIDES = {
    "north": ["elem_*", "kill_*", "commit_seq*", "verdict_*", "oldest_*", "clk", "rst_n"],
    "south": ["l1_req_*", "l1_credit"],
    "west": ["scan_*"],
}
SRAMS = ("fakeregfile_64x64", "fakeregfile_32x46")
PHYSICAL = ("FILLER", "DECAP")


def read_lefs(paths):
    """Master sizes, and the edges on which each macro has signal pins."""
    sizes = {}
    pin_edges = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            edges = set()
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2)):
                    x1 = float(rect.group(1))
                    x2 = float(rect.group(3))
                    if size and x1 == 0.0:
                        edges.add("west")
                    elif size and abs(x2 - float(size.group(1))) < 1e-6:
                        edges.add("east")
                    else:
                        edges.add("inside")
            pin_edges[name] = edges
    return sizes, pin_edges


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    unit = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / unit for value in die.groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(row.group(2)) / unit, int(row.group(3)) / unit
        width = int(row.group(4)) * int(row.group(6)) / unit
        rows.append((x, y, x + width))
    design["rows"] = rows
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry.group(3))
        location = (int(place.group(2)) / unit, int(place.group(3)) / unit, place.group(4)) if place else None
        components.append((entry.group(1), entry.group(2), location))
    design["components"] = components
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.S | re.M):
        layers = re.findall(r"\+ LAYER (\S+)", entry.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry.group(3))
        special = "+ SPECIAL" in entry.group(3)
        location = (int(place.group(1)) / unit, int(place.group(2)) / unit) if place else None
        pins.append((entry.group(1), layers, location, special))
    design["pins"] = pins
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section.group(1) if section else ""):
        box = [int(value) / unit for value in entry.groups()[1:]]
        blockages.append(("SOFT" in entry.group(1), box))
    design["blockages"] = blockages
    wiring = re.findall(r"(?:ROUTED|NEW) (M\d+)", text)
    design["layers"] = set(wiring)
    return design


def top_layer(setting):
    return int(setting.split("-")[-1].lstrip("M"))


def layer_number(name):
    return int(name.lstrip("M")) if re.fullmatch(r"M\d+", name) else 0


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, problems):
        if problems:
            print(f"FAIL {name}")
            for problem in problems[:20]:
                print(f"  {problem}")
            self.failed += 1
        else:
            print(f"PASS {name}")
            self.passed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth-def", required=True,
                        help="the floorplan's DEF, whose synthesized cells the utilization counts")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target as a share, 0.48")
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--slice-layers", required=True, help="the slice's routing layers, M2-M5")
    parser.add_argument("--top-layers", required=True, help="the top's routing layers, M2-M7")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    try:
        sizes, pin_edges = read_lefs(args.lef)
        design = read_def(args.def_file)
    except (OSError, AttributeError) as error:
        print(f"FAIL cannot read the layout: {error}")
        return 1
    report = Report()
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization: the synthesized cells, each flop at its scan twin's size,
    # the taps and the macros over the core, as the specification defines
    # it; the placed share is printed beside it
    def used_area(components):
        unknown = set()
        used = 0.0
        for _, master, _ in components:
            if master.startswith(PHYSICAL):
                continue
            twin = re.sub(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", r"SDFHx\1_ASAP7_75t_\2", master)
            if twin not in sizes:
                unknown.add(master)
                continue
            used += sizes[twin][0] * sizes[twin][1]
        return used, sorted(unknown)

    try:
        synthesized = read_def(args.synth_def)
    except (OSError, AttributeError) as error:
        print(f"FAIL cannot read the floorplan: {error}")
        return 1
    used, unknown = used_area(synthesized["components"])
    placed, unknown_placed = used_area(design["components"])
    share = used / core_area
    problems = [f"no size for {', '.join((unknown + unknown_placed)[:5])}"] if unknown or unknown_placed else []
    if abs(share - args.utilization) > args.tolerance:
        problems.append(f"{100 * share:.1f}% against {100 * args.utilization:.0f}%")
    print(f"  utilization {100 * share:.1f}% synthesized, {100 * placed / core_area:.1f}% placed, "
          f"of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    report.check(f"utilization {100 * args.utilization:.0f}% +- {100 * args.tolerance:.0f}", problems)

    # SRAMs: turned R0 against the east edge, pins facing the logic
    srams = [(name, master, place) for name, master, place in design["components"] if master in SRAMS]
    problems = []
    if sorted(master for _, master, _ in srams) != sorted(SRAMS):
        problems.append(f"expected one each of {', '.join(SRAMS)}, found {[master for _, master, _ in srams]}")
    for name, master, place in srams:
        x, y, orient = place
        width, height = sizes[master]
        if orient != "N":
            problems.append(f"{name} is turned {orient}, not R0")
        if core[2] - (x + width) > 0.5:
            problems.append(f"{name} ends {core[2] - (x + width):.2f} um short of the east edge")
        if pin_edges[master] != {"west"}:
            problems.append(f"{master} has pins on {sorted(pin_edges[master])}, not its west edge alone")
    report.check("SRAMs R0 at the east edge, pins facing the logic", problems)

    # Keep-outs: no row or cell in the halo, a soft strip at the pins
    problems = []
    for name, master, place in srams:
        x, y, _ = place
        width, height = sizes[master]
        keep = (x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo)
        for row_x1, row_y, row_x2 in rows:
            if row_x1 < keep[2] - 1e-6 and row_x2 > keep[0] + 1e-6 and row_y < keep[3] - 1e-6 and row_y + 0.27 > keep[1] + 1e-6:
                problems.append(f"a row at y {row_y:.3f} enters the keep-out of {name}")
                break
        for other, other_master, other_place in design["components"]:
            if other_master in SRAMS or other_place is None or other_master not in sizes:
                continue
            ox, oy, _ = other_place
            ow, oh = sizes[other_master]
            if ox < keep[2] - 1e-6 and ox + ow > keep[0] + 1e-6 and oy < keep[3] - 1e-6 and oy + oh > keep[1] + 1e-6:
                problems.append(f"{other} lies in the keep-out of {name}")
                break
        strips = [box for soft, box in design["blockages"] if soft and abs(box[2] - keep[0]) < 1e-3]
        if not strips:
            problems.append(f"no soft blockage beside the pins of {name}")
    report.check(f"SRAM keep-outs of {args.halo} um with a hold-buffer strip", problems)

    # Pin sides by interface
    problems = []
    die = design["die"]
    for name, layers, location, special in design["pins"]:
        if special:
            continue
        side = None
        if location:
            x, y = location
            side = {abs(y - die[3]) < 0.5: "north", abs(y - die[1]) < 0.5: "south",
                    abs(x - die[0]) < 0.5: "west", abs(x - die[2]) < 0.5: "east"}.get(True)
        base = name.split("[")[0]
        wanted = [edge for edge, patterns in SLICE_PIN_SIDES.items()
                  if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        if not wanted:
            problems.append(f"{name} belongs to no interface")
        elif side != wanted[0]:
            problems.append(f"{name} is on the {side} edge, not the {wanted[0]}")
    report.check("pin sides by interface", problems)

    # Scan: every flop swapped for its scan twin
    flops = [master for _, master, _ in design["components"] if master.startswith(("DFF", "SDF"))]
    plain = sorted({master for master in flops if not master.startswith("SDFH")})
    problems = [f"plain flops left: {', '.join(plain)}"] if plain else []
    if not flops:
        problems.append("no flop found")
    print(f"  {len(flops)} flops, {sum(master.startswith('SDFH') for master in flops)} scan flops")
    report.check("scan flops swapped", problems)

    # Routing layers
    problems = []
    if top_layer(args.slice_layers) != 5:
        problems.append(f"slice routing layers {args.slice_layers}, not up to M5")
    if top_layer(args.top_layers) != 7:
        problems.append(f"top routing layers {args.top_layers}, not up to M7")
    used_layers = set(design["layers"])
    for _, layers, _, _ in design["pins"]:
        used_layers.update(layers)
    above = sorted(layer for layer in used_layers if layer_number(layer) > 5)
    if above:
        problems.append(f"the slice uses {', '.join(above)}")
    report.check("routing layers M1 to M5 at the slice, M1 to M7 at the top", problems)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
