#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in simulation."""

import argparse
import gzip
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + NAME + r"\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*" + NAME + r"?\s*\)")


def read_netlist(path):
    text = Path(path).read_text()
    top = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    instances = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body) if net}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return top, text, instances, loads


def rename_clashes(text, instances, loads):
    """Verilog keeps nets and instances in one namespace, and the stitched
    scan enable buffers and lockup latch share their output net's name, which
    Verilator refuses. They are renamed in the copy that is simulated."""
    clashes = instances.keys() & loads.keys()

    def rename(found):
        head, name, tail = found.groups()
        return f"{head}{name}_cell{tail}" if name in clashes else found.group(0)

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_]\w*)(\s*\()", rename, text, flags=re.M)
    return text, len(clashes)


def scan_loads(net, inverted, instances, loads):
    """Scan inputs and scan outputs behind a net and its buffers and inverters."""
    found = [(net, None, inverted)] if net.startswith("scan_out[") else []
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append((name, "QN", inverted ^ 1))
        elif LOCKUP.match(cell) and pin == "D":
            found.append((name, "Q", inverted))
        elif REPEATER.match(cell) and pin == "A" and "Y" in pins:
            found += scan_loads(pins["Y"], inverted ^ bool(INVERTER.match(cell)), instances, loads)
    return found


def trace_chain(index, instances, loads):
    """Follows scan_in[index] through its flops and lockup latch to a scan output."""
    net = f"scan_in[{index}]"
    flops = 0
    parity = 0
    seen = set()
    while True:
        found = scan_loads(net, parity, instances, loads)
        if len(found) != 1:
            raise ValueError(f"chain {index} breaks at net {net} ({len(found)} scan loads after {flops} flops)")
        name, output, parity = found[0]
        if output is None:
            if name != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {name}")
            return flops, parity
        if name in seen:
            raise ValueError(f"chain {index} loops at {name}")
        seen.add(name)
        cell, pins = instances[name]
        flops += bool(SCAN_FLOP.match(cell))
        net = pins.get(output)
        if net is None:
            raise ValueError(f"chain {index} stops at unconnected {name}/{output}")


# Cell models from the Liberty functions
def liberty_group(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced Liberty group")


def verilog_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def clock_gate_model(cell):
    # The ICG's statetable is left out of the Liberty functions, so its latch
    # is written here: the enable is caught while CLK is low.
    return f"""module {cell} (input CLK, ENA, SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_model(cell, group, delayed):
    if cell.startswith("ICG"):
        return clock_gate_model(cell)
    ports = []
    body = []
    for found in re.finditer(r"\n\s*pin\s*\((\w+)\)\s*\{", group):
        pin = found.group(1)
        pin_group = liberty_group(group, found.start())
        kind = re.search(r"\bdirection\s*:\s*(\w+)", pin_group).group(1)
        if kind == "internal":
            continue
        ports.append(f"{kind} {pin}")
        if kind == "output":
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_group).group(1)
            delay = "#0.05 " if delayed and re.search(r"\bI[QN]", function) else ""
            body.append(f"  assign {delay}{pin} = {verilog_expression(function)};")
    flop = re.search(r'\bff\s*\((\w+),\s*(\w+)\)\s*\{[^}]*clocked_on\s*:\s*"(\w+)"\s*;\s*next_state\s*:\s*"([^"]*)"', group)
    if flop:
        state, inverse, clock, next_state = flop.groups()
        body.insert(0, f"  reg {state};\n  always @(posedge {clock}) {state} <= {verilog_expression(next_state)};")
        body.insert(1, f"  wire {inverse} = ~{state};")
    latch = re.search(r'\blatch\s*\((\w+),\s*(\w+)\)\s*\{[^}]*data_in\s*:\s*"([^"]*)"\s*;\s*enable\s*:\s*"([^"]*)"', group)
    if latch:
        state, inverse, data, enable = latch.groups()
        body.insert(0, f"  reg {state};\n  always @* if ({verilog_expression(enable)}) {state} = {verilog_expression(data)};")
        body.insert(1, f"  wire {inverse} = ~{state};")
    return f"module {cell} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n"


def write_cell_models(cells, physical, liberty_files, delayed, path):
    found = {cell: f"module {cell};\nendmodule\n" for cell in physical}
    for liberty in liberty_files:
        opener = gzip.open if liberty.endswith(".gz") else open
        with opener(liberty, "rt") as handle:
            text = handle.read()
        for cell in cells - found.keys():
            start = text.find(f"cell ({cell})")
            if start >= 0:
                found[cell] = cell_model(cell, liberty_group(text, start), delayed)
    missing = cells - found.keys()
    if missing:
        sys.exit(f"SCAN SHIFT FAIL: no Liberty cell for {', '.join(sorted(missing))}")
    path.write_text("`timescale 1ns/10ps\n" + "".join(found[cell] for cell in sorted(found)))


def write_harness(top, netlist_text, chains, cycles, path):
    connections = []
    for kind, port in re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*(\w+);", netlist_text, re.M):
        if port in ("clk", "pclk"):
            connections.append(f".{port}(tester_clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif kind == "input":
            connections.append(f".{port}('0)")
    path.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg tester_clock = 1'b0;
  reg [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {top} dut ({", ".join(connections)});

  initial begin
    $readmemb("stimulus.txt", stimulus);
    trace = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #2.5 $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
      #2.5 tester_clock = 1'b1;
      #5 tester_clock = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
""")


def compare(inputs, outputs, lengths, parities):
    """Lists the chains whose output is not their own input, delayed and inverted as traced."""
    cycles = len(inputs[0])
    failures = []
    for chain, (length, parity) in enumerate(zip(lengths, parities)):
        expected = "".join(str(int(bit) ^ parity) for bit in inputs[chain][:cycles - length])
        got = outputs[chain][length:]
        if got == expected:
            continue
        first = next(cycle for cycle in range(len(got)) if got[cycle] != expected[cycle]) + length
        failures.append(f"chain {chain}: {length} flops, parity {parity}, first wrong bit at cycle {first}"
                        f"{explain(inputs, outputs[chain])}")
    return failures


def explain(inputs, output, window=64):
    """Which scan input, delay and parity the end of an output matches."""
    tail = output[-window:]
    cycles = len(output)
    for source, pattern in enumerate(inputs):
        for delay in range(cycles - window + 1):
            shifted = pattern[cycles - window - delay:cycles - delay]
            for parity in (0, 1):
                if tail == "".join(str(int(bit) ^ parity) for bit in shifted):
                    return f" (it delivers scan_in[{source}] after {delay} cycles, parity {parity})"
    return " (its output matches no scan input)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sources", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", help="command that compiles and runs the harness, given its sources")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Chains traced in the netlist
    top, text, instances, loads = read_netlist(args.netlist)
    lengths = []
    parities = []
    try:
        for chain in range(args.chains):
            length, parity = trace_chain(chain, instances, loads)
            lengths.append(length)
            parities.append(parity)
    except ValueError as problem:
        sys.exit(f"SCAN SHIFT FAIL: {problem}")
    # Spare flops have their scan enable on a tie cell and belong to no chain.
    tied = {pins["L"] for cell, pins in instances.values() if cell.startswith("TIELO") and "L" in pins}
    spares = sum(bool(SCAN_FLOP.match(cell)) and pins.get("SE") in tied for cell, pins in instances.values())
    flops = sum(bool(SCAN_FLOP.match(cell)) for cell, _ in instances.values()) - spares
    print(f"{spares} spare scan flops with scan enable tied low are on no chain and left out of the count")
    print(f"traced {args.chains} chains, {sum(lengths)} of {flops} scan flops, lengths {min(lengths)} to {max(lengths)}")
    if sum(lengths) != flops:
        sys.exit(f"SCAN SHIFT FAIL: {flops - sum(lengths)} scan flops are on no chain")

    # Models, harness and a pattern that fills each chain twice
    macros = {Path(source).stem for source in args.sources}
    cells = {cell for cell, pins in instances.values() if pins} - macros
    physical = {cell for cell, _ in instances.values()} - cells - macros
    # Flop and latch outputs change a little after the clock edge, so that
    # flops behind clock gates and buffers still take the old data in an
    # event-driven simulator. Verilator settles derived clocks before it
    # updates any flop, and took 22 minutes to compile the delays against 2
    # without them, so its models have none.
    write_cell_models(cells, physical, args.liberty, bool(args.simulator), work / "cells.v")
    cycles = 2 * max(lengths) + 64
    write_harness(top, text, args.chains, cycles, work / "harness.v")
    text, renamed = rename_clashes(text, instances, loads)
    (work / "netlist.v").write_text(text)
    if renamed:
        print(f"renamed {renamed} instances that share a net's name")
    generator = random.Random(1)
    inputs = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(args.chains)]
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(inputs[chain][cycle] for chain in reversed(range(args.chains))) + "\n")

    # Simulation, in the simulator given or else in Verilator
    sources = ["harness.v", "cells.v", "netlist.v", *[str(Path(source).resolve()) for source in args.sources]]
    if args.simulator:
        commands = [shlex.split(args.simulator) + sources]
    else:
        commands = [["verilator", "--binary", "-j", str(args.threads), "--top-module", "scan_shift_tb",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", "obj", *sources],
                    ["obj/Vscan_shift_tb", "+verilator+rand+reset+2"]]
    (work / "response.txt").unlink(missing_ok=True)
    (work / "simulation.log").unlink(missing_ok=True)
    start = time.time()
    for command in commands:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(work / "simulation.log", "a") as log:
            log.write(result.stdout)
        if result.returncode:
            sys.exit(f"SCAN SHIFT FAIL: {command[0]} exited {result.returncode} (see {work}/simulation.log)")
    print(f"simulated {cycles} shift cycles in {time.time() - start:.0f} s")

    # Each chain against its own input
    response = work / "response.txt"
    lines = response.read_text().split() if response.exists() else []
    if len(lines) != cycles:
        sys.exit(f"SCAN SHIFT FAIL: {len(lines)} cycles of response, not {cycles}")
    outputs = ["".join(line[args.chains - 1 - chain] for line in lines) for chain in range(args.chains)]
    failures = compare(inputs, outputs, lengths, parities)
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(f"SCAN SHIFT FAIL: {len(failures)} of {args.chains} chains")
    print(f"SCAN SHIFT PASS: {args.chains} chains, {min(lengths)} to {max(lengths)} flops, {cycles} cycles")


if __name__ == "__main__":
    main()
