#!/usr/bin/env python3
"""SLVT share of each stage's DEF, and the threshold swaps between stages.

A cell present in two consecutive stages whose master moved between LVT
and SLVT counts as a swap, one way or the other; a change of drive within
one threshold counts as a resize. Cells that a stage adds or removes are
counted apart. Tap and fill cells are left out, as in slvt_share.py. A
measurement for run records, not a check.
"""

import argparse
import re
import sys

CELL = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    found = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            found[name] = (match.group(1), match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="DEF of each stage, in flow order")
    args = parser.parse_args()

    stages = [(path, components(path)) for path in args.defs]
    print(f"{'stage':40s} {'cells':>7s} {'SLVT':>7s} {'share':>7s} {'to SLVT':>8s} {'to LVT':>7s} {'resized':>8s} {'added':>7s} {'removed':>8s}")
    previous = None
    units = {}
    for path, cells in stages:
        slvt = sum(1 for _, vt in cells.values() if vt == "SL")
        share = 100.0 * slvt / len(cells) if cells else 0.0
        row = f"{path.split('/')[-1]:40s} {len(cells):7d} {slvt:7d} {share:6.2f}%"
        if previous is not None:
            to_slvt = to_lvt = resized = 0
            units = {}
            for name, (base, vt) in cells.items():
                if name not in previous:
                    continue
                old_base, old_vt = previous[name]
                if old_vt == "L" and vt == "SL":
                    to_slvt += 1
                elif old_vt == "SL" and vt == "L":
                    to_lvt += 1
                    unit = name.replace("\\", "").split("/")[0]
                    units[unit] = units.get(unit, 0) + 1
                elif old_base != base:
                    resized += 1
            added = len(set(cells) - set(previous))
            removed = len(set(previous) - set(cells))
            row += f" {to_slvt:8d} {to_lvt:7d} {resized:8d} {added:7d} {removed:8d}"
        print(row)
        if previous is not None and units:
            ranked = sorted(units.items(), key=lambda item: -item[1])[:6]
            print(" " * 41 + "to LVT by unit: " + ", ".join(f"{unit} {count}" for unit, count in ranked))
        previous = cells


if __name__ == "__main__":
    main()
