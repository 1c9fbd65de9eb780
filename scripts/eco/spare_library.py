#!/usr/bin/env python3
"""Write run-time copies of Liberty files that keep only the spare kinds, each
cell's area scaled by a price, so that mapping the patch leans on the kinds
that the spares hold most of."""

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
AREA = re.compile(r"(\n\s*area\s*:\s*)([0-9.eE+-]+)(\s*;?)")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("spare library: unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--price", nargs="+", required=True, help="CELL=FACTOR for each kept cell")
    parser.add_argument("--out", required=True, help="folder")
    arguments = parser.parse_args()

    prices = {}
    for entry in arguments.price:
        cell, factor = entry.split("=")
        prices[cell] = float(factor)
    found = set()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for index, lib in enumerate(arguments.libs):
        text = read(lib)
        matches = list(CELL.finditer(text))
        if not matches:
            continue
        kept = []
        for match in matches:
            name = match.group(1)
            if name not in prices:
                continue
            end = group_end(text, match.end() - 1)
            group = text[match.start():end]
            group, count = AREA.subn(lambda m: f"{m.group(1)}{float(m.group(2)) * prices[name]:.5f}{m.group(3)}", group, 1)
            if count != 1:
                sys.exit(f"spare library: no area for {name} in {lib}")
            kept.append(group)
            found.add(name)
        if not kept:
            continue
        header = text[:matches[0].start()]
        path = out / f"spare_{index}.lib"
        path.write_text(header + "\n".join(kept) + "\n}\n")
        written.append(str(path))
    missing = set(prices) - found
    if missing:
        sys.exit(f"spare library: not found {sorted(missing)}")
    print(" ".join(written))


if __name__ == "__main__":
    main()
