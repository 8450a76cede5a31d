#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF, against a limit."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_g\d+_")


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            sys.exit(f"{path}: no COMPONENTS section")
        return [(master, name) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]
    return re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\S+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="percent of cells")
    args = parser.parse_args()

    # Tap and fill cells carry no logic, so they are left out of the count.
    counts = collections.Counter()
    spares = collections.Counter()
    for master, name in masters(args.design):
        found = CELL.search(master)
        if found and not PHYSICAL.match(master):
            counts[found.group(1)] += 1
            if SPARE.match(name.lstrip("\\")):
                spares[found.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"SLVT SHARE FAIL: no standard cells in {args.design}")

    share = 100.0 * counts["SL"] / total
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    print(", ".join(f"{names[vt]} {count}" for vt, count in sorted(counts.items())) + f" of {total} cells")
    # Spare cells are placed cells like any other, so they count on both sides.
    print(f"spare cells counted: {sum(spares.values())}, of them SLVT {spares['SL']}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT SHARE {verdict}: {share:.2f}% against at most {args.limit:g}%")
    return verdict == "FAIL"


if __name__ == "__main__":
    sys.exit(main())
