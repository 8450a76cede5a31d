#!/usr/bin/env python3
"""Marks ECO 1 on the picture of the ECO layout (eco1_picture.tcl, die
alone): a white ring around each added cell, a cyan ring around each flop of
release 1.0 that changed its place in a scan chain, and a yellow line from
driver to load for each scan net that the ECO drew or changed (to a scan
input or to one of its scan buffers).

With --keep FILE it writes instead the names of the nets whose wires the
picture keeps: the scan links that the ECO drew or changed and the clock
nets whose wires it changed."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco1_windows import sections  # noqa: E402

WHITE = 0xFFFFFFFF
CYAN = 0xFF00FFFF
YELLOW = 0xFFFFFF00


def pins(block):
    return re.findall(r"\( (\S+) (\S+) \)", block)


def scan_links(base_nets, eco_nets, eco_cells):
    """(net, driver, sinks) for each changed net that drives a scan input or
    one of the ECO's scan buffers"""
    links = []
    for name, block in eco_nets.items():
        if base_nets.get(name) == block:
            continue
        connections = pins(block.split("+")[0])
        sinks = [inst for inst, pin in connections
                 if (pin == "SI" and eco_cells.get(inst, ("",))[0].startswith("SDFH"))
                 or (pin == "A" and inst.startswith("eco1_scan_buf_"))]
        if not sinks:
            continue
        drivers = [inst for inst, pin in connections if pin in ("QN", "Q", "Y")]
        if len(drivers) != 1:
            sys.exit(f"scan link {name} has {len(drivers)} drivers")
        links.append((name, drivers[0], sinks))
    return links


def clock_nets(base_nets, eco_nets):
    return [name for name, block in eco_nets.items()
            if base_nets.get(name) != block and "+ USE CLOCK" in block]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("png", nargs="?")
    parser.add_argument("-o", "--out")
    parser.add_argument("--keep", help="write the names of the nets that the picture keeps, and stop")
    args = parser.parse_args()

    _, die, base_cells, base_nets = sections(args.base_def)
    _, _, eco_cells, eco_nets = sections(args.eco_def)
    links = scan_links(base_nets, eco_nets, eco_cells)
    clocks = clock_nets(base_nets, eco_nets)
    if args.keep:
        names = sorted({name for name, _, _ in links} | set(clocks))
        Path(args.keep).write_text("".join(name + "\n" for name in names))
        print(f"picture keeps {len(links)} scan links and {len(clocks)} clock nets: {' '.join(sorted(clocks))}")
        return 0
    if not args.png or not args.out:
        sys.exit("a picture and --out are needed")

    from klayout import lay

    image = lay.PixelBuffer.read_png(args.png)
    scale_x = image.width() / (die[2] - die[0])
    scale_y = image.height() / (die[3] - die[1])

    def pixel(x, y):
        return int((x - die[0]) * scale_x), image.height() - 1 - int((y - die[1]) * scale_y)

    def put(px, py, colour):
        if 0 <= px < image.width() and 0 <= py < image.height():
            image.set_pixel(px, py, colour)

    def ring(x, y, colour):
        px, py = pixel(x, y)
        for radius in (6, 7):
            for step in range(96):
                put(px + int(round(radius * math.cos(step * math.pi / 48))),
                    py + int(round(radius * math.sin(step * math.pi / 48))), colour)

    def line(a, b, colour):
        (x0, y0), (x1, y1) = pixel(*a), pixel(*b)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for i in range(steps + 1):
            put(x0 + round((x1 - x0) * i / steps), y0 + round((y1 - y0) * i / steps), colour)

    added = [name for name in eco_cells if name not in base_cells and not name.startswith("FILLER")]
    moved = set()
    for _, driver, sinks in links:
        for inst in [driver] + sinks:
            if inst in base_cells and eco_cells[inst][0].startswith("SDFH"):
                moved.add(inst)
    for _, driver, sinks in links:
        for sink in sinks:
            line(eco_cells[driver][1:], eco_cells[sink][1:], YELLOW)
    for inst in sorted(moved):
        ring(*eco_cells[inst][1:], CYAN)
    for inst in added:
        ring(*eco_cells[inst][1:], WHITE)
    image.write_png(args.out)
    print(f"marked {len(added)} added cells, {len(moved)} flops at changed scan links and {len(links)} scan links on {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
