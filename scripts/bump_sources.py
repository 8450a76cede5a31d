#!/usr/bin/env python3
"""Feed points of the power grid under the chip's bumps, for sign-off.

The specification (Power) places the block under a bump lattice: each rail's
bumps stand BUMP_PITCH apart in x and y, VSS's first column and row at
BUMP_VSS_X and BUMP_VSS_Y, and VDD's half a pitch further in both
directions. Each bump lands on a square pad BUMP_PAD wide, which joins every
M9 strap of its rail that passes under it. This script reads the M9 straps
from a DEF and writes, for each rail, points every STEP um along each strap
where it lies under a pad of that rail, as the sign-off configuration's
feed points (power.sources).

    bump_sources.py DEF --config flow/config.mk -o signoff/sources.toml
    bump_sources.py DEF --config flow/config.mk --check signoff/sources.toml

The lattice comes from the BUMP_* settings of the flow's configuration.
With --check it exits 1 if the file differs from what it would write.

A bump belongs to the block when its centre lies over the core (the rows'
extent). One centred over the die's margin or beyond stands over the edge
of the neighbouring block, and the straps end at the core. Exits 1 if a rail
has no strap under one of the block's bumps, since the chip would then have
a bump that feeds nothing.
"""

import argparse
import math
import re
import sys

STEP = 2.0


def read_settings(path):
    """The BUMP_* settings of a make file, as numbers."""
    settings = {}
    for name, value in re.findall(r"^export\s+(BUMP_\w+)\s*=\s*(\S+)", open(path).read(), re.M):
        settings[name] = float(value)
    for name in ("BUMP_PITCH", "BUMP_VSS_X", "BUMP_VSS_Y", "BUMP_PAD"):
        if name not in settings:
            sys.exit("bump_sources: %s is not set in %s" % (name, path))
    return settings


def read_straps(path):
    """M9 straps as (net, x_centre, y_low, y_high) in um, from SPECIALNETS."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if len(rows) < 2:
        sys.exit("bump_sources: no rows in %s" % path)
    heights = sorted({y for _, y, _, _ in rows})
    core = [min(x for x, _, _, _ in rows) / units, heights[0] / units,
            max(x + count * step for x, _, count, step in rows) / units,
            (heights[-1] + heights[1] - heights[0]) / units]
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        sys.exit("bump_sources: no SPECIALNETS in %s" % path)
    straps = []
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 != x1:
                sys.exit("bump_sources: M9 strap of %s is not vertical at (%d, %d)" % (net, x0, y0))
            straps.append((net, x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    return core, straps


def lattice(start, pitch, low, high):
    """Centres start + k * pitch within [low, high]."""
    first = math.ceil((low - start) / pitch)
    last = math.floor((high - start) / pitch)
    return [start + k * pitch for k in range(first, last + 1)]


def points(core, straps, net, x0, y0, pitch, pad):
    found = []
    bumps = 0
    for bx in lattice(x0, pitch, core[0], core[2]):
        for by in lattice(y0, pitch, core[1], core[3]):
            bumps += 1
            under = [s for s in straps if s[0] == net and abs(s[1] - bx) <= pad / 2]
            if not under:
                sys.exit("bump_sources: no %s strap under the bump at (%.1f, %.1f)" % (net, bx, by))
            for _, x, low, high in under:
                top = min(high, by + pad / 2)
                bottom = max(low, by - pad / 2)
                if top < bottom:
                    continue
                count = int(math.ceil((top - bottom) / STEP))
                for k in range(count + 1):
                    found.append((x, bottom + (top - bottom) * k / max(count, 1)))
    return bumps, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the flow's configuration, for BUMP_*")
    parser.add_argument("-o", "--output")
    parser.add_argument("--check")
    args = parser.parse_args()

    settings = read_settings(args.config)
    args.pitch, args.vss_x, args.vss_y, args.pad = (
        settings[name] for name in ("BUMP_PITCH", "BUMP_VSS_X", "BUMP_VSS_Y", "BUMP_PAD"))
    core, straps = read_straps(args.def_file)
    lines = [
        "# Feed points of the power grid under the chip's bumps (specification, Power).",
        "# Generated by scripts/bump_sources.py from the floorplan's M9 straps: do not edit.",
        "# Each rail's bumps are %g um apart, VSS from (%g, %g) and VDD half a pitch"
        % (args.pitch, args.vss_x, args.vss_y),
        "# further in x and y; each %g um pad feeds the straps of its rail under it," % args.pad,
        "# at points every %g um or less along them." % STEP,
        "[power]",
    ]
    half = args.pitch / 2
    for net, x0, y0 in (("VDD", args.vss_x + half, args.vss_y + half), ("VSS", args.vss_x, args.vss_y)):
        bumps, found = points(core, straps, net, x0, y0, args.pitch, args.pad)
        if not found:
            sys.exit("bump_sources: no feed point on %s" % net)
        lines.append("# %s: %d bumps over the core, %d points" % (net, bumps, len(found)))
        lines.append("sources.%s = [" % net)
        lines += ['  ["M9", %.3f, %.3f],' % point for point in found]
        lines.append("]")
    text = "\n".join(lines) + "\n"

    if args.check:
        if open(args.check).read() != text:
            print("bump_sources: %s is not current; run make sources" % args.check)
            return 1
        print("bump_sources: %s is current" % args.check)
        return 0
    if args.output:
        open(args.output, "w").write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
