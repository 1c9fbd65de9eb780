#!/usr/bin/env python3
"""Hold buffers by need, from the tables that through_buffers.tcl writes for
each mode of one corner of a sign-off run. A buffer counts under the worse of
the modes in which a hold path runs through it: needed where the path's slack
less the delay of its hold buffers is negative, margin where it lies between 0
and MARGIN ps, spare where it is MARGIN or more; untimed where no mode times a
path through it. A missing table, a short line or a bad figure fails.

  through_summary.py --margin PS TABLE [TABLE ...]
"""
import argparse
import csv
import sys
from collections import Counter, defaultdict
from pathlib import Path

FIELDS = ["buffer", "cell", "slack", "endpoint", "buffers_on_path", "buffer_delay", "without"]


class InputError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing table {path}")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != FIELDS:
            raise InputError(f"{path}: header is not {' '.join(FIELDS)}")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path}: no rows")
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise InputError(f"{path}:{number}: short or long line")
        if row["slack"] != "untimed":
            try:
                row["without"] = float(row["without"])
            except ValueError:
                raise InputError(f"{path}:{number}: no slack without buffers") from None
    return rows


def endpoint_kind(name):
    if "/" not in name:
        return "output port"
    owner, pin = name.split("/", 1)
    if owner.startswith("u_") and "." not in owner and "$" not in owner:
        return f"{owner} pin"
    return "top register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--margin", type=float, required=True)
    arguments = parser.parse_args()
    try:
        worst = defaultdict(list)
        for table in arguments.tables:
            for row in read(table):
                worst[row["buffer"]].append(row)
    except InputError as error:
        print(f"hold buffers: {error}")
        return 1
    counts = Counter()
    for name, rows in sorted(worst.items()):
        timed = [row for row in rows if row["slack"] != "untimed"]
        if not timed:
            counts[("untimed", "-")] += 1
            continue
        row = min(timed, key=lambda row: row["without"])
        need = "needed" if row["without"] < 0 else "margin" if row["without"] < arguments.margin else "spare"
        counts[(need, endpoint_kind(row["endpoint"]))] += 1
    print(f"{'need':8s} {'endpoint':16s} {'buffers':>7s}")
    for (need, kind), count in sorted(counts.items()):
        print(f"{need:8s} {kind:16s} {count:7d}")
    totals = Counter()
    for (need, _), count in counts.items():
        totals[need] += count
    print("total: " + ", ".join(f"{need} {count}" for need, count in sorted(totals.items())) + f"; {sum(totals.values())} buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
