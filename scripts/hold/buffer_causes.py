#!/usr/bin/env python3
"""Hold buffers of a layout grouped by the cause of the paths they serve.

Reads the tables that buffer_paths.tcl writes for each mode of the layout's
sign-off run (the endpoints behind each hold buffer, the sign-off clock
arrivals), that run's own timing tables (hold after the buffers, setup), and
the timing tables of a sign-off run on the same flow's layout without the hold
repair (hold before the buffers, and the start of the path that needed them).
Slack is the worst over every mode and corner. A buffer counts under the worst
endpoint behind it. Every figure is in ps. A missing file, a short line, or an
endpoint or start that a table lacks fails.

  buffer_causes.py --signoff OUT --before OUT --margin PS TABLE [TABLE ...] [--rows FILE]
"""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path
from statistics import median


class InputError(Exception):
    pass


def read_rows(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing table {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise InputError(f"{path}: no rows")
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise InputError(f"{path}:{number}: short or long line")
    return rows


def read_clocks(path):
    arrivals = {}
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing table {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: unparsed line")
        arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
    return arrivals


def read_signoff(folder):
    """Worst hold slack and its start, and worst setup slack, of each endpoint."""
    hold, setup = {}, {}
    files = sorted(Path(folder).glob("timing/*/*/sta.tsv"))
    if not files:
        raise InputError(f"{folder}: no timing/MODE/CORNER/sta.tsv")
    for path in files:
        rows = 0
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise InputError(f"{path}:{number}: unparsed slack line")
            slack = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
            rows += 1
            if fields[1] == "min" and (end not in hold or slack < hold[end][0]):
                hold[end] = (slack, start)
            elif fields[1] == "max" and (end not in setup or slack < setup[end]):
                setup[end] = slack
        if rows == 0:
            raise InputError(f"{path}: no slack rows")
    return hold, setup


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def group_name(name):
    return re.sub(r"_(row|col)_", "_*_", re.sub(r"\[\d+\]", "[*]", name))


def cause(kind, start, clocks):
    if instance(start) not in clocks:
        raise InputError(f"no clock arrival for the start {start}")
    if "/" not in start:
        return f"input {group_name(start)}"
    if kind == "macro":
        return "SRAM input, 50 ps hold"
    if kind == "SI":
        return "scan hop"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tables", nargs="+", help="buffer_paths.tcl tables, one a mode")
    parser.add_argument("--signoff", required=True, help="sign-off run of the layout with its hold buffers")
    parser.add_argument("--before", required=True, help="sign-off run of the layout without the hold repair")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair after the tree (ps)")
    parser.add_argument("--rows", help="write one row an endpoint here")
    args = parser.parse_args()
    try:
        report(args)
    except (InputError, ValueError, KeyError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    return 0


def report(args):
    after, setup = read_signoff(args.signoff)
    before, _ = read_signoff(args.before)
    clocks = read_clocks(args.tables[0] + ".clocks")

    # the placement estimate of each endpoint's slack without the buffers, as a check
    endpoints = {}
    buffer_rows = {}
    for spec in args.tables:
        for row in read_rows(spec):
            estimate = float(row["signoff_slack"]) - (float(row["estimate_with"]) - float(row["without_slack"]))
            name = row["endpoint"]
            if name not in endpoints or estimate < endpoints[name]["estimate"]:
                endpoints[name] = dict(row, estimate=estimate)
        for row in read_rows(spec + ".buffers"):
            buffer_rows[row["buffer"]] = row
    for name, row in endpoints.items():
        if "/" not in name:
            raise InputError(f"{name}: an output port endpoint is not classified")
        for table, label in ((after, args.signoff), (before, args.before), (setup, args.signoff)):
            if name not in table:
                raise InputError(f"{label} has no slack for {name}")
        row["after"] = after[name][0]
        row["before"], row["start"] = before[name]
        row["setup"] = setup[name]
        row["cause"] = cause(row["kind"], row["start"], clocks)
        row["launch"] = clocks[instance(row["start"])][0]
        row["capture"], row["capture_late"] = clocks[instance(name)]

    buffers = defaultdict(list)
    for row in endpoints.values():
        for name in row["buffers"].split(","):
            buffers[name].append(row)
    missing = set(buffer_rows) - set(buffers)
    if missing:
        raise InputError(f"buffers with no endpoint row: {sorted(missing)[:5]}")

    groups = defaultdict(list)
    for name, rows in buffers.items():
        worst = min(rows, key=lambda row: row["before"])
        data = any(row["kind"] != "SI" for row in rows)
        groups[("data" if data else "scan", worst["cause"])].append(worst)

    print(f"{len(buffers)} hold buffers, {len(endpoints)} endpoints behind them; repair margin {args.margin:g} ps")
    print("slack in ps, worst / median over the buffers; skew is the capture register's early clock arrival less")
    print("the launch's (an input's is its reference register's), spread its late arrival less its early one")
    print(f"{'paths':6s} {'cause':26s} {'buffers':>7s} {'fail':>5s} {'margin':>6s} {'over':>5s} "
          f"{'skew':>13s} {'spread':>13s} {'hold before':>13s} {'hold after':>13s} {'setup':>15s}")
    totals = defaultdict(int)
    order = sorted(groups.items(), key=lambda item: (item[0][0] != "data", -len(item[1])))
    for (kind, label), rows in order:
        fail = sum(1 for row in rows if row["before"] < 0)
        margin = sum(1 for row in rows if 0 <= row["before"] < args.margin)
        over = len(rows) - fail - margin
        for key, value in (("buffers", len(rows)), ("fail", fail), ("margin", margin), ("over", over)):
            totals[(kind, key)] += value
        skews = [row["capture"] - row["launch"] for row in rows]
        spreads = [row["capture_late"] - row["capture"] for row in rows]
        print(f"{kind:6s} {label:26s} {len(rows):7d} {fail:5d} {margin:6d} {over:5d} "
              f"{min(skews):5.1f} to {max(skews):4.1f} {min(spreads):5.1f} to {max(spreads):4.1f} "
              f"{worst_median(rows, 'before'):>13s} {worst_median(rows, 'after'):>13s} {worst_median(rows, 'setup'):>15s}")
    for kind in ("data", "scan"):
        print(f"{kind:6s} {'all':26s} {totals[(kind, 'buffers')]:7d} {totals[(kind, 'fail')]:5d} "
              f"{totals[(kind, 'margin')]:6d} {totals[(kind, 'over')]:5d}")

    differences = sorted(row["estimate"] - row["before"] for row in endpoints.values())
    agree = sum(1 for row in endpoints.values() if (row["estimate"] < 0) == (row["before"] < 0))
    print(f"placement estimate of the slack before, less the layout without repair: median {median(differences):+.1f}, "
          f"5% {differences[len(differences) // 20]:+.1f}, 95% {differences[-1 - len(differences) // 20]:+.1f} ps; "
          f"same side of zero at {agree} of {len(endpoints)} endpoints")

    if args.rows:
        columns = ["endpoint", "kind", "cause", "start", "launch", "capture", "capture_late", "before", "estimate", "after",
                   "setup", "buffers"]
        with open(args.rows, "w") as handle:
            handle.write("\t".join(columns) + "\n")
            for row in sorted(endpoints.values(), key=lambda row: row["before"]):
                handle.write("\t".join(f"{row[column]:.2f}" if isinstance(row[column], float) else str(row[column])
                                       for column in columns) + "\n")


def worst_median(rows, key):
    values = sorted(row[key] for row in rows)
    return f"{values[0]:+.1f} / {median(values):+.1f}"


if __name__ == "__main__":
    sys.exit(main())
