#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from channels import (InputError, ROOT, capacity, channels, demand, read_floorplan, read_routes, read_sizes,  # noqa: E402
                      read_tech, read_text, signal_layers)

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:[^\n]*\n"
                   r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                   r"\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)\n")


def route_adjustment(settings):
    match = re.search(r"^\s*set\s+route_adjustment\s+([\d.]+)", read_text(settings), re.M)
    if not match:
        raise InputError(f"{settings} sets no route_adjustment")
    return float(match[1])


# gcells over the global router's adjusted capacity, by direction and place
def read_congestion(path):
    text = read_text(path)
    entries = [(match[1].lower(), int(match[2]), int(match[3]), int(match[4]),
                (float(match[5]) + float(match[7])) / 2, (float(match[6]) + float(match[8])) / 2)
               for match in ENTRY.finditer(text)]
    stated = text.count("violation type:")
    if stated != len(entries):
        raise InputError(f"{path}: {stated - len(entries)} of {stated} entries are not like the ones this reader takes")
    return entries


def region(x, y, boxes, design):
    for name, (x1, y1, x2, y2) in boxes:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name
    low = min(box[1] for box in design["blocks"].values())
    high = max(box[3] for box in design["blocks"].values())
    if y > high:
        return "north bus channel"
    if y < low:
        return "south bus channel"
    return "over or beside a partition"


def tally(entries, boxes, design):
    edges, overflow = Counter(), Counter()
    for direction, _, _, excess, x, y in entries:
        place = region(x, y, boxes, design)
        edges[(place, direction)] += 1
        overflow[(place, direction)] += excess
    return edges, overflow


def main():
    parser = argparse.ArgumentParser(description="the narrowed top's routed channels against the channel check's prediction")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF of the narrowed revision")
    parser.add_argument("--routed", required=True, help="routed DEF of the narrowed revision")
    parser.add_argument("--congestion", required=True, help="global route congestion report of the narrowed revision")
    parser.add_argument("--base-routed", required=True, help="routed DEF of the base revision, the prediction's demand")
    parser.add_argument("--base-congestion", help="global route congestion report of the base revision, shown beside")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="partition abstracts")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "top" / "setup.tcl"))
    arguments = parser.parse_args()

    try:
        tech = read_tech(arguments.tech)
        layers = signal_layers(arguments.settings)
        adjustment = route_adjustment(arguments.settings)
        missing = [layer for layer in layers if layer not in tech]
        if missing:
            raise InputError(f"signal layers {missing} have no direction, width and spacing in {arguments.tech}")
        sizes = read_sizes(arguments.lef)
        if not sizes:
            raise InputError("the partition abstracts define no macro")
        narrow = read_floorplan(Path(arguments.floorplan), sizes)
        routed = read_floorplan(Path(arguments.routed), sizes, straps=False)
        base = read_floorplan(Path(arguments.base_routed), sizes, straps=False)
        narrow_channels, routed_channels, base_channels = channels(narrow), channels(routed), channels(base)
        if [name for name, _ in narrow_channels] != [name for name, _ in base_channels] or narrow_channels != routed_channels:
            raise InputError("the narrowed floorplan, its routed layout and the base differ in their channels")
        routed_nets = read_routes(Path(arguments.routed), layers)
        base_nets = read_routes(Path(arguments.base_routed), layers)
        entries = read_congestion(arguments.congestion)
        base_entries = read_congestion(arguments.base_congestion) if arguments.base_congestion else None
    except InputError as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    edges, overflow = tally(entries, narrow_channels, narrow)
    base_edges, base_overflow = tally(base_entries or [], base_channels, base)

    share = 1 - adjustment
    print(f"{'channel':<20} {'layer':<6} {'tracks':>7} {'capacity':>9} {'adjusted':>9} {'predicted':>10} {'routed':>7} "
          f"{'margin':>7} {'use':>6} {'over':>5}")
    failures = checks = 0
    for (name, box), (_, base_box) in zip(narrow_channels, base_channels):
        for direction in ("vertical", "horizontal"):
            group = [layer for layer in layers if tech[layer][0] == direction]
            over_layers = []
            for layer in group:
                tracks, free = capacity(narrow, tech, layer, box)
                predicted = demand(base_nets, base_box, [layer])
                used = demand(routed_nets, box, [layer])
                adjusted = int(free * share)
                over = max(0, used - free)
                if over:
                    over_layers.append(layer)
                use = f"{100 * used / free:.0f}%" if free else "-"
                print(f"{name:<20} {layer:<6} {tracks:>7} {free:>9} {adjusted:>9} {predicted:>10} {used:>7} "
                      f"{free - used:>7} {use:>6} {over:>5}")
            total = sum(capacity(narrow, tech, layer, box)[1] for layer in group)
            predicted = demand(base_nets, base_box, group)
            used = demand(routed_nets, box, group)
            reported = edges[(name, direction)]
            held = (predicted <= total) == (used <= total and not reported and not over_layers)
            checks += 1
            failures += not held
            text = (f"{name} {direction} ({'+'.join(group)}): predicted {predicted} of {total} tracks, routed {used}, "
                    f"global route over its adjusted capacity at {reported} gcells ({overflow[(name, direction)]} tracks)")
            if base_entries is not None:
                text += f", base {base_edges[(name, direction)]} ({base_overflow[(name, direction)]} tracks)"
            if over_layers:
                text += f", routed over capacity on {', '.join(over_layers)}"
            print(f"{'PASS' if held else 'FAIL'}  {text}")

    places = [name for name, _ in narrow_channels]
    others = sorted({place for place, _ in list(edges) + list(base_edges) if place not in places})
    for place in others:
        for direction in ("vertical", "horizontal"):
            if edges[(place, direction)] or base_edges[(place, direction)]:
                text = (f"{place} {direction}: global route over its adjusted capacity at {edges[(place, direction)]} "
                        f"gcells ({overflow[(place, direction)]} tracks)")
                if base_entries is not None:
                    text += f", base {base_edges[(place, direction)]} ({base_overflow[(place, direction)]} tracks)"
                print(f"      {text}, not a channel this check judges")
    text = f"{len(entries)} congestion entries read, {sum(overflow.values())} tracks over the adjusted capacity in all"
    if base_entries is not None:
        text += f"; base {len(base_entries)} entries, {sum(base_overflow.values())} tracks"
    print(f"      {text}")
    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
