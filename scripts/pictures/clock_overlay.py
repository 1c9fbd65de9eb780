#!/usr/bin/env python3
"""Draw a partition's final DEF as a PNG with its clock tree over it.

Standard cells are grey, macros green, clock tree buffers and delay cells
orange, the wires of clock nets yellow, and each SRAM's own clock buffer, its
delay cells and its wires red. Sizes come from the LEF files given.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_overlay import sizes, write_png  # noqa: E402

COLOURS = {
    "cell": (110, 110, 110), "macro": (90, 160, 90), "tree": (245, 140, 20),
    "wire": (250, 220, 0), "memory": (235, 40, 40),
}
MEMORY = re.compile(r".+\.u_macro_clock(_pad\d+)?(_net)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    scale = arguments.width / (x2 - x1)
    height = int((y2 - y1) * scale) + 1
    image = np.zeros((height, arguments.width, 3), dtype=np.uint8)
    table = sizes(arguments.lef)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]

    # cells that drive a clock net
    clock_nets = {}
    for block in nets.split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if head and "+ USE CLOCK" in block:
            clock_nets[head.group(1)] = block
    drivers = set()
    for block in clock_nets.values():
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]):
            if pin in ("Y", "GCLK"):
                drivers.add(instance)

    def fill(kind, left, bottom, right, top):
        columns = slice(max(0, int((left - x1) * scale)), max(1, int((right - x1) * scale) + 1))
        rows = slice(max(0, height - 1 - int((top - y1) * scale)), max(1, height - int((bottom - y1) * scale)))
        image[rows, columns] = COLOURS[kind]

    placed = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in table:
            sys.exit(f"clock picture: no size for {master}")
        width, tall = table[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left, bottom = int(x) / units, int(y) / units
        if MEMORY.match(name):
            kind = "memory"
        elif name in drivers:
            kind = "tree"
        elif width > 5 and tall > 5:
            kind = "macro"
        else:
            kind = "cell"
        placed.append((kind, left, bottom, left + width, bottom + tall))
    for kind in ("macro", "cell"):
        for entry in placed:
            if entry[0] == kind:
                fill(*entry)

    segments = {"wire": 0, "memory": 0}
    for kind in ("wire", "memory"):
        for name, block in clock_nets.items():
            if (kind == "memory") != bool(MEMORY.match(name)):
                continue
            for route in re.split(r"\+ ROUTED|NEW", block)[1:]:
                points, last = [], None
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route):
                    x = last[0] if x == "*" else int(x) / units
                    y = last[1] if y == "*" else int(y) / units
                    points.append((x, y))
                    last = (x, y)
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    fill(kind, min(ax, bx) - 0.2, min(ay, by) - 0.2, max(ax, bx) + 0.2, max(ay, by) + 0.2)
                    segments[kind] += 1
        if kind == "wire":
            for entry in placed:
                if entry[0] == "tree":
                    fill(*entry)
    for entry in placed:
        if entry[0] == "memory":
            fill(*entry)
    counts = {kind: sum(1 for entry in placed if entry[0] == kind) for kind in ("tree", "memory")}
    if counts["tree"] == 0 or counts["memory"] == 0 or segments["memory"] == 0:
        sys.exit(f"clock picture: no clock tree or memory clock found ({counts}, {segments})")
    write_png(arguments.out, image)
    print(f"clock picture: {counts['tree']} tree cells, {counts['memory']} memory clock cells, "
          f"{segments['wire']} tree and {segments['memory']} memory clock wire segments, {arguments.out}")


if __name__ == "__main__":
    main()
