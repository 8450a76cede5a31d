#!/usr/bin/env python3
"""Map of the spare groups of a DEF, as a PNG for run records.

Macros are drawn grey, LVT groups orange and SLVT groups blue, each group
as the box of its cells grown by 1 um so that it shows at this scale, with
a 15 um ring round its centre. Spares that drive a load are drawn green.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

GROW_UM = 1.0
REACH_UM = 15.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]

    # Spares whose output net reaches another pin
    used = set()
    for block in nets.split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
        for inst, pin in pins:
            if inst.startswith("spare_") and pin == "Y" and len(pins) > 1:
                used.add(inst)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("map")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "lvt", "slvt", "used", "reach"])}
    top.shapes(layers["die"]).insert(db.Box(*die))

    groups = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master.startswith("fakeram"):
            size = {"fakeram_256x128": (16.72, 84.0), "fakeram7_64x256": (33.25, 46.8)}.get(master)
            if size:
                top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(size[0] * units), y + int(size[1] * units)))
            continue
        found = re.match(r"spare_(g\d+)_", name)
        if not found:
            continue
        kind = "slvt" if master.endswith("_SL") and not master.startswith(("SDFH", "TIELO")) else None
        entry = groups.setdefault(found.group(1), {"box": db.Box(), "slvt": False})
        entry["box"] += db.Box(x, y, x + int(0.5 * units), y + int(0.27 * units))
        entry["slvt"] |= kind == "slvt"
        if name in used:
            top.shapes(layers["used"]).insert(db.Box(x, y, x + int(0.5 * units), y + int(0.27 * units)).enlarged(int(GROW_UM * units)))

    for entry in groups.values():
        box = entry["box"].enlarged(int(GROW_UM * units))
        top.shapes(layers["slvt" if entry["slvt"] else "lvt"]).insert(box)
        centre = box.center()
        ring = db.Polygon.ellipse(db.Box(centre.x - int(REACH_UM * units), centre.y - int(REACH_UM * units),
                                         centre.x + int(REACH_UM * units), centre.y + int(REACH_UM * units)), 64)
        top.shapes(layers["reach"]).insert(db.Path(list(ring.each_point_hull()) + [next(ring.each_point_hull())],
                                                   int(0.15 * units)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colours = {"die": 0x000000, "macro": 0x909090, "lvt": 0xe07000, "slvt": 0x0050d0, "used": 0x00a000, "reach": 0xc8c8c8}
    for name, colour in colours.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(colours).index(name)}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name == "die" else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"{len(groups)} groups, {sum(1 for g in groups.values() if g['slvt'])} SLVT, {len(used)} spares in use: {args.out}")


if __name__ == "__main__":
    main()
