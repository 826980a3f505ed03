#!/usr/bin/env python3
"""Functional ECO of release 1.1: the freeze bit of CTRL.

Reads a revision's routed netlist, the dump of its database and the 1.1
netlist of record, decides the new cells, their sites and their clock, scan
and logic connections, and writes the command file that the router applies
ahead of its incremental route, with the new scan chain record.

The change, in the terms of the 1.1 RTL:
  u_regs.command_freeze <= request_level ? command_freeze : reg_wdata[1]  (reg_clk)
  u_regs.freeze         <= !rst ? 0 : (CTRL write ? command_freeze : freeze)  (clk)
  u_regs.read_data[1]   takes freeze when CTRL is read
  u_lwt.up_q, u_lwt.down_q take their training valids gated by !freeze

The script finds the existing nets that the new logic reads (the request
level, the CTRL write strobe, the reset, the read strobe) by their Boolean
function over the registers, never by their generated names, and checks
every net that it reuses by exhaustive simulation.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

ROUNDS = 4096
SUFFIX = "_ASAP7_75t_R"


def say(line):
    print(f"Train ECO: {line}", flush=True)


def stop(line):
    print(f"Error: {line}", flush=True)
    sys.exit(1)


# Liberty: the direction of each pin and the function of each output
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, end = 1, start
            while depth:
                char = text[end]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                end += 1
            body = text[start:end]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)
            cells[base] = {"sequential": sequential, "pins": pins}
    return cells


def cell_base(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# Verilog netlist of the top module: instances and their connections
def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"\bmodule\s+{top}\s*\(", text)
    if not start:
        stop(f"no module {top} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", ports):
            pins[pin] = net.strip()
        instances[name.strip()] = (master, pins)
    return instances


def odb_name(verilog_name):
    """The database's name of a Verilog instance or net name."""
    if verilog_name.startswith("\\"):
        name = verilog_name[1:]
        return name.replace("[", "\\[").replace("]", "\\]")
    return verilog_name


class Design:
    """Connectivity of the routed netlist, with cell functions."""

    def __init__(self, instances, liberty):
        self.instances = instances
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            cell = liberty.get(cell_base(master))
            for pin, net in pins.items():
                if not net or net.startswith(("1'b", "1'h")):
                    continue
                direction = cell["pins"].get(pin, ("input", None))[0] if cell else "unknown"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def flop(self, pattern):
        found = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            stop(f"{len(found)} instances match {pattern}")
        return found[0]

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if not net:
            stop(f"{instance} has no net on {pin}")
        return net

    def cone(self, net, depth):
        """Nets of the combinational fan-in of a net, down to registers and ports."""
        seen, order, front = set(), [], [net]
        for _ in range(depth):
            following = []
            for item in front:
                if item in seen:
                    continue
                seen.add(item)
                order.append(item)
                source = self.driver.get(item)
                if not source:
                    continue
                master, pins = self.instances[source[0]]
                cell = self.liberty.get(cell_base(master))
                if not cell or cell["sequential"]:
                    continue
                for pin, other in pins.items():
                    if cell["pins"].get(pin, ("input",))[0] == "input":
                        following.append(other)
            front = following
        return order

    def evaluate(self, net, leaves, cache):
        """Value of a net over random leaf vectors, bit-parallel."""
        if net in cache:
            return cache[net]
        source = self.driver.get(net)
        cell = None
        if source:
            master, pins = self.instances[source[0]]
            cell = self.liberty.get(cell_base(master))
        if not source or not cell or cell["sequential"]:
            if net not in leaves:
                leaves[net] = random.getrandbits(ROUNDS)
            cache[net] = leaves[net]
            return cache[net]
        function = cell["pins"][source[1]][1]
        if function is None:
            stop(f"no function for {master} pin {source[1]}")
        values = {pin: self.evaluate(other, leaves, cache) for pin, other in pins.items()
                  if cell["pins"].get(pin, ("input",))[0] == "input"}
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
        result = eval(expression, {"values": values}) & ((1 << ROUNDS) - 1)
        cache[net] = result
        return result


