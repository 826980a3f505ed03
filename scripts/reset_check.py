#!/usr/bin/env python3
"""Reset check in four states."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

FLAVOUR = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")
PORT = re.compile(r"^\s*(input|output)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*[,;]?\s*(//.*)?$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_ports(files, top):
    """Directions of the top's ports, from its RTL or its netlist."""
    for path in files:
        text = Path(path).read_text()
        match = re.search(rf"^module\s+{top}\b(.*?)\);", text, re.S | re.M)
        if not match:
            continue
        header = match.group(1)
        ports = {}
        if "input" in header or "output" in header:
            # RTL: the header declares every port
            for line in header.splitlines()[1:]:
                line = line.strip()
                if not line or line.startswith(("//", "/*", "import ")) or line in ("(", ")"):
                    continue
                port = PORT.match(line)
                if not port:
                    fail(f"unparsed line in the header of {top} in {path}: {line}")
                ports[port.group(2)] = port.group(1)
        else:
            # Netlist: names in the header, declarations in the body
            names = re.findall(r"\\?[\w\[\]]+", header)
            body = text[match.end():text.find("endmodule", match.end())]
            for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M):
                ports[name] = direction
            missing = [name for name in names if name not in ports]
            if missing:
                fail(f"no declaration of {', '.join(missing[:5])} in {path}")
        if not ports:
            fail(f"no ports of {top} in {path}")
        return ports
    fail(f"no module {top} in {' '.join(files)}")


def bench(top, ports, args):
    outputs = args.outputs
    lines = [
        "`timescale 1ns/1ps",
        "module reset_check_tb;",
        "  logic clk = 1'b0;",
        "  logic reg_clk = 1'b0;",
        "  logic reset_n = 1'b0;",
        "  logic idle = 1'bx;",
        "  integer cycle;",
    ]
    for name in outputs:
        lines.append(f"  wire out_{name};")
    connections = []
    for name, direction in ports.items():
        if direction == "output":
            connections.append(f".{name}(out_{name})" if name in outputs else f".{name}()")
        elif name in args.clocks:
            connections.append(f".{name}({args.clocks[name]})")
        elif name in args.resets:
            connections.append(f".{name}(reset_n)")
        elif name in args.ties:
            connections.append(f".{name}({args.ties[name]})")
        elif name in args.idle:
            connections.append(f".{name}(idle)")
        else:
            connections.append(f".{name}('x)")
    lines += [
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        f"  always #{args.period / 2:.4f} clk = ~clk;",
        f"  always #{args.reg_period / 2:.4f} reg_clk = ~reg_clk;",
        "  initial begin",
        f"    repeat ({args.reset_cycles}) @(negedge clk);",
        "    idle = 1'b0;",
        "    @(negedge clk);",
        "    reset_n = 1'b1;",
        '    $display("RESET RELEASED");',
        f"    for (cycle = 0; cycle < {args.cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
    ]
    for name in outputs:
        lines.append(f'      $display("OUT %0d {name} %b", cycle, out_{name});')
    lines += [
        "    end",
        '    $display("RESET CHECK DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def pairs(items, option):
    result = {}
    for item in items:
        if "=" not in item:
            fail(f"{option} wants NAME=VALUE, not {item}")
        name, value = item.split("=", 1)
        result[name] = value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="RTL or models, used as they are")
    parser.add_argument("--netlists", nargs="*", default=[], help="netlists, copied onto the kit's one flavour")
    parser.add_argument("--outputs", nargs="+", required=True, help="control outputs that must be known")
    parser.add_argument("--resets", nargs="+", required=True, help="active-low resets, released together")
    parser.add_argument("--clocks", nargs="+", default=["clk=clk"], help="PORT=clk or PORT=reg_clk")
    parser.add_argument("--idle", nargs="*", default=[], help="inputs held at X in reset and 0 after it")
    parser.add_argument("--tie", nargs="*", default=[], help="PORT=VALUE held throughout")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period", type=float, default=1.176, help="clk period in ns")
    parser.add_argument("--reg-period", type=float, default=5.0, help="reg_clk period in ns")
    parser.add_argument("--reset-cycles", type=int, default=32)
    parser.add_argument("--cycles", type=int, default=64, help="clk cycles checked after the release")
    args = parser.parse_args()
    args.clocks = pairs(args.clocks, "--clocks")
    args.ties = pairs(args.tie, "--tie")

    # Check the inputs
    for path in args.files + args.netlists:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Copy the netlists onto the kit's models, which exist in one flavour
    copies = []
    for index, path in enumerate(args.netlists):
        copy = work / f"netlist_{index}.v"
        copy.write_text(FLAVOUR.sub(r"\1_ASAP7_75t_R", Path(path).read_text()))
        copies.append(str(copy))

    # Match the named ports against the top's
    ports = read_ports(copies + args.files, args.top)
    named = list(args.outputs) + list(args.resets) + list(args.clocks) + list(args.idle) + list(args.ties)
    unknown = [name for name in named if name not in ports]
    if unknown:
        fail(f"{args.top} has no port {', '.join(unknown)}")
    inputs = [name for name, direction in ports.items() if direction == "input"]
    left = [name for name in inputs if name not in named]
    print(f"reset_check: {args.top}, {len(inputs)} inputs ({len(left)} at X throughout), "
          f"{len(args.outputs)} control outputs", flush=True)

    # Write the bench and the file list
    (work / "reset_check_tb.sv").write_text(bench(args.top, ports, args))
    files = [str(Path(path).resolve()) for path in args.files]
    files += [str(Path(path).resolve()) for path in copies]
    files.append(str((work / "reset_check_tb.sv").resolve()))
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Run, keeping the log
    print(f"reset_check: simulating {args.reset_cycles} cycles in reset and {args.cycles} after it", flush=True)
    log = work / "sim.log"
    with open(log, "w") as handle:
        status = subprocess.call(args.simulator.split() + [str(work / "files.f"), "reset_check_tb"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if status != 0 or "RESET CHECK DONE" not in text:
        fail(f"the simulation ended with exit code {status}, see {log}")

    # Every output must read 0 or 1 at every sample after the release
    seen = {name: {} for name in args.outputs}
    for line in text.splitlines():
        if not line.startswith("OUT "):
            continue
        match = re.fullmatch(r"OUT (\d+) (\w+) ([01xzXZ])", line.strip())
        if not match or match.group(2) not in seen:
            fail(f"unparsed line in {log}: {line}")
        seen[match.group(2)][int(match.group(1))] = match.group(3).lower()
    failed = 0
    for name in args.outputs:
        values = seen[name]
        if len(values) != args.cycles:
            fail(f"{name} was sampled {len(values)} times, not {args.cycles}")
        unknown = sorted(cycle for cycle, value in values.items() if value not in "01")
        if unknown:
            failed += 1
            print(f"FAIL {name} unknown in {len(unknown)} of {args.cycles} cycles after the release, "
                  f"first at cycle {unknown[0]}, last at {unknown[-1]}")
        else:
            ones = sum(value == "1" for value in values.values())
            print(f"PASS {name} known in every cycle ({ones} of {args.cycles} at 1)")
    print(f"reset_check: {len(args.outputs) - failed} of {len(args.outputs)} control outputs known after reset")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
