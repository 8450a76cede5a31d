#!/usr/bin/env python3
"""Marks the cells that ECO 1 added on the picture of the ECO layout: a
white ring around each, drawn into the PNG that eco1_picture.tcl wrote of
the die alone."""

import argparse
import math
import sys
from pathlib import Path

from klayout import lay

sys.path.insert(0, str(Path(__file__).parent))
from eco1_windows import sections  # noqa: E402

RING = 0xFFFFFFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("png")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    _, die, base_cells, _ = sections(args.base_def)
    _, _, eco_cells, _ = sections(args.eco_def)
    image = lay.PixelBuffer.read_png(args.png)
    scale_x = image.width() / (die[2] - die[0])
    scale_y = image.height() / (die[3] - die[1])
    added = [cell for name, cell in eco_cells.items() if name not in base_cells and not name.startswith("FILLER")]
    for _, x, y in added:
        px = int((x - die[0]) * scale_x)
        py = image.height() - 1 - int((y - die[1]) * scale_y)
        for radius in (4, 5):
            for step in range(72):
                cx = px + int(round(radius * math.cos(step * math.pi / 36)))
                cy = py + int(round(radius * math.sin(step * math.pi / 36)))
                if 0 <= cx < image.width() and 0 <= cy < image.height():
                    image.set_pixel(cx, cy, RING)
    image.write_png(args.out)
    print(f"marked {len(added)} cells on {args.out}")


if __name__ == "__main__":
    main()
