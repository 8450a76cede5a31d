#!/usr/bin/env python3
"""Nets and layers whose wires differ between release 2.1's DEF and ECO 2's.

Every net whose wire changed is listed. A net that the ECO did not touch
(its connections are the same) is given the touched net whose new wire
comes nearest to its changed part, as the reason that it moved. The layers
of the changed wires and vias, on either side, are the masks that the chip
must make again. This is a measurement for the ECO's record, not a check.
"""

import argparse
import glob
import math
import os
import re

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7_tech_1x_201209.lef")


def via_layers(def_text):
    """Layers of each via: the technology's own and the DEF's generated ones."""
    layers = {}
    paths = [TECH_LEF] if os.path.exists(TECH_LEF) else glob.glob(os.path.dirname(TECH_LEF) + "/*tech*.lef")
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.S | re.M):
            layers[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M)))
    start = def_text.find("\nVIAS ")
    if start >= 0:
        section = def_text[start:def_text.index("\nEND VIAS", start)]
        for block in section.split(";"):
            name = re.search(r"-\s+(\S+)", block)
            if not name:
                continue
            found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", block)
            if found:
                layers[name.group(1)] = sorted(found.groups())
            else:
                layers[name.group(1)] = sorted(set(re.findall(r"RECT\s+(\S+)", block)))
    return layers


def net_wires(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    wires = {}
    for block in re.split(r";\s*\n", text[text.index("\n", start + 1):end]):
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block[2:].split(None, 1)[0].replace("\\", "")
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", block)
        wires[name] = frozenset(" ".join(part.split()) for part in parts[1:])
    return wires


def points(element):
    found = []
    last = [0, 0]
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        found.append(tuple(last))
    return found


def layers_of(element, vias):
    tokens = element.split()
    found = {tokens[0]} if tokens else set()
    for token in tokens[1:]:
        if token in vias:
            found.update(vias[token])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="release 2.1's final DEF")
    parser.add_argument("final", help="ECO 2's final DEF")
    parser.add_argument("--touched", required=True, help="nets whose connections the ECO changed")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    start_text = open(args.start).read()
    final_text = open(args.final).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", final_text).group(1))
    vias = via_layers(start_text)
    vias.update(via_layers(final_text))
    before = net_wires(start_text)
    after = net_wires(final_text)
    touched = {line.strip().replace("\\", "") for line in open(args.touched) if line.strip()}

    changed = sorted(name for name in set(before) | set(after) if before.get(name, frozenset()) != after.get(name, frozenset()))
    masks = set()
    new_points = {}
    for name in changed:
        old = before.get(name, frozenset())
        new = after.get(name, frozenset())
        for element in old ^ new:
            masks |= layers_of(element, vias)
        if name in touched:
            new_points[name] = [(point, element.split()[0]) for element in new - old for point in points(element)]

    lines = []
    untouched = 0
    for name in changed:
        if name in touched:
            lines.append(f"rerouted {name}: touched by the ECO")
            continue
        untouched += 1
        moved = [point for element in before.get(name, frozenset()) ^ after.get(name, frozenset()) for point in points(element)]
        best = None
        for other, placed in new_points.items():
            for point, layer in placed:
                for mine in moved:
                    distance = math.dist(point, mine)
                    if best is None or distance < best[0]:
                        best = (distance, other, layer, point)
        if best:
            distance, other, layer, point = best
            lines.append(f"rerouted {name}: not touched; moved for the new wire of {other} on {layer} at "
                         f"({point[0] / units:.3f}, {point[1] / units:.3f}), {distance / units:.2f} um from its changed part")
        else:
            lines.append(f"rerouted {name}: not touched; no touched wire near it")
    missing = sorted(name for name in touched if name not in changed and (before.get(name) or after.get(name)))
    for name in missing:
        lines.append(f"kept {name}: touched, wire unchanged")
    order = {f"M{index}": index * 2 for index in range(1, 10)}
    order.update({f"V{index}": index * 2 + 1 for index in range(0, 10)})
    mask_list = sorted(masks, key=lambda layer: order.get(layer, 99))
    summary = [
        f"ECO 2 rerouted nets: {len(changed)} ({len(changed) - untouched} touched, {untouched} not touched)",
        f"ECO 2 changed layers: {' '.join(mask_list) if mask_list else 'none'}",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(summary + lines) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
