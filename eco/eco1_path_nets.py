#!/usr/bin/env python3
"""Nets along the worst paths of a sign-off timing report, each marked by
what ECO 1 did to it: a net that the ECO added or connected anew (touched),
one whose wires the router changed though the ECO did not connect it
(moved), or one left as it was."""

import argparse
import re
from pathlib import Path


def pin_nets(def_path):
    text = Path(def_path).read_text()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    connections = {}
    for block in re.split(r";\s*\n", body):
        found = re.match(r"\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", block)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        pins = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
        connections[name] = sorted((inst.replace("\\", ""), pin) for inst, pin in pins)
        for inst, pin in pins:
            key = name if inst == "PIN" else f"{inst.replace(chr(92), '')}/{pin}"
            nets[key] = name
    return nets, connections


def worst_paths(report, count):
    paths = []
    for block in report.split("Startpoint: ")[1:]:
        slack = re.search(r"(-?[0-9.]+)\s+slack", block)
        if slack:
            paths.append((float(slack.group(1)), block))
    return sorted(paths)[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of a sign-off run")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--rerouted", required=True, help="list written by eco1_rerouted.py")
    parser.add_argument("--paths", type=int, default=1)
    args = parser.parse_args()

    nets, after = pin_nets(args.final)
    _, before = pin_nets(args.start)
    rerouted = {line.split()[1].replace("\\", "") for line in Path(args.rerouted).read_text().splitlines() if line.strip()}
    for slack, block in worst_paths(Path(args.report).read_text(), args.paths):
        head = block.splitlines()[0]
        print(f"path {head} slack {slack}")
        seen = set()
        for pin in re.findall(r"[\^v] (\S+) \(", block):
            net = nets.get(pin.replace("\\", ""))
            if net is None or net in seen:
                continue
            seen.add(net)
            if before.get(net) != after.get(net):
                kind = "touched"
            elif net in rerouted:
                kind = "moved"
            else:
                kind = "as before"
            print(f"  {pin:60s} {net:40s} {kind}")


if __name__ == "__main__":
    main()
