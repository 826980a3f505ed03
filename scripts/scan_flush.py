#!/usr/bin/env python3
"""Shift random patterns through every scan chain of a netlist."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

FLAVOUR = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")


def read_chains(path, slice_lengths=None):
    """Lengths and top-level flops of each chain. A chain that runs through a
    slice counts the flops of all the slice's chains, which it takes in series."""
    lengths = {}
    members = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) flops (\d+)(?: slice (\S+) .*)?", line)
        if match:
            current = int(match.group(1))
            lengths[current] = int(match.group(2))
            members[current] = []
            if match.group(3):
                if not slice_lengths:
                    sys.exit(f"scan_flush: chain {current} runs through {match.group(3)}, and no slice chains are given")
                lengths[current] += sum(slice_lengths.values())
        elif " .. " in line and current is not None:
            continue
        elif line.strip() and current is not None:
            members[current].append(line.strip())
        elif line.strip():
            sys.exit(f"scan_flush: unparsed line in {path}: {line}")
    return lengths, members


def read_ports(netlist, top):
    module = re.search(rf"^module {top}\b.*?^endmodule", netlist, re.S | re.M)
    if not module:
        sys.exit(f"scan_flush: no module {top} in the netlist")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(0), re.M):
        ports.append((direction, width, name))
    return ports


def break_chain(netlist, flop):
    """Tie one flop's SI low, as a fault that the flush must find."""
    name = flop.replace("\\", "")
    start = netlist.find(f"\\{name} ")
    if start < 0:
        start = netlist.find(f" {name} (")
    end = netlist.find(";", start)
    if start < 0 or end < 0:
        sys.exit(f"scan_flush: no instance {name} to break")
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", netlist[start:end])
    if count != 1:
        sys.exit(f"scan_flush: no SI pin of {name} to break")
    return netlist[:start] + instance + netlist[end:]


def bench(top, ports, chains, stream, length, clocks):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", "  reg clk = 0;"]
    connections = []
    for direction, width, name in ports:
        if direction == "input" and name in clocks and name != "clk":
            lines.append(f"  wire {name} = clk;")
        elif direction == "input" and name not in ("clk", "scan_en", "scan_in"):
            lines.append(f"  wire {width} {name} = 0;")
        elif direction == "output":
            lines.append(f"  wire {width} {name};")
        connections.append(f".{name}({name})")
    lines += [
        "  reg scan_en = 1;",
        f"  reg [{chains - 1}:0] scan_in = 0;",
        f"  reg [{chains - 1}:0] stream [0:{length - 1}];",
        f"  {top} dut ({', '.join(connections)});",
        "  integer cycle;",
        "  always #5 clk = ~clk;",
        "  initial begin",
    ]
    for cycle, bits in enumerate(stream):
        lines.append(f"    stream[{cycle}] = {chains}'b{bits};")
    lines += [
        f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        '      $display("OUT %0d %b", cycle, scan_out);',
        "      scan_in = stream[cycle];",
        "    end",
        '    $display("FLUSH DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then any it instantiates")
    parser.add_argument("--chains", required=True, help="chain record of the stitching stage")
    parser.add_argument("--slice-chains", help="the slice's chain record, for chains that run through a slice")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports, all driven by one bench clock")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="vlsq_slice")
    parser.add_argument("--bits", type=int, default=256, help="pattern bits compared on each chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, help="tie the SI of this chain's middle flop low")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + [args.chains] + ([args.slice_chains] if args.slice_chains else []):
        if not Path(path).is_file():
            sys.exit(f"scan_flush: missing input {path}")
    slice_lengths = read_chains(args.slice_chains)[0] if args.slice_chains else None
    lengths, members = read_chains(args.chains, slice_lengths)
    chains = len(lengths)
    if chains == 0:
        sys.exit("scan_flush: the chain record lists no chain")
    print(f"scan_flush: {chains} chains of {', '.join(str(lengths[c]) for c in sorted(lengths))} flops")

    # Copy the netlist onto the kit's models, which exist in one flavour
    netlist = "\n".join(FLAVOUR.sub(r"\1_ASAP7_75t_R", Path(path).read_text()) for path in args.netlist)
    if args.break_chain is not None:
        victim = members[args.break_chain][len(members[args.break_chain]) // 2]
        print(f"scan_flush: breaking chain {args.break_chain} at {victim}")
        netlist = break_chain(netlist, victim)
    (work / "netlist.v").write_text(netlist)

    # Draw the patterns; bit c of a chain enters at cycle c
    generator = random.Random(args.seed)
    longest = max(lengths.values())
    length = longest + args.bits + 1
    streams = {c: [generator.randint(0, 1) for _ in range(length)] for c in range(chains)}
    rows = ["".join(str(streams[c][cycle]) for c in reversed(range(chains))) for cycle in range(length)]
    ports = read_ports(netlist, args.top)
    (work / "scan_flush_tb.v").write_text(bench(args.top, ports, chains, rows, length, args.clocks))
    files = [str(Path(model).resolve()) for model in args.models]
    files += [str((work / "netlist.v").resolve()), str((work / "scan_flush_tb.v").resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Run, keeping the log
    print(f"scan_flush: simulating {length} cycles", flush=True)
    log = work / "sim.log"
    with open(log, "w") as handle:
        status = subprocess.call(args.simulator.split() + [str(work / "files.f"), "scan_flush_tb"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if status != 0 or "FLUSH DONE" not in text:
        print(f"FAIL the simulation ended with exit code {status}, see {log}")
        return 1

    # Every link inverts, so a bit leaves a chain of n flops inverted when n is odd
    seen = {}
    for cycle, bits in re.findall(r"^OUT (\d+) ([01xzXZ]+)$", text, re.M):
        seen[int(cycle)] = bits
    failed = 0
    for chain in range(chains):
        flops = lengths[chain]
        invert = flops % 2
        wrong = []
        for cycle in range(flops, flops + args.bits):
            expected = streams[chain][cycle - flops] ^ invert
            bits = seen.get(cycle)
            got = bits[chains - 1 - chain] if bits else "?"
            if got != str(expected):
                wrong.append((cycle, expected, got))
        if wrong:
            failed += 1
            cycle, expected, got = wrong[0]
            print(f"FAIL chain {chain}: {len(wrong)} of {args.bits} bits wrong, first at cycle {cycle} "
                  f"(expected {expected}, got {got})")
        else:
            print(f"PASS chain {chain}: {args.bits} bits through {flops} flops")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
