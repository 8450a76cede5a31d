#!/usr/bin/env python3
"""Nets of release 2.1's layout that ECO 2 joins into the logic of pslverr.

ECO 2 clears pslverr on a write to ID, so the flop's next state gains the
factor !(pwrite & sel_id). The two inputs of that factor are taken from
nets that the layout already has: each net reached from pwrite and
paddr[11:2] through logic alone is evaluated over all values of those
inputs, and the nets that carry pwrite, sel_id or their complements are
kept. The spare gate follows from the polarities found (OR2 of the two
complements, else NAND2 of the two true values). Of several nets with the
same function, the one whose driver stands nearest the pslverr flop is
taken. The result is a Tcl file for eco2_layout.tcl.
"""

import argparse
import gzip
import re
import sys

ADDRESS_BITS = list(range(2, 12))


def read_liberty(paths):
    """Output pin functions and input pins of each cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = {}
            inputs = set()
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                cells[name] = ({}, set())
                continue
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
                elif direction and direction.group(1) == "input":
                    inputs.add(pin.group(1))
            cells[name] = (outputs, inputs)
    return cells


def read_netlist(path):
    """Instances with their cell and pin connections."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    return instances


def read_places(path):
    """Component origins of the DEF, in database units."""
    text = open(path).read()
    places = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of release 2.1")
    parser.add_argument("def_file", help="routed DEF of release 2.1")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flop", default="u_apb_regs/pslverr", help="start of the pslverr flop's name")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    places = read_places(args.def_file)

    # Each input a pattern over all 2^11 values
    variables = ["pwrite"] + [f"paddr[{bit}]" for bit in ADDRESS_BITS]
    size = 1 << len(variables)
    mask = (1 << size) - 1
    value = {}
    for index, name in enumerate(variables):
        pattern = 0
        for row in range(size):
            if row >> index & 1:
                pattern |= 1 << row
        value[name] = pattern

    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cell in cells and pin in cells[cell][1]:
                readers.setdefault(net, []).append(name)

    # Forward through combinational cells while every input is known
    pending = [reader for net in variables for reader in readers.get(net, [])]
    driver = {}
    while pending:
        name = pending.pop()
        cell, pins = instances[name]
        if cell not in cells:
            continue
        outputs, inputs = cells[cell]
        if not outputs or any(pins.get(pin) not in value for pin in inputs if pin in pins):
            continue
        known = {pin: value[pins[pin]] for pin in inputs if pin in pins}
        for pin, function in outputs.items():
            net = pins.get(pin)
            if net is None or net in value:
                continue
            result = eval(to_python(function), {}, {"v": known}) & mask
            value[net] = result
            driver[net] = name
            pending.extend(readers.get(net, []))

    select = 0
    for row in range(size):
        if all(not (row >> (index + 1) & 1) for index in range(len(ADDRESS_BITS))):
            select |= 1 << row
    targets = {
        "write": value["pwrite"],
        "not_write": ~value["pwrite"] & mask,
        "id": select,
        "not_id": ~select & mask,
    }

    flop = next((name for name in instances if name.startswith(args.flop)), None)
    if flop is None or flop not in places:
        sys.exit(f"no placed flop named {args.flop}*")
    fx, fy = places[flop]

    def nearest(kind):
        found = []
        for net, pattern in value.items():
            if pattern != targets[kind]:
                continue
            source = driver.get(net)
            if source is None:
                found.append((10 ** 12, net))
            elif source in places:
                sx, sy = places[source]
                found.append((abs(sx - fx) + abs(sy - fy), net))
        return min(found)[1] if found else None

    nets = {kind: nearest(kind) for kind in targets}
    for kind, net in nets.items():
        print(f"{kind:10s} {net if net else '(none)'}")
    if nets["not_write"] and nets["not_id"]:
        gate, inputs = "or2", [nets["not_write"], nets["not_id"]]
    elif nets["write"] and nets["id"]:
        gate, inputs = "nand2", [nets["write"], nets["id"]]
    else:
        sys.exit("no pair of nets of one polarity for the factor !(pwrite & sel_id)")
    print(f"spare gate {gate} on {' '.join(inputs)}, then and2 with the next state of {flop}")
    with open(args.out, "w") as out:
        out.write("# Generated by eco/eco2_nets.py from release 2.1's routed netlist: do not edit\n")
        out.write(f"set eco2_flop {{{flop}}}\n")
        out.write(f"set eco2_gate {gate}\n")
        out.write("set eco2_inputs [list " + " ".join(f"{{{net}}}" for net in inputs) + "]\n")


if __name__ == "__main__":
    main()
