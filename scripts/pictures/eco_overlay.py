#!/usr/bin/env python3
"""Draw a partition's final DEF as a PNG with an ECO's cells and nets over it.

Standard cells are grey, macros green, unused spare cells dark blue, the spare
flops that the patch took cyan, the patch's new cells red, and the wires of the
patch's nets yellow. Sizes come from the LEF files given.
"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

COLOURS = {
    "cell": (110, 110, 110), "macro": (90, 160, 90), "spare": (40, 60, 150),
    "taken": (0, 220, 230), "new": (235, 40, 40), "wire": (250, 220, 0),
}


def sizes(lefs):
    table, name = {}, None
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                table[name] = (float(words[1]), float(words[3]))
    return table


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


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
    # a spare flop is taken when its D pin has left the cluster's tie net
    tied = set()
    for block in nets.split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if head and re.match(r"spare_\d+_tie_net_", head.group(1)):
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]):
                if pin == "D":
                    tied.add(instance)
    taken = set(re.findall(r"- (spare_\d+_SDFH\S*) ", components)) - tied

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
            sys.exit(f"eco picture: no size for {master}")
        width, tall = table[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left, bottom = int(x) / units, int(y) / units
        if name.startswith("eco_"):
            kind = "new"
        elif name in taken:
            kind = "taken"
        elif name.startswith("spare_"):
            kind = "spare"
        elif width > 5 and tall > 5:
            kind = "macro"
        else:
            kind = "cell"
        placed.append((kind, left, bottom, left + width, bottom + tall))
    order = ("macro", "cell", "spare", "wire", "taken", "new")
    for kind in order[:3]:
        for entry in placed:
            if entry[0] == kind:
                fill(*entry)

    # wires of the patch's nets, as segments between the route's points
    segments = 0
    for block in nets.split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if not head or not head.group(1).startswith("eco_"):
            continue
        for route in re.split(r"\+ ROUTED|NEW", block)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                points.append((x, y))
                last = (x, y)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                fill("wire", min(ax, bx) - 0.15, min(ay, by) - 0.15, max(ax, bx) + 0.15, max(ay, by) + 0.15)
                segments += 1
    for kind in order[4:]:
        for entry in placed:
            if entry[0] == kind:
                fill(*entry)
    if segments == 0:
        sys.exit("eco picture: no routed segment of a net named eco_*")
    write_png(arguments.out, image)
    counts = {kind: sum(1 for entry in placed if entry[0] == kind) for kind in order if kind != "wire"}
    print(f"eco picture: {counts}, {segments} wire segments, {arguments.out}")


if __name__ == "__main__":
    main()
