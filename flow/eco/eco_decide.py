#!/usr/bin/env python3
"""Top ECO decisions: L1 pins, drivers, repeaters and layers."""

import argparse
import bisect
import os
import re
import sys

PIN_DEPTH_UM = 0.5
PIN_START_UM = 2
REPEATER_MIN_Y_UM = 1.5


class Dump:
    """Base facts written by flow/eco/eco_dump.tcl."""

    def __init__(self, path):
        self.blocks = {}
        self.layers = {}
        self.tracks = {}
        self.straps = []
        self.masters = {}
        self.ports = []
        self.insts = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    self.read(fields)

    def read(self, fields):
        kind, values = fields[0], fields[1:]
        if kind == "dbu":
            self.dbu = int(values[0])
        elif kind in ("die", "core"):
            setattr(self, kind, [int(value) for value in values])
        elif kind == "block":
            self.blocks[values[0]] = [int(value) for value in values[1:]]
        elif kind == "layer":
            pitch, width, spacing = (int(value) for value in values[1:])
            self.layers[values[0]] = {"pitch": pitch, "width": width, "spacing": spacing}
        elif kind == "tracks":
            self.tracks[values[0]] = [int(value) for value in values[1:]]
        elif kind == "strap":
            self.straps.append((int(values[1]), int(values[2])))
        elif kind == "master":
            pins = {values[start]: (int(values[start + 1]), int(values[start + 2]))
                    for start in range(3, len(values), 3)}
            self.masters[values[0]] = {"width": int(values[1]), "outputs": pins}
        elif kind == "port":
            index, name, net, iterms, first, first_pin, first_x, driver = values
            self.ports.append({"index": int(index), "name": name, "net": net, "iterms": int(iterms),
                               "first": first, "first_pin": first_pin, "first_x": int(first_x),
                               "driver": None if driver == "-" else driver})
        elif kind == "inst":
            name, master, cell_kind, x, y, orient, x_min, y_min, x_max, y_max, room = values
            self.insts[name] = {"master": master, "block": cell_kind == "block", "x": int(x), "y": int(y),
                                "orient": orient, "box": [int(x_min), int(y_min), int(x_max), int(y_max)],
                                "room": None if room == "-" else int(room)}
        else:
            sys.exit(f"eco_decide: unknown line in the dump: {' '.join(fields)}")


