#!/usr/bin/env python3
"""Count the distinct 10 um windows that sign-off DRC runs checked clean.

Each argument is the output folder of a sign-off run that included the drc
check. A window counts when its run's drc check passed. The die is cut into
windows of at most 10 um a side, as many as cover it, and each window layout
is placed by the median centre of its layers. With --list each window is
printed as its column and row. With --planned the windows that a run cut
out are listed whether or not its check has finished or passed: a plan of
which seeds to draw, never a result.
"""

import glob
import json
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def windows_of(run, planned=False):
    if not planned:
        report = json.load(open(os.path.join(run, "report.json")))
        status = report["checks"].get("drc", {}).get("status", "not run")
        if status != "pass":
            sys.exit(f"{run}: drc check is '{status}', not pass")
    found = set()
    for path in sorted(glob.glob(os.path.join(run, "drc", "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        columns = math.ceil(die.width() / WINDOW_UM)
        rows = math.ceil(die.height() / WINDOW_UM)
        # Whole cells and wires that cross the window come along, and over a
        # macro only stray shapes sit on some layers, so the window is the
        # median centre of the layers that fill about a window.
        xs, ys = [], []
        for layer in layout.layer_indexes():
            shapes = top.dbbox_per_layer(layer)
            size = (shapes.width(), shapes.height())
            if not shapes.empty() and min(size) >= WINDOW_UM / 2 and max(size) <= 2 * WINDOW_UM:
                xs.append(shapes.center().x)
                ys.append(shapes.center().y)
        if not xs:
            sys.exit(f"{path}: no layer stays near a window")
        column = int(statistics.median(xs) // (die.width() / columns))
        row = int(statistics.median(ys) // (die.height() / rows))
        found.add((column, row))
    files = len(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if len(found) != files:
        sys.exit(f"{run}: {files} window layouts fell into {len(found)} windows")
    if not found:
        sys.exit(f"{run}: no window layouts")
    return found


def main():
    planned = "--planned" in sys.argv
    runs = [arg for arg in sys.argv[1:] if arg not in ("--list", "--planned")]
    if not runs:
        sys.exit("usage: drc_windows.py [--list] [--planned] RUN_FOLDER ...")
    union = set()
    for run in runs:
        found = windows_of(run, planned)
        new = found - union
        union |= found
        print(f"{run}: {len(found)} windows, {len(new)} not seen before")
    print(f"distinct windows {'drawn for checking (not a result)' if planned else 'checked clean'}: {len(union)}")
    if "--list" in sys.argv:
        for column, row in sorted(union):
            print(f"window {column} {row}")


if __name__ == "__main__":
    main()
