#!/usr/bin/env python3
"""Area, leakage and delay of the kit's buffers and delay cells at each corner.

Reads the buffer Liberty files of one threshold flavour, one a corner, and
prints each named cell's area, its leakage (the Liberty's own unit) and the
mean of its rise and fall delay from A, interpolated at one input slew (ps)
and load (fF). A missing file, cell or table fails.

  delay_cells.py --slew PS --load FF --cells NAME,NAME,... LIB [LIB ...]
"""
import argparse
import gzip
import re
import sys
from bisect import bisect_left
from pathlib import Path


class InputError(Exception):
    pass


def read_cells(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing Liberty file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell \((\w+)\)", text)]
    cells = {}
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return cells


def table(body, kind):
    match = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);",
                      body, re.S)
    if not match:
        raise InputError(f"no {kind} table")
    first = [float(value) for value in match.group(1).split(",")]
    second = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return first, second, rows


def interpolate(first, second, rows, x, y):
    def bracket(index, value):
        upper = max(1, min(len(index) - 1, bisect_left(index, value)))
        return upper - 1, upper, (value - index[upper - 1]) / (index[upper] - index[upper - 1])

    i0, i1, fx = bracket(first, x)
    j0, j1, fy = bracket(second, y)
    low = rows[i0][j0] * (1 - fy) + rows[i0][j1] * fy
    high = rows[i1][j0] * (1 - fy) + rows[i1][j1] * fy
    return low * (1 - fx) + high * fx


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slew", type=float, required=True)
    parser.add_argument("--load", type=float, required=True)
    parser.add_argument("--cells", required=True, help="cell names, with commas between them")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    try:
        print(f"{'cell':24s} {'area um2':>9s}" + "".join(f" {Path(lib).name.split('_')[3]:>10s}" for lib in args.libs)
              + "  (delay ps; leakage at the last)")
        libraries = [read_cells(lib) for lib in args.libs]
        for name in args.cells.split(","):
            delays = []
            for path, cells in zip(args.libs, libraries):
                if name not in cells:
                    raise InputError(f"{path} has no {name}")
                body = cells[name]
                rise = interpolate(*table(body, "cell_rise"), args.slew, args.load)
                fall = interpolate(*table(body, "cell_fall"), args.slew, args.load)
                delays.append((rise + fall) / 2)
            area = float(re.search(r"area\s*:\s*([\d.]+)", body).group(1))
            leakage = re.findall(r"leakage_power\s*\(\)\s*\{\s*value\s*:\s*([\d.]+);\s*related_pg_pin\s*:\s*VDD;", body)
            if not leakage:
                raise InputError(f"{name}: no leakage without a condition")
            print(f"{name:24s} {area:9.5f}" + "".join(f" {delay:10.1f}" for delay in delays) + f"  {float(leakage[-1]):.1f}")
    except (InputError, ValueError, AttributeError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