def tcl_word(text):
    """One Tcl word for a name."""
    if re.fullmatch(r"[A-Za-z0-9_.:/+-]+", text):
        return text
    # Braces keep the brackets, dollars and backslashes of escaped names
    if re.search(r"[{}\s]", text) or text.endswith("\\"):
        sys.exit(f"eco_decide: cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def microns(value):
    """A location in microns, written as Tcl writes a double.

    Both give the shortest digits that read back as the same double, so the
    router rounds each location to the same database units as the Tcl ECO
    did.
    """
    return repr(float(value))


def port_net(port):
    return f"[get_nets -of_objects [get_ports {tcl_word(port)}]]"


def pin_center(dump, master, x, orient):
    """Middle in x of a cell's output pin, as the router's pin box gives it."""
    if orient not in ("R0", "MX"):
        sys.exit(f"eco_decide: no pin model for orientation {orient}")
    outputs = dump.masters[master]["outputs"]
    if len(outputs) != 1:
        sys.exit(f"eco_decide: {master} has {len(outputs)} outputs")
    low, high = next(iter(outputs.values()))
    return (x + low + x + high) // 2


def tag_of(port):
    return re.sub(r"[\[\]]", "_", port)


def list_ports(ports, lines):
    """Name the L1 ports in bus order, slice 0 first."""
    names = [tcl_word(port["name"]) for port in ports]
    lines += ["", "# Name the L1 ports of each slice in bus order", "set l1_ports {"]
    lines += ["  " + " ".join(names[start:start + 8]) for start in range(0, len(names), 8)]
    lines += ["}", 'puts "ECO: [llength $l1_ports] L1 ports"']


def place_pins(dump, ports, lines):
    """Place the L1 pins on the east edge, slice 0 lowest."""
    dbu = dump.dbu
    m6, m4 = dump.layers["M6"], dump.layers["M4"]
    m6_tracks, m4_tracks = dump.tracks["M6"], dump.tracks["M4"]
    keep = m6["width"] // 2 + m6["spacing"]

    # Keep pins off the M6 bands under the M8 straps
    def track_is_open(y):
        return not any(y + keep > low and y - keep < high for low, high in dump.straps)

    # Alternate M6 pins, on every second track, with M4 pins between them
    # Each wire can then keep to the track of its pin along the long leg.
    pin_x = dump.die[2] / dbu - PIN_DEPTH_UM / 2
    track = bisect.bisect_right(m6_tracks, dump.die[1] + PIN_START_UM * dbu) - 1
    pin_y = {}
    lines += ["", "# Place the L1 pins on the east edge, slice 0 lowest"]
    for count, port in enumerate(ports):
        if count > 0 and count % 2 == 0:
            track += 2
        while not track_is_open(m6_tracks[track]):
            track += 1
        y = m6_tracks[track]
        if count % 2 == 0:
            layer, layer_y, width = "M6", y, m6["width"]
        else:
            layer, layer_y, width = "M4", m4_tracks[bisect.bisect_right(m4_tracks, y + m6["pitch"]) - 1], m4["width"]
        lines.append(f"place_pin -pin_name {tcl_word(port['name'])} -layer {layer} "
                     f"-location {{{microns(pin_x)} {microns(layer_y / dbu)}}} "
                     f"-pin_size {{{microns(PIN_DEPTH_UM)} {microns(width / dbu)}}}")
        pin_y[port["name"]] = y / dbu

    # Report the top of the pin column
    top = m6_tracks[track] / dbu
    lines.append(f'puts "ECO: L1 pins on the east edge up to y {top:.3f} um"')
    print(f"eco_decide: {len(ports)} L1 pins on the east edge up to y {top:.3f} um")
    return pin_y


def request_drivers(dump, ports, slices):
    """Request ports of the given slices with the cell that drives each."""
    for port in ports:
        if port["name"].startswith("l1_req") and port["index"] in slices:
            if port["driver"] is None:
                sys.exit(f"eco_decide: no cell drives {port['name']}")
            inst = dump.insts[port["driver"]]
            if not inst["block"]:
                yield port, port["driver"], inst


def size_drivers(dump, ports, slices, sizes, lines):
    """Size up the request drivers in place, largest cell first."""
    masters = {}
    grown = {}
    counts = {}
    lines += ["", "# Size up the request ports' drivers of the far slices, in place"]

    # Take the largest cell that fits in the free sites to the driver's right
    # The driver keeps its origin, so no cell moves. A driver with no room
    # keeps its size.
    for port, name, inst in request_drivers(dump, ports, slices):
        x_min, y_min = inst["box"][0], inst["box"][1]
        room = dump.core[2] if inst["room"] is None else min(dump.core[2], inst["room"])
        for size in sizes:
            if size == masters.get(name, inst["master"]):
                break
            x_max = x_min + dump.masters[size]["width"]
            crowded = any(other != name and other_y == y_min and low < x_max and high > x_min
                          for other, (low, other_y, high) in grown.items())
            if x_max <= room and not crowded:
                lines.append(f"replace_cell {tcl_word(name)} {size}")
                masters[name] = size
                grown[name] = (x_min, y_min, x_max)
                counts[size] = counts.get(size, 0) + 1
                break

    # Name the sized drivers for legalization and the take-back
    summary = " ".join(f"{size} {count}" for size, count in counts.items())
    lines.append(f"set resized {{{' '.join(tcl_word(name) for name in masters)}}}")
    lines.append(f'puts "ECO: {len(masters)} request drivers sized in place: {summary}"')
    print(f"eco_decide: {len(masters)} request drivers sized in place: {summary}")
    return masters


def buffer_drivers(dump, ports, slices, strong, masters, lines):
    """Give every other request driver a strong buffer at its own origin."""
    buffered = {}
    lines += ["", "# Give every other request driver of those slices a strong buffer beside it",
              f"set strong [lindex [get_lib_cells */{strong}] 0]", "set driver_buffers {}"]
    for port, name, inst in request_drivers(dump, ports, slices):
        if name in masters:
            continue
        x_min, y_min = inst["box"][0], inst["box"][1]
        tag = tag_of(port["name"])
        lines.append(f"lappend driver_buffers [get_full_name [insert_buffer -buffer_cell $strong "
                     f"-net {port_net(port['name'])} "
                     f"-location {{{microns(x_min / dump.dbu)} {microns(y_min / dump.dbu)}}} "
                     f"-buffer_name eco_l1_drive_{tag} -net_name eco_l1_0_{tag}]]")
        buffered[port["name"]] = x_min
    lines.append(f'puts "ECO: [llength $driver_buffers] request drivers given a {strong} beside them"')
    print(f"eco_decide: {len(buffered)} request drivers given a {strong} beside them")
    return buffered


def far_end(dump, port, strong, masters, buffered):
    """Output pin at the slice end of a port's wire, after the drivers' changes."""
    driver = port["driver"]
    if port["name"] not in buffered and driver not in masters:
        return port["first_x"]

    # Find the new driver's pin
    # The router places a new buffer unturned at the given origin, and a
    # sized driver keeps its origin and turn. The port's net must hold that
    # one pin alone, or its first pin would be another cell's.
    if port["iterms"] != 1 or port["first"] != driver:
        sys.exit(f"eco_decide: the net of {port['name']} has {port['iterms']} pins; its far end is not known")
    if port["name"] in buffered:
        return pin_center(dump, strong, buffered[port["name"]], "R0")
    return pin_center(dump, masters[driver], dump.insts[driver]["x"], dump.insts[driver]["orient"])


def insert_repeaters(dump, ports, counts, credit_counts, cell, strong, masters, buffered, pin_y, lines):
    """Insert each wire's repeaters in the channels nearest to equal cuts."""
    dbu = dump.dbu

    # Find the channels between the slices
    channels = []
    for index in range(7):
        west, east = dump.blocks[f"u_slice{index}"], dump.blocks[f"u_slice{index + 1}"]
        channels.append((west[2] + east[0]) / 2 / dbu)

    def nearest_channel(x):
        best = channels[0]
        for channel in channels:
            if abs(channel - x) < abs(best - x):
                best = channel
        return best

    # Place the repeaters at the height of the wire's pin
    # The wire then keeps to one track. Each insertion splits the port's side
    # of the wire, so the repeaters are inserted from west to east.
    east_x = dump.die[2] / dbu
    added = 0
    lines += ["", "# Insert the repeaters of each slice's wires, from west to east",
              f"set repeater [lindex [get_lib_cells */{cell}] 0]", "set repeaters {}"]
    for port in ports:
        credit = port["name"].startswith("l1_credit")
        repeats = (credit_counts if credit else counts)[port["index"]]
        far_x = far_end(dump, port, strong, masters, buffered) / dbu
        y = max(pin_y[port["name"]], REPEATER_MIN_Y_UM)
        tag = tag_of(port["name"])
        spots = [nearest_channel(far_x + step * (east_x - far_x) / (repeats + 1)) for step in range(1, repeats + 1)]
        if len(set(spots)) != len(spots) or any(spot <= far_x for spot in spots):
            sys.exit(f"eco_decide: {repeats} repeaters of {port['name']} do not fit the channels east of "
                     f"{far_x:.1f} um: {spots}")
        for step, x in enumerate(spots, 1):
            lines.append(f"lappend repeaters [get_full_name [insert_buffer -buffer_cell $repeater "
                         f"-net {port_net(port['name'])} -location {{{microns(x)} {microns(y)}}} "
                         f"-buffer_name eco_l1_rep{step}_{tag} -net_name eco_l1_{step}_{tag}]]")
            added += 1
    lines.append('puts "ECO: [llength $repeaters] repeaters added"')
    print(f"eco_decide: {added} repeaters added")


def set_layers(layers, lines):
    """Keep every net of the L1 wires, old and new, on the given layers."""
    # Name the new nets by the cells' input pins
    # The router makes each new name unique with a number of its own.
    # Left free, the router runs some of the wires along M2 in the south
    # strip, at four times the resistance of M6.
    lines += ["", f"# Keep the L1 wires on {layers}",
              "set l1_nets [lmap port $l1_ports {get_full_name [get_nets -of_objects [get_ports $port]]}]",
              "foreach name [concat $driver_buffers $repeaters] {",
              '  lappend l1_nets [get_full_name [get_nets -of_objects '
              '[get_pins -of_objects [get_cells $name] -filter "direction == input"]]]',
              "}",
              "set l1_nets [lsort -unique $l1_nets]",
              f"set_net_routing -layers {layers} [get_nets $l1_nets]",
              f'puts "ECO: [llength $l1_nets] L1 nets on {layers}"']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="base facts from flow/eco/eco_dump.tcl")
    parser.add_argument("--out", required=True, help="command file for the router")
    args = parser.parse_args()

    # Read the settings and the dump
    counts = [int(value) for value in os.environ["ECO_REPEATERS"].split()]
    credit_counts = [int(value) for value in os.environ["ECO_CREDIT_REPEATERS"].split()]
    repeater = os.environ["ECO_REPEATER_CELL"]
    layers = os.environ["ECO_L1_LAYERS"]
    slices = [int(value) for value in os.environ["ECO_DRIVER_SLICES"].split()]
    sizes = os.environ["ECO_DRIVER_CELLS"].split()
    dump = Dump(args.dump)
    ports = dump.ports
    print(f"eco_decide: read {args.dump}, {len(ports)} L1 ports, {len(dump.insts)} drivers")
    if len(counts) != 8 or len(credit_counts) != 8 or len(ports) != 592:
        sys.exit("eco_decide: expected 8 slices and 592 L1 ports")

    # Decide, in the order that the router applies them
    lines = [f"# generated by flow/eco/eco_decide.py from {args.dump}"]
    list_ports(ports, lines)
    pin_y = place_pins(dump, ports, lines)
    masters = size_drivers(dump, ports, slices, sizes, lines)
    buffered = buffer_drivers(dump, ports, slices, sizes[0], masters, lines)
    insert_repeaters(dump, ports, counts, credit_counts, repeater, sizes[0], masters, buffered, pin_y, lines)
    set_layers(layers, lines)

    # Write the command file
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_decide: wrote {args.out}")


if __name__ == "__main__":
    main()
