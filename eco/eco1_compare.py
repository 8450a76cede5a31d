#!/usr/bin/env python3
"""Before-and-after table of two sign-off reports (release 1.0 and ECO 1),
as reStructuredText, for the run record. Each slack that changed is then
named by its worst path in each run: the path of least slack in the
run's timing report of that mode, corner and check (timing/MODE/CORNER/
setup.rpt or hold.rpt beside report.json)."""

import json
import os
import re
import sys

ROWS = [
    ("setup_slack_func_SS_ns", "Setup, func, SS (ps)", 1000),
    ("setup_slack_func_TT_ns", "Setup, func, TT (ps)", 1000),
    ("setup_slack_func_FF_ns", "Setup, func, FF (ps)", 1000),
    ("setup_slack_shift_SS_ns", "Setup, shift, SS (ps)", 1000),
    ("setup_slack_shift_FF_ns", "Setup, shift, FF (ps)", 1000),
    ("hold_slack_func_SS_ns", "Hold, func, SS (ps)", 1000),
    ("hold_slack_func_TT_ns", "Hold, func, TT (ps)", 1000),
    ("hold_slack_func_FF_ns", "Hold, func, FF (ps)", 1000),
    ("hold_slack_shift_SS_ns", "Hold, shift, SS (ps)", 1000),
    ("hold_slack_shift_FF_ns", "Hold, shift, FF (ps)", 1000),
    ("placed_cells", "Placed cells", 1),
    ("synth_cells", "Synthesized cells", 1),
    ("cell_area_um2", "Cell area (um2)", 1),
    ("wire_length_um", "Wire (um)", 1),
    ("ir_drop_pct", "IR drop, worst rail (%)", 1),
    ("power_mw", "Power, workload (mW)", 1),
    ("clock_skew_ns", "Clock skew at the registers (ps)", 1000),
    ("port_skew_ns", "Port skew (ps)", 1000),
]


def worst_path(report, key):
    check, mode, corner = re.match(r"(setup|hold)_slack_(\w+)_(\w+)_ns$", key).groups()
    path = os.path.join(os.path.dirname(report), "timing", mode, corner, f"{check}.rpt")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    best = None
    for block in open(path).read().split("Startpoint:")[1:]:
        start = block.split("\n")[0].split(" (")[0].strip()
        end = re.search(r"Endpoint:\s*(\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not end or not slack:
            sys.exit(f"{path}: a path without endpoint or slack")
        if best is None or float(slack.group(1)) < best[0]:
            best = (float(slack.group(1)), start, end.group(1))
    if best is None:
        sys.exit(f"{path}: no path")
    return best


def main():
    before = json.load(open(sys.argv[1]))["figures"]
    after = json.load(open(sys.argv[2]))["figures"]
    lines = [("Figure", "Release 1.0", "ECO 1", "Change")]
    changed = []
    for key, label, scale in ROWS:
        if key not in before or key not in after:
            sys.exit(f"figure {key} missing from a report")
        a, b = before[key] * scale, after[key] * scale
        digits = 0 if float(a).is_integer() and float(b).is_integer() else (2 if abs(a) < 10 else 1)
        lines.append((label, f"{a:,.{digits}f}", f"{b:,.{digits}f}", f"{b - a:+,.{digits}f}"))
        if "_slack_" in key and round(b - a, digits) != 0:
            changed.append((label, key))
    widths = [max(len(row[i]) for row in lines) for i in range(4)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(lines):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    if changed:
        print()
        print("Worst paths of the slacks that changed (slack in the report, ps):")
        print()
    for label, key in changed:
        for run, report in (("release 1.0", sys.argv[1]), ("ECO 1", sys.argv[2])):
            slack, start, end = worst_path(report, key)
            print(f"* {label}, {run}: ``{start}`` to ``{end}``, {slack * 1000:.1f}")


if __name__ == "__main__":
    main()
