#!/usr/bin/env python3
"""Hold slack by path class, and the drift of each endpoint's hold slack
between two timers or two stages.

A table is either one written by endpoint_slacks.tcl (pin, class, hold and
setup slack in ps) or a sign-off run's folder, read as the worst hold slack of
each endpoint over its modes at one corner (timing/MODE/CORNER/sta.tsv). In a
sign-off table, a register or macro endpoint whose worst path starts at an
input port counts as a port path. Every
figure is in ps. A missing file, an unparsed line or an empty table fails.

  hold_margins.py classes TABLE [TABLE ...]
  hold_margins.py drift BEFORE AFTER [--under PS] [--prefix INSTANCE/]
"""
import argparse
import math
import sys
from pathlib import Path

CLASSES = ("scan", "scan_enable", "data", "macro", "block", "port")
UNITS = {"tsv": 1.0, "signoff": 1000.0}


class InputError(Exception):
    pass


def name_class(pin):
    leaf = pin.rsplit("/", 1)[-1]
    if "/" not in pin:
        return "port"
    if leaf == "SI":
        return "scan"
    if leaf == "SE":
        return "scan_enable"
    if ".u_macro/" in pin or "u_sram" in pin and leaf not in ("D",):
        return "macro"
    if pin.startswith("u_slice") or pin.startswith("u_tracker"):
        return "block" if pin.count("/") == 1 else "data"
    return "data"


def read_flow_table(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in CLASSES:
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
        try:
            hold = float(fields[2])
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}") from None
        slacks[fields[0]] = (fields[1], hold)
    return slacks


def read_signoff(folder, corner):
    slacks = {}
    files = sorted(folder.glob(f"timing/*/{corner}/sta.tsv"))
    if not files:
        raise InputError(f"{folder}: no timing/MODE/{corner}/sta.tsv")
    for path in files:
        rows = 0
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                raise InputError(f"{path}:{number}: unparsed slack line")
            pin = fields[5]
            start = fields[6] if len(fields) > 6 else ""
            try:
                hold = float(fields[4]) * UNITS["signoff"]
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}") from None
            rows += 1
            kind = name_class(pin)
            if start and "/" not in start and kind in ("data", "macro"):
                kind = "port"
            if pin not in slacks or hold < slacks[pin][1]:
                slacks[pin] = (kind, hold)
        if rows == 0:
            raise InputError(f"{path}: no hold slack rows")
    return slacks


def read_table(spec, corner):
    path = Path(spec)
    if path.is_dir():
        table = read_signoff(path, corner)
    elif path.is_file():
        table = read_flow_table(path)
    else:
        raise InputError(f"missing table {spec}")
    if not table:
        raise InputError(f"{spec}: no endpoints")
    return table


def quantile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.floor(share * (len(ordered) - 1))))
    return ordered[index]


def summary(values):
    return (f"{len(values):7,d}  {min(values):8.1f} {quantile(values, 0.01):8.1f} {quantile(values, 0.05):8.1f} "
            f"{quantile(values, 0.5):8.1f}")


HEADER = f"{'class':12s} {'count':>7s}  {'worst':>8s} {'1%':>8s} {'5%':>8s} {'median':>8s}"


def classes(tables, corner):
    for spec in tables:
        table = read_table(spec, corner)
        print(f"hold slack (ps) of {spec}")
        print(HEADER)
        for kind in CLASSES:
            values = [hold for k, hold in table.values() if k == kind]
            if values:
                print(f"{kind:12s} {summary(values)}")
        print(f"{'all':12s} {summary([hold for _, hold in table.values()])}")


def drift(before_spec, after_spec, corner, floor, prefix):
    before = read_table(before_spec, corner)
    after = read_table(after_spec, corner)
    if prefix:
        after = {pin[len(prefix):]: value for pin, value in after.items() if pin.startswith(prefix)}
        if not after:
            raise InputError(f"{after_spec} has no endpoint under {prefix}")
        print(f"endpoints of {after_spec} under {prefix}, with that prefix taken off")
    common = sorted(set(before) & set(after))
    if not common:
        raise InputError(f"{before_spec} and {after_spec} share no endpoint")
    print(f"hold slack drift (ps), {after_spec} less {before_spec}, at {len(common):,} common endpoints"
          f" ({len(before) - len(common):,} and {len(after) - len(common):,} unshared)")
    if floor is not None:
        print(f"only endpoints whose slack before is under {floor} ps")
    print(HEADER)
    for kind in CLASSES:
        values = [after[pin][1] - before[pin][1] for pin in common
                  if before[pin][0] == kind and (floor is None or before[pin][1] < floor)]
        if values:
            print(f"{kind:12s} {summary(values)}")
    values = [after[pin][1] - before[pin][1] for pin in common if floor is None or before[pin][1] < floor]
    if not values:
        raise InputError("no endpoint under the floor")
    print(f"{'all':12s} {summary(values)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--corner", default="FF", help="sign-off corner folder to read (default FF)")
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("classes")
    one.add_argument("tables", nargs="+")
    two = sub.add_parser("drift")
    two.add_argument("before")
    two.add_argument("after")
    two.add_argument("--under", type=float, help="only endpoints whose slack before is under this (ps)")
    two.add_argument("--prefix", help="only AFTER's endpoints under this instance path, which is taken off")
    args = parser.parse_args()
    try:
        if args.command == "classes":
            classes(args.tables, args.corner)
        else:
            drift(args.before, args.after, args.corner, args.under, args.prefix)
    except InputError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
