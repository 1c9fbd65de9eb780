#!/usr/bin/env python3
"""Compare the routing of two DEF files layer by layer: the length of the wires
and the number of vias of each layer, and the nets whose routing differs."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def routing(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if "\nNETS" not in text:
        sys.exit(f"layers: {path} has no NETS section")
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    wires, vias, shapes = Counter(), Counter(), {}
    for block in nets.split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        routes = re.split(r"\+ ROUTED|\bNEW\b", block)[1:]
        shapes[head.group(1)] = "".join(sorted(" ".join(route.split()) for route in routes))
        for route in routes:
            words = route.split()
            if not words:
                continue
            layer = words[0]
            points, last = [], None
            for x, y in POINT.findall(route):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                wires[layer] += (abs(ax - bx) + abs(ay - by)) / units
            for via in re.findall(r"\) (\S*[Vv][Ii][Aa]\S*|V\d\S*)", route):
                vias[via.split("_")[0]] += 1
    return wires, vias, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("final")
    arguments = parser.parse_args()
    base_wires, base_vias, base_shapes = routing(arguments.base)
    final_wires, final_vias, final_shapes = routing(arguments.final)
    changed = sum(1 for net in set(base_shapes) | set(final_shapes) if base_shapes.get(net) != final_shapes.get(net))
    print(f"{'layer':8s} {'base um':>12s} {'final um':>12s} {'change um':>10s}")
    for layer in sorted(set(base_wires) | set(final_wires)):
        print(f"{layer:8s} {base_wires[layer]:12.1f} {final_wires[layer]:12.1f} {final_wires[layer] - base_wires[layer]:10.1f}")
    print(f"{'via':8s} {'base':>12s} {'final':>12s} {'change':>10s}")
    for via in sorted(set(base_vias) | set(final_vias)):
        print(f"{via:8s} {base_vias[via]:12d} {final_vias[via]:12d} {final_vias[via] - base_vias[via]:10d}")
    print(f"nets whose routing differs: {changed}")


if __name__ == "__main__":
    main()
