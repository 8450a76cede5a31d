#!/usr/bin/env python3
"""The 10 um windows that ECO 2 drew in: the old and new wires of every net
whose wires changed, found by comparing the ECO's DEF with release 2.1's,
and which of them the DRC runs given have checked clean. Exits 1 while a
window is unchecked."""

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

WINDOW_UM = 10.0


def sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for block in body.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block, re.S)
        if found:
            components[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for block in body.split(";\n"):
        found = re.search(r"-\s+(\S+)", block)
        if found:
            nets[found.group(1)] = block
    return units, die, components, nets


def points(block):
    # a RECT's corners are offsets from the point before it
    block = re.sub(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)", "", block)
    return [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", block)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("runs", nargs="*", help="sign-off output folders with a passing drc check")
    args = parser.parse_args()

    units, die, base_cells, base_nets = sections(args.base_def)
    _, _, eco_cells, eco_nets = sections(args.eco_def)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)

    def window(x, y):
        column = min(columns - 1, int(((x - die[0]) / units) // (width / columns)))
        row = min(rows - 1, int(((y - die[1]) / units) // (height / rows)))
        return column, row

    drawn = set()
    added = [name for name in eco_cells if name not in base_cells and not name.startswith("FILLER")]
    removed = [name for name in base_cells if name not in eco_cells and not name.startswith("FILLER")]
    for name in added:
        drawn.add(window(*eco_cells[name][1:]))
    cell_windows = set(drawn)
    changed = sorted(name for name in set(eco_nets) | set(base_nets) if base_nets.get(name) != eco_nets.get(name))
    for name in changed:
        for block in (base_nets.get(name, ""), eco_nets.get(name, "")):
            if "ROUTED" not in block and "FIXED" not in block:
                continue
            for x, y in points(block[block.find("+ ROUTED") if "+ ROUTED" in block else block.find("+ FIXED"):]):
                drawn.add(window(x, y))
    print(f"ECO 2 cells added {len(added)}, removed {len(removed)} (fillers aside), nets with new wires {len(changed)}")
    print(f"windows of {WINDOW_UM:g} um drawn in by the ECO: {len(drawn)} of {columns * rows}")

    checked = set()
    if args.runs:
        result = subprocess.run([sys.executable, str(Path(__file__).parent.parent / "scripts" / "drc_windows.py"),
                                 "--list", *args.runs], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(result.stdout + result.stderr)
        for line in result.stdout.splitlines():
            found = re.match(r"window (\d+) (\d+)$", line)
            if found:
                checked.add((int(found.group(1)), int(found.group(2))))
    missing = sorted(drawn - checked)
    print(f"windows holding an added cell: {len(cell_windows)}, checked clean: {len(cell_windows & checked)}; "
          "not yet: " + (" ".join(f"({c},{r})" for c, r in sorted(cell_windows - checked)) or "none"))
    print(f"ECO windows checked clean: {len(drawn & checked)} of {len(drawn)}")
    print("ECO windows not yet checked: " + (" ".join(f"({c},{r})" for c, r in missing) or "none"))
    print("ECO windows checked: " + (" ".join(f"({c},{r})" for c, r in sorted(drawn & checked)) or "none"))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