def read_tsv(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


class Sites:
    """Free sites of the rows, with fillers counted as free."""

    def __init__(self, dump):
        self.rows = []
        for name, site, x, y, orient, width, height, count, spacing in read_tsv(dump / "rows.tsv"):
            self.rows.append((int(y), int(x), orient, int(width), int(height), int(count)))
        self.rows.sort()
        self.taken = {}
        for fields in read_tsv(dump / "insts.tsv"):
            x0, y0, x1, y1 = map(int, fields[2:6])
            self.block(x0, y0, x1, y1)
        for x0, y0, x1, y1, soft in read_tsv(dump / "blockages.tsv"):
            if soft == "0":
                self.block(int(x0), int(y0), int(x1), int(y1))
        self.masters = {name: (int(w), int(h)) for name, w, h in read_tsv(dump / "masters.tsv")}

    def block(self, x0, y0, x1, y1):
        for y, origin, orient, width, height, count in self.rows:
            if y < y1 and y + height > y0:
                self.taken.setdefault(y, []).append((x0, x1))

    def place(self, master, x, y):
        """The free legal site nearest to a point, taken from then on."""
        width = self.masters[master][0]
        best = None
        for row_y, origin, orient, site, height, count in self.rows:
            if best and abs(row_y - y) > best[0]:
                continue
            spans = self.taken.get(row_y, [])
            first = max(0, min(count - 1, (x - origin) // site))
            for step in range(count):
                found = False
                for index in (first - step, first + step):
                    if index < 0 or index >= count:
                        continue
                    x0 = origin + index * site
                    x1 = x0 + width
                    if x1 > origin + count * site:
                        continue
                    if any(a < x1 and b > x0 for a, b in spans):
                        continue
                    cost = abs(x0 - x) + abs(row_y - y)
                    if best is None or cost < best[0]:
                        best = (cost, x0, row_y, orient)
                    found = True
                if found or (best and step * site > best[0]):
                    break
        if best is None:
            stop(f"no free site for {master}")
        cost, x0, row_y, orient = best
        self.taken.setdefault(row_y, []).append((x0, x0 + width))
        return x0, row_y, orient


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the revision")
    parser.add_argument("--synth", required=True, help="1.1 netlist of record, for the new registers' names")
    parser.add_argument("--dump", required=True, help="dump of the revision's routed database")
    parser.add_argument("--chains", required=True, help="the revision's scan chain record")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for pin functions")
    parser.add_argument("--top", default="vlsq")
    parser.add_argument("--out", required=True, help="folder for the command file, chain record and report")
    args = parser.parse_args()
    random.seed(11)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    dump = Path(args.dump)

    # Read the cells' functions and both netlists
    say("reading Liberty")
    liberty = read_liberty(args.liberty)
    say(f"{len(liberty)} cells; reading {args.netlist}")
    design = Design(read_netlist(args.netlist, args.top), liberty)
    say(f"{len(design.instances)} instances, {len(design.driver)} driven nets")
    synth = read_netlist(args.synth, args.top)
    new_names = {}
    for register in ("command_freeze", "freeze"):
        found = [name for name in synth if re.fullmatch(rf"\\u_regs\.{register}\$\w+", name)]
        if len(found) != 1:
            stop(f"the netlist of record has {len(found)} registers u_regs.{register}")
        if found[0] in design.instances:
            stop(f"{found[0]} is already in the routed netlist")
        new_names[register] = found[0]
    say(f"new registers {new_names['command_freeze']} and {new_names['freeze']}")

    # Find the registers that the change reads or writes
    flop = {
        "request_level": design.flop(r"\\u_regs\.request_level\$\w+"),
        "request_seen": design.flop(r"\\u_regs\.u_request_sync\.q\$\w+"),
        "core_ack": design.flop(r"\\u_regs\.core_ack\$\w+"),
        "ack_echo": design.flop(r"\\u_regs\.u_ack_echo_sync\.q\$\w+"),
        "command_write": design.flop(r"\\u_regs\.command_write\$\w+"),
        "command_enable": design.flop(r"\\u_regs\.command_enable\$\w+"),
        "predict_enable": design.flop(r"\\u_regs\.predict_enable\$\w+"),
        "read_data1": design.flop(r"\\u_regs\.read_data\[1\]\$\w+"),
        "read_data0": design.flop(r"\\u_regs\.read_data\[0\]\$\w+"),
        "reset": design.flop(r"\\u_reset_sync\.q\$\w+"),
        "up_q": design.flop(r"\\u_lwt\.up_q\$\w+"),
        "down_q": design.flop(r"\\u_lwt\.down_q\$\w+"),
    }
    for bit in range(8):
        flop[f"addr{bit}"] = design.flop(rf"\\u_regs\.command_addr\[{bit}\]\$\w+")
    for key, name in flop.items():
        master = design.instances[name][0]
        if not master.startswith("SDFH"):
            stop(f"{name} is a {master}, not a scan flop with QN")

    # Take the register states as the simulation's free variables
    leaves = {}
    cache = {}
    mask = (1 << ROUNDS) - 1
    state = {}
    for key, name in flop.items():
        qn = design.pin_net(name, "QN")
        state[key] = ~design.evaluate(qn, leaves, cache) & mask

    # Describe the nets that the new logic reads, by function
    ctrl = mask
    for bit in range(8):
        ctrl &= ~state[f"addr{bit}"]
    perform = state["reset"] & state["request_seen"] & ~state["core_ack"] & ~state["ack_echo"] & mask
    write = perform & state["command_write"] & ctrl
    wanted = {
        "request_level": state["request_level"],
        "request_level_n": ~state["request_level"] & mask,
        "ctrl_write": write,
        "ctrl_write_n": ~write & mask,
        "reset_active": ~state["reset"] & mask,
        "perform": perform,
        "ctrl": ctrl,
    }
    candidates = []
    for key in ("command_enable", "predict_enable", "read_data0", "read_data1", "up_q"):
        candidates += design.cone(design.pin_net(flop[key], "D"), 8)
    # Every net that matches a function over the random rounds is a candidate,
    # and the first that also matches it over all values of its own leaves is
    # taken: a net can agree over the random rounds and differ in a rare case
    matches = {key: [] for key in wanted}
    # The CTRL write strobes are read only out of reset, where the new freeze
    # logic's reset term does not force its next value, so they need to match
    # only there: a strobe that the netlist builds without the reset will do
    out_of_reset_only = ("ctrl_write", "ctrl_write_n")
    for net in candidates:
        value = design.evaluate(net, leaves, cache)
        for key, function in wanted.items():
            care = state["reset"] if key in out_of_reset_only else mask
            if (value ^ function) & care == 0 and net not in matches[key]:
                matches[key].append(net)
    for key in wanted:
        if not matches[key]:
            stop(f"no existing net computes {key}")

    def exhaustive_check(key, net):
        """Whether net computes key over all values of its own leaves; the count of leaves"""
        support = design.cone(net, 64)
        free = [item for item in support if item in leaves]
        if len(free) > 16:
            return False, len(free)
        rounds = 1 << len(free)
        exhaustive = {}
        for position, item in enumerate(free):
            pattern = 0
            for row in range(rounds):
                if row >> position & 1:
                    pattern |= 1 << row
            exhaustive[item] = pattern
        saved = dict(leaves)
        leaves.clear()
        leaves.update(exhaustive)
        local = {}
        value = design.evaluate(net, leaves, local) & ((1 << rounds) - 1)
        st = {k: ~local[design.pin_net(n, "QN")] & ((1 << rounds) - 1)
              for k, n in flop.items() if design.pin_net(n, "QN") in local}
        leaves.clear()
        leaves.update(saved)
        full = (1 << rounds) - 1
        if key in ("request_level", "request_level_n"):
            expect = st["request_level"] if key == "request_level" else ~st["request_level"] & full
        elif key == "reset_active":
            expect = ~st["reset"] & full
        else:
            c = full
            for bit in range(8):
                c &= ~st.get(f"addr{bit}", full)
            # a net without the reset among its leaves is judged as out of reset
            reset = st.get("reset", full) if key in out_of_reset_only else st.get("reset", 0)
            p = reset & st.get("request_seen", 0) & ~st.get("core_ack", 0) & ~st.get("ack_echo", 0) & full
            w = p & st.get("command_write", 0) & c
            expect = {"ctrl_write": w, "ctrl_write_n": ~w & full, "perform": p, "ctrl": c}[key]
            if key in out_of_reset_only:
                return (value ^ expect) & reset == 0, len(free)
        return value == expect, len(free)

    found = {}
    for key in wanted:
        for net in matches[key]:
            passed, count = exhaustive_check(key, net)
            if passed:
                found[key] = net
                say(f"{key} is net {net} (driven by {design.driver.get(net, ('port',))[0]}), checked over all "
                    f"{1 << count} values of {count} register outputs")
                break
            say(f"{key}: net {net} matched the random rounds but not all {1 << count} values of its {count} leaves")
        if key not in found:
            stop(f"no existing net computes {key} over all values of its leaves")

    # Name the new cells and nets
    def inst_name(tag):
        return f"eco_train_{tag}"

    qn_command_freeze = "train_command_freeze_qn"
    qn_freeze = "train_freeze_qn"
    cells = []   # (name, master, pins {pin: net}, place near instance or port)
    nets = [qn_command_freeze, qn_freeze]

    # Hold the freeze bit in the reg_clk command register beside command_enable
    command_enable = flop["command_enable"]
    wdata1 = "reg_wdata[1]"
    if design.loads.get(wdata1):
        stop(f"{wdata1} already has loads")
    cells.append(("command_freeze_state", "INVx1", {"A": qn_command_freeze, "Y": "train_command_freeze_state"},
                  command_enable))
    cells.append(("wdata1_input", "BUFx2", {"A": wdata1, "Y": "train_wdata1"}, "port:" + wdata1))
    cells.append(("command_freeze_next", "AO22x1", {"A1": found["request_level"], "A2": "train_command_freeze_state",
                                                    "B1": found["request_level_n"], "B2": "train_wdata1",
                                                    "Y": "train_command_freeze_d"}, command_enable))
    nets += ["train_command_freeze_state", "train_wdata1", "train_command_freeze_d"]

    # Hold freeze in a clk flop beside predict_enable, reset to 0
    # next = reset ? 0 : (write ? command_freeze : freeze), built from the
    # flops' QN outputs as NOR(reset, AO22(!freeze, !write, !command_freeze, write))
    predict_enable = flop["predict_enable"]
    cells.append(("freeze_hold_n", "AO22x1", {"A1": qn_freeze, "A2": found["ctrl_write_n"], "B1": qn_command_freeze,
                                              "B2": found["ctrl_write"], "Y": "train_freeze_next_n"}, predict_enable))
    cells.append(("freeze_next", "NOR2x1", {"A": found["reset_active"], "B": "train_freeze_next_n",
                                            "Y": "train_freeze_d"}, predict_enable))
    cells.append(("freeze_state", "INVx1", {"A": qn_freeze, "Y": "train_freeze_state"}, predict_enable))
    nets += ["train_freeze_next_n", "train_freeze_d", "train_freeze_state"]

    # Return freeze on read bit 1 of CTRL: the old next value of read_data[1]
    # is 0 whenever CTRL is read, so the new one is the old one or the term
    read_data1 = flop["read_data1"]
    old_read = design.pin_net(read_data1, "D")
    cells.append(("read_freeze", "AND4x1", {"A": found["perform"], "B": design.pin_net(flop["command_write"], "QN"),
                                            "C": found["ctrl"], "D": "train_freeze_state", "Y": "train_read_freeze"},
                  read_data1))
    cells.append(("read_data1_next", "OR2x2", {"A": old_read, "B": "train_read_freeze", "Y": "train_read_data1_d"},
                  read_data1))
    nets += ["train_read_freeze", "train_read_data1_d"]

    # Gate the table's two training valids with !freeze
    gates = []
    for key in ("up_q", "down_q"):
        old = design.pin_net(flop[key], "D")
        tag = key.replace("_q", "")
        cells.append((f"{tag}_gate", "AND2x2", {"A": old, "B": qn_freeze, "Y": f"train_{tag}_d"}, flop[key]))
        nets.append(f"train_{tag}_d")
        gates.append((flop[key], f"train_{tag}_d"))

    # Find the clock leaf nets of the neighbours, which must be ungated
    clocks = {}
    for register, neighbour in (("command_freeze", command_enable), ("freeze", predict_enable)):
        net = design.pin_net(neighbour, "CLK")
        source = design.driver.get(net)
        if not source or not cell_base(design.instances[source[0]][0]).startswith(("BUF", "CKINV", "INV")):
            stop(f"the clock of {neighbour} ({net}) is not driven by a clock buffer")
        clocks[register] = net
        say(f"{register} clocked by {net}, from {source[0]} ({design.instances[source[0]][0]})")

    # Read the places of the instances and ports
    places = {}
    for fields in read_tsv(dump / "insts.tsv"):
        places[fields[0]] = tuple(map(int, fields[2:6]))
    ports = {fields[0]: tuple(map(int, fields[1:5])) for fields in read_tsv(dump / "ports.tsv")}
    sites = Sites(dump)

    def centre(name):
        if name.startswith("port:"):
            x0, y0, x1, y1 = ports[name[5:]]
        else:
            x0, y0, x1, y1 = places[odb_name(name)]
        return (x0 + x1) // 2, (y0 + y1) // 2

    # Place the flops beside their neighbours, then each gate beside its anchor
    placed = []
    flop_master = {"command_freeze": design.instances[command_enable][0],
                   "freeze": design.instances[predict_enable][0]}
    flop_site = {}
    for register, neighbour in (("command_freeze", command_enable), ("freeze", predict_enable)):
        x, y = centre(neighbour)
        site = sites.place(flop_master[register], x, y)
        flop_site[register] = site
        placed.append((odb_name(new_names[register]), flop_master[register], site))
    for tag, base, pins, anchor in cells:
        master = base + SUFFIX
        x, y = centre(anchor)
        placed.append((inst_name(tag), master, sites.place(master, x, y)))

    # Insert each new flop into its domain's chain after its nearest chain flop
    text = Path(args.chains).read_text().splitlines()
    chains, current = {}, None
    for line in text:
        match = re.match(r"chain (\d+) flops (\d+)", line)
        if match:
            current = int(match.group(1))
            chains[current] = []
        elif line.strip():
            chains[current].append(line.strip())
    domain = {}
    for number, members in chains.items():
        for member in members:
            domain[member] = number
    clock_of = {}
    for name, (master, pins) in design.instances.items():
        if master.startswith("SDFH"):
            clock_of[odb_name(name)] = pins.get("CLK", "")
    leaf_root = {"command_freeze": "reg_clk", "freeze": "clk"}
    links = []
    records = {}
    for register in ("command_freeze", "freeze"):
        x, y, orient = flop_site[register]
        best = None
        for member, number in domain.items():
            clock = clock_of.get(member, "")
            if member not in places or ("reg_clk" if clock.endswith("_reg_clk") else "clk") != leaf_root[register]:
                continue
            mx0, my0, mx1, my1 = places[member]
            distance = abs(mx0 - x) + abs(my0 - y)
            if best is None or distance < best[0]:
                best = (distance, member, number)
        if best is None:
            stop(f"no chain flop on {leaf_root[register]} for {register}")
        distance, neighbour, number = best
        verilog = "\\" + neighbour.replace("\\[", "[").replace("\\]", "]")
        if verilog not in design.instances:
            stop(f"chain flop {neighbour} is not in the netlist")
        # Follow the neighbour's scan output through buffers to the next SI
        front = [design.pin_net(verilog, "QN")]
        target = None
        while front and target is None:
            net = front.pop(0)
            for load, pin in design.loads.get(net, []):
                master = design.instances[load][0]
                if pin == "SI" or (master == "vlsq_slice" and pin.startswith("scan_in")):
                    target = (load, pin, net)
                    break
                if cell_base(master).startswith(("BUF", "HB")):
                    front.append(design.instances[load][1]["Y"])
        if target is None:
            ports_out = [net for net in design.loads if net.startswith("scan_out")]
            stop(f"no scan input follows {neighbour} (scan outputs {ports_out[:3]})")
        links.append((register, target))
        members = chains[number]
        members.insert(members.index(neighbour) + 1, odb_name(new_names[register]))
        records[register] = (number, neighbour, distance)
        se = design.pin_net(verilog, "SE")
        links[-1] = (register, target, se)
        say(f"{register} joins chain {number} after {neighbour} ({distance / 1000:.1f} um), "
            f"before {target[0]}/{target[1]}")

    # Write the new chain record
    lines = []
    for line in text:
        match = re.match(r"chain (\d+) flops (\d+)(.*)", line)
        if match:
            number = int(match.group(1))
            lines.append(f"chain {number} flops {int(match.group(2)) + sum(1 for r in records.values() if r[0] == number)}"
                         f"{match.group(3)}")
            lines += chains[number]
    (out / "scan_chains.txt").write_text("\n".join(lines) + "\n")

    # Write the command file
    commands = [
        "# Functional ECO of release 1.1, written by flow/train/train_eco.py",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "proc eco_net {name} {",
        "  if {[$::block findNet $name] ne \"NULL\"} { fail \"net $name exists\" }",
        "  odb::dbNet_create $::block $name",
        "}",
        "proc eco_cell {name master x y orient} {",
        "  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]",
        "  if {$inst eq \"NULL\"} { fail \"cannot create $name\" }",
        "  $inst setOrient $orient",
        "  $inst setLocation $x $y",
        "  $inst setPlacementStatus PLACED",
        "  lappend ::train_cells $name",
        "}",
        "proc eco_connect {inst pin net} {",
        "  set iterm [[$::block findInst $inst] findITerm $pin]",
        "  if {[$iterm getNet] ne \"NULL\"} {",
        "    lappend ::train_nets [[$iterm getNet] getName]",
        "    $iterm disconnect",
        "  }",
        "  set target [$::block findNet $net]",
        "  if {$target eq \"NULL\"} { fail \"no net $net\" }",
        "  $iterm connect $target",
        "  lappend ::train_nets $net",
        "}",
        "set ::train_cells {}",
        "set ::train_nets {}",
    ]

    def tcl(word):
        return "{" + word + "}"

    # Create the nets, then the cells at their sites, then connect them
    for net in nets:
        commands.append(f"eco_net {tcl(net)}")
    for name, master, (x, y, orient) in placed:
        commands.append(f"eco_cell {tcl(name)} {master} {x} {y} {orient}")
    connections = []
    for tag, base, pins, anchor in cells:
        for pin, net in pins.items():
            connections.append((inst_name(tag), pin, net))
    for register, (load, pin, net), se in links:
        name = odb_name(new_names[register])
        connections += [(name, "CLK", clocks[register]), (name, "SE", se), (name, "SI", net),
                        (name, "QN", qn_command_freeze if register == "command_freeze" else qn_freeze),
                        (odb_name(load), pin, qn_command_freeze if register == "command_freeze" else qn_freeze)]
    # The scan link moves from the old net to the new flop's output, so the
    # new flop's QN drives the next SI; its D comes from the new logic
    connections.append((odb_name(new_names["command_freeze"]), "D", "train_command_freeze_d"))
    connections.append((odb_name(new_names["freeze"]), "D", "train_freeze_d"))
    connections.append((odb_name(read_data1), "D", "train_read_data1_d"))
    for register, net in gates:
        connections.append((odb_name(register), "D", net))
    for inst, pin, net in connections:
        commands.append(f"eco_connect {tcl(inst)} {pin} {tcl(odb_name(net) if net.startswith(chr(92)) else net)}")
    commands.append(f"puts \"Train ECO: [llength $::train_cells] cells added\"")
    (out / "train_eco.tcl").write_text("\n".join(commands) + "\n")

    # Write the report of the decisions
    report = ["# Functional ECO of release 1.1, written by flow/train/train_eco.py", "",
              "cell\tmaster\tx_um\ty_um\torient\tpurpose"]
    purpose = {
        "command_freeze_state": "command_freeze state for its hold term",
        "wdata1_input": "input buffer of reg_wdata[1]",
        "command_freeze_next": "command_freeze next value: held while request_level is 1",
        "freeze_hold_n": "freeze next value, inverted: CTRL write takes command_freeze",
        "freeze_next": "freeze next value: 0 in reset",
        "freeze_state": "freeze state for the read term",
        "read_freeze": "CTRL read of freeze into read_data[1]",
        "read_data1_next": "read_data[1] next value: 1.0 value or freeze",
        "up_gate": "squash training valid gated by !freeze",
        "down_gate": "retirement training valid gated by !freeze",
    }
    by_name = {inst_name(tag): tag for tag, base, pins, anchor in cells}
    for name, master, (x, y, orient) in placed:
        what = purpose.get(by_name.get(name), "new register " + name)
        report.append(f"{name}\t{master}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{orient}\t{what}")
    report.append("")
    for key, net in found.items():
        report.append(f"reused net {net} as {key}")
    for register, (number, neighbour, distance) in records.items():
        report.append(f"scan: {register} in chain {number} after {neighbour}")
    for register, net in clocks.items():
        report.append(f"clock: {register} on {net}")
    (out / "train_eco.rpt").write_text("\n".join(report) + "\n")

    # Write the new and changed timing endpoints
    endpoints = [f"{odb_name(new_names['command_freeze'])}/D", f"{odb_name(new_names['freeze'])}/D",
                 f"{odb_name(read_data1)}/D", f"{odb_name(flop['up_q'])}/D", f"{odb_name(flop['down_q'])}/D",
                 f"{odb_name(new_names['command_freeze'])}/SI", f"{odb_name(new_names['freeze'])}/SI"]
    for register, (load, pin, net), se in links:
        endpoints.append(f"{odb_name(load)}/{pin}")
    (out / "endpoints.txt").write_text("\n".join(endpoints) + "\n")
    say(f"{len(placed)} cells, {len(nets)} nets, {len(connections)} connections written to {out / 'train_eco.tcl'}")


if __name__ == "__main__":
    main()
