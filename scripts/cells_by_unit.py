#!/usr/bin/env python3
"""Cells of flat netlists by unit, as an RST table."""

import argparse
import re
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\\?(\S+)\s*\(")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def unit_of(name):
    if "/" not in name:
        return "top-level glue"
    unit = name.split("/")[0]
    if unit.startswith("gen_lane"):
        return "lane " + re.search(r"\[(\d+)\]", unit).group(1)
    if unit.startswith("u_tile_buffer") or unit in ("u_line_buffer", "u_record_buffer"):
        return "SRAM wrappers"
    if unit.startswith("u_rst_"):
        return "reset synchronizers"
    return unit[2:] if unit.startswith("u_") else unit


def count(path):
    units = Counter()
    registers = 0
    for line in Path(path).read_text().splitlines():
        match = CELL.match(line)
        if not match:
            continue
        units[unit_of(match.group(2))] += 1
        if REGISTER.match(match.group(1)):
            registers += 1
    return units, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LABEL=PATH")
    args = parser.parse_args()

    columns = []
    for item in args.netlists:
        label, path = item.split("=", 1)
        columns.append((label, *count(path)))

    names = sorted({name for _, units, _ in columns for name in units},
                   key=lambda name: -max(units[name] for _, units, _ in columns))
    rows = [[name] + [f"{units[name]:,}" for _, units, _ in columns] for name in names]
    rows.append(["total"] + [f"{sum(units.values()):,}" for _, units, _ in columns])
    rows.append(["registers and gates"] + [f"{registers:,}" for _, _, registers in columns])
    header = ["Unit"] + [label for label, _, _ in columns]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
