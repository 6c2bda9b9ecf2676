#!/usr/bin/env python3
"""Shift random bits through every scan chain of a stitched netlist and measure each chain."""
import argparse
import json
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CLOCKS = ["sched_clk", "bus_clk"]
MARGIN = 200
SLICE_CHAINS = 6
SLICE_COPIES = 6


# Netlist

def read_modules(paths):
    """Module name -> ports (name, direction, width) and instance masters."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"scan shift: {error}")
        bodies = re.findall(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", text, re.S | re.M)
        if not bodies:
            sys.exit(f"scan shift: {path} holds no module")
        for name, body in bodies:
            ports = []
            for direction, msb, lsb, names in re.findall(
                    r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
                width = int(msb) - int(lsb) + 1 if msb else 1
                for port in names.split(","):
                    ports.append((port.strip(), direction, width))
            masters = []
            for master, _ in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
                if master not in KEYWORDS:
                    masters.append(master)
            modules[name] = {"ports": ports, "masters": masters}
    return modules


def scan_flops(modules, name, memo=None):
    """Scan flops under a module, counting each instance of a child module."""
    memo = {} if memo is None else memo
    if name not in memo:
        total = 0
        for master in modules[name]["masters"]:
            if master.startswith("SDFH"):
                total += 1
            elif master in modules:
                total += scan_flops(modules, master, memo)
        memo[name] = total
    return memo[name]


# Bench

def write_bench(modules, top, cycles, path):
    if top not in modules:
        sys.exit(f"scan shift: no module {top} in the netlists")
    ports = {name: (direction, width) for name, direction, width in modules[top]["ports"]}
    for needed in ("scan_in", "scan_out", "scan_en", "sched_clk"):
        if needed not in ports:
            sys.exit(f"scan shift: {top} has no port {needed}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        sys.exit(f"scan shift: {top} has {chains} scan inputs but {ports['scan_out'][1]} scan outputs")
    clocks = [clock for clock in CLOCKS if clock in ports]

    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        start = " = '0" if direction == "input" else ""
        lines.append(f"  {kind} {vector}{name}{start};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    # Both clocks run together at 100 MHz, so one schedule serves every chain
    lines += [
        "  initial begin",
        "    scan_en = 1'b1;",
        *[f"    {clock} = 1'b0;" for clock in clocks],
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      for (int chain = 0; chain < {chains}; chain++) scan_in[chain] = $urandom_range(1, 0);",
        "      #4;",
        '      $display("shift %0d in=%b out=%b", cycle, scan_in, scan_out);',
        "      #1;",
        *[f"      {clock} = 1'b1;" for clock in clocks],
        "      #5;",
        *[f"      {clock} = 1'b0;" for clock in clocks],
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan shift: bench for {top}, {chains} chains, clocks {' '.join(clocks)}, {cycles} cycles -> {path}")


# Judge

def read_log(path):
    inputs, outputs = [], []
    done = False
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"scan shift: {error}")
    with handle:
        for line in handle:
            if not line.startswith("shift"):
                continue
            if line.strip() == "shift done":
                done = True
                continue
            match = re.fullmatch(r"shift (\d+) in=([01xz]+) out=([01xzXZ]+)", line.strip())
            if not match or int(match.group(1)) != len(inputs):
                sys.exit(f"scan shift: can't read log line: {line.strip()}")
            inputs.append(match.group(2)[::-1])
            outputs.append(match.group(3).lower()[::-1])
    if not done:
        sys.exit(f"scan shift: {path} does not end with 'shift done'")
    if not inputs or len(inputs[0]) != len(outputs[0]):
        sys.exit(f"scan shift: {path} holds no shift cycles")
    return inputs, outputs


def chain_length(inputs, outputs, chain, longest):
    """Delay at which the output repeats the input, each stage inverting; None if the pattern never arrives."""
    cycles = len(inputs)
    for length in range(0, min(longest + MARGIN // 2, cycles - MARGIN // 2) + 1):
        flip = length & 1
        if all(outputs[cycle][chain] == str(int(inputs[cycle - length][chain]) ^ flip)
               for cycle in range(length, cycles)):
            return length
    return None


def judge(args):
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan shift: no module {args.top} in the netlists")
    flops = scan_flops(modules, args.top)
    inputs, outputs = read_log(args.log)
    chains = len(inputs[0])
    reference = None
    if args.reference:
        try:
            with open(args.reference) as handle:
                reference = json.load(handle)["lengths"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"scan shift: slice reference {args.reference}: {error!r}")

    faults = []
    lengths = {}
    for chain in range(chains):
        length = chain_length(inputs, outputs, chain, args.max_length)
        if length is None:
            unknown = sum(1 for row in outputs[-MARGIN:] if row[chain] not in "01")
            faults.append(f"chain {chain}: the pattern never arrives at scan_out[{chain}] "
                          f"({unknown} of the last {MARGIN} bits unknown)")
            continue
        lengths[chain] = length
        print(f"  chain {chain}: {length} flops")
        if length > args.max_length:
            faults.append(f"chain {chain}: {length} flops, over {args.max_length}")
        if length == 0:
            faults.append(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] with no flop")
        if reference and chain < SLICE_CHAINS * SLICE_COPIES:
            expected = reference[str(chain % SLICE_CHAINS)]
            if length != expected:
                faults.append(f"chain {chain}: {length} flops, but slice chain {chain % SLICE_CHAINS} has {expected}")
    if reference and len(reference) != SLICE_CHAINS:
        faults.append(f"the slice reference has {len(reference)} chains, not {SLICE_CHAINS}")
    counted = sum(lengths.values())
    print(f"  {len(lengths)} of {chains} chains shift, {counted} stages against {flops} scan flops in the netlist")
    if len(lengths) == chains and counted != flops:
        faults.append(f"the chains hold {counted} stages, the netlist {flops} scan flops")
    if args.chains is not None and chains != args.chains:
        faults.append(f"{chains} chains, {args.chains} expected")

    with open(args.json, "w") as handle:
        json.dump({"top": args.top, "flops": flops, "lengths": {str(k): v for k, v in lengths.items()},
                   "faults": faults}, handle, indent=1)
    for fault in faults:
        print(f"  {fault}")
    print(f"scan shift {args.top}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the testbench")
    bench.add_argument("--top", required=True)
    bench.add_argument("--netlist", action="append", required=True)
    bench.add_argument("--max-length", type=int, default=2000)
    bench.add_argument("-o", "--output", required=True)
    check = commands.add_parser("judge", help="measure the chains in a simulation log")
    check.add_argument("--top", required=True)
    check.add_argument("--netlist", action="append", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--max-length", type=int, default=2000)
    check.add_argument("--chains", type=int)
    check.add_argument("--reference", help="the slice's result, for the chains that pass through the slices")
    check.add_argument("--json", required=True)
    args = parser.parse_args()
    if args.command == "bench":
        modules = read_modules(args.netlist)
        write_bench(modules, args.top, args.max_length + MARGIN, args.output)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
