#!/usr/bin/env python3
"""Nets whose wires differ between the start and the final DEF of the ECO."""

import argparse
import re


def net_wires(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    wires = {}
    for block in re.split(r";\s*\n", text[text.index("\n", start + 1):end]):
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block[2:].split(None, 1)[0]
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", block)
        wires[name] = frozenset(" ".join(part.split()) for part in parts[1:])
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--list", help="file for the names of the changed nets")
    args = parser.parse_args()

    before = net_wires(args.start)
    after = net_wires(args.final)
    changed = sorted(name for name, wires in after.items() if wires and before.get(name) != wires)
    gone = sorted(name for name, wires in before.items() if wires and name not in after)
    print(f"ECO 1 rerouted nets: {len(changed) + len(gone)} ({len(changed)} with new wires, {len(gone)} removed)")
    if args.list:
        with open(args.list, "w") as out:
            for name in changed:
                out.write(f"changed {name}\n")
            for name in gone:
                out.write(f"removed {name}\n")


if __name__ == "__main__":
    main()
