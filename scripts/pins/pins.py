#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing layout {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"{path} has no units, die area or pin section")
    scale = float(units[1])
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section[2])[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or not place:
            raise InputError(f"{path}: pin {name} is not one placed shape")
        if place[3] != "N":
            raise InputError(f"{path}: pin {name} has orientation {place[3]}, which this reader does not turn")
        layer, x1, y1, x2, y2 = layers[0]
        px, py = int(place[1]), int(place[2])
        pins[name] = (layer, (px + int(x1)) / scale, (py + int(y1)) / scale,
                      (px + int(x2)) / scale, (py + int(y2)) / scale)
    if len(pins) == 0:
        raise InputError(f"{path} has no signal pins")
    return pins, [int(value) / scale for value in die.groups()]


def edge(shape, die):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = die
    if abs(x1 - left) < 1e-6:
        return "west"
    if abs(x2 - right) < 1e-6:
        return "east"
    if abs(y1 - bottom) < 1e-6:
        return "south"
    if abs(y2 - top) < 1e-6:
        return "north"
    return "inside"


def table(arguments):
    pins, die = read_def(arguments.layout)
    lines = [f"# die {die[2]:.3f} {die[3]:.3f}"]
    for name in sorted(pins):
        layer, x1, y1, x2, y2 = pins[name]
        lines.append(f"{name}\t{edge(pins[name], die)}\t{layer}\t{x1:.3f}\t{y1:.3f}\t{x2:.3f}\t{y2:.3f}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


# The narrowed revision keeps every west and south pin exactly, has none on
# the north edge, and moves the east pins with the edge, in the same order
# and spacing.
def compare(arguments):
    base, base_die = read_def(arguments.base)
    narrow, narrow_die = read_def(arguments.narrow)
    shift = base_die[2] - narrow_die[2]
    problems = []
    if abs(shift - arguments.shift) > 1e-3:
        problems.append(f"the die narrows by {shift:.3f} um, not {arguments.shift:.3f}")
    if base_die[1] != narrow_die[1] or base_die[3] != narrow_die[3]:
        problems.append("the die height changed")
    if set(base) != set(narrow):
        problems.append(f"pins differ: {sorted(set(base) ^ set(narrow))[:5]}")
    counts = {}
    for name in sorted(set(base) & set(narrow)):
        side = edge(base[name], base_die)
        counts[side] = counts.get(side, 0) + 1
        if edge(narrow[name], narrow_die) != side:
            problems.append(f"{name} moved from the {side} edge to the {edge(narrow[name], narrow_die)} edge")
            continue
        expected = base[name]
        if side == "east":
            expected = (expected[0], expected[1] - shift, expected[2], expected[3] - shift, expected[4])
        elif side not in ("west", "south"):
            problems.append(f"{name} lies on the {side} of the base revision")
        if narrow[name][0] != expected[0] or any(abs(a - b) > 1e-6 for a, b in zip(narrow[name][1:], expected[1:])):
            problems.append(f"{name} ({side}) is at {narrow[name]}, expected {expected}")
    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    print(f"{'FAIL' if problems else 'PASS'}  pins: {summary}; die {base_die[2]:.3f} and {narrow_die[2]:.3f} um wide"
          + (f"; {len(problems)} differences" if problems else "; kept edges unchanged, east pins moved with the edge"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="pin positions of a layout, and the narrowed revision against the base")
    commands = parser.add_subparsers(dest="command", required=True)
    table_parser = commands.add_parser("table", help="write the signal pins of a DEF as a table")
    table_parser.add_argument("layout")
    table_parser.add_argument("out")
    compare_parser = commands.add_parser("compare", help="compare the narrowed revision's pins with the base")
    compare_parser.add_argument("base")
    compare_parser.add_argument("narrow")
    compare_parser.add_argument("--shift", type=float, default=20.0, help="planned loss of width at the east edge, um")
    arguments = parser.parse_args()
    try:
        return table(arguments) if arguments.command == "table" else compare(arguments)
    except InputError as error:
        print(f"FAIL  cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
