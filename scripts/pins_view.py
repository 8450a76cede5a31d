#!/usr/bin/env python3
"""Pins view of a routed layout: die area, rows, pins and macros of a DEF."""

import argparse
import re
import sys

HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b")


def pins_view(lines, source, macros):
    header = []
    rows = []
    pins = []
    components = []
    in_pins = False
    in_components = False
    for line in lines:
        if in_components:
            if line.startswith("END COMPONENTS"):
                in_components = False
            else:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and macros.fullmatch(fields[2]):
                    components.append(line)
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif in_pins:
            pins.append(line)
            if line.startswith("END PINS"):
                in_pins = False
        elif line.startswith("PINS "):
            in_pins = True
            pins.append(line)
        elif line.startswith("ROW "):
            rows.append(line)
        elif HEADER.match(line):
            header.append(line)

    # A view without any of its parts would freeze nothing
    names = [line.split()[0] for line in header]
    for needed in ("DESIGN", "UNITS", "DIEAREA"):
        if needed not in names:
            raise SystemExit(f"pins_view: no {needed} line in {source}")
    if not rows:
        raise SystemExit(f"pins_view: no ROW lines in {source}")
    if not pins or not pins[-1].startswith("END PINS"):
        raise SystemExit(f"pins_view: no complete PINS section in {source}")

    # The sign-off's frozen check reads its start as a netlist and stops on
    # one without cells, so the view keeps the macros, which stay in place.
    if not components:
        raise SystemExit(f"pins_view: no component of {macros.pattern} in {source}")

    declared = int(pins[0].split()[1])
    found = sum(1 for line in pins if line.lstrip().startswith("- "))
    if declared != found:
        raise SystemExit(f"pins_view: PINS declares {declared} pins, {found} found in {source}")

    out = [f"# Pins view of {source}, written by scripts/pins_view.py\n"]
    out += header + rows
    out += [f"COMPONENTS {len(components)} ;\n"] + components + ["END COMPONENTS\n"]
    out += pins + ["END DESIGN\n"]
    return out, found, len(rows), len(components)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed layout (DEF)")
    parser.add_argument("--source", help="name of the layout to record in the view (default: the path)")
    parser.add_argument("--macros", default="fakeram.*", help="masters of the components to keep (regular expression)")
    parser.add_argument("-o", "--out", required=True, help="view to write")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    view, pins, rows, macros = pins_view(lines, args.source or args.def_file, re.compile(args.macros))
    with open(args.out, "w") as handle:
        handle.writelines(view)
    print(f"pins_view: {pins} pins, {rows} rows, {macros} macros written to {args.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
