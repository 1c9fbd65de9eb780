#!/usr/bin/env python3
import argparse
import bisect
import gzip
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def section(text, name, path):
    match = re.search(rf"^{name}\b[^;]*;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match[1]


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text.strip())
    if not match:
        raise InputError(f"layer range '{text}' is not like M2-M7")
    return [f"M{number}" for number in range(int(match[1]), int(match[2]) + 1)]


def signal_layers(settings):
    match = re.search(r"^\s*set\s+signal_layers\s+(\S+)", read_text(settings), re.M)
    if not match:
        raise InputError(f"{settings} sets no signal_layers")
    return layer_range(match[1])


# routing layers of the technology: direction, width and spacing in um
def read_tech(path):
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", read_text(path), re.M | re.S):
        if not re.search(r"^\s*TYPE ROUTING", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        spacing = re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
        if direction and width and spacing:
            layers[name] = (direction[1].lower(), float(width[1]), float(spacing[1]))
    if not layers:
        raise InputError(f"{path} has no routing layer")
    return layers


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_vias(text, scale):
    vias = {}
    body = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for entry in re.split(r"\n\s*- ", "\n" + body[1])[1:] if body else []:
        words = entry.replace(";", " ").split()
        name, shapes = words[0], []
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rects:
            for layer, *box in rects:
                x1, y1, x2, y2 = (int(value) / scale for value in box)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif "+ VIARULE" in entry:
            fields = dict(re.findall(r"\+ (\w+) ([^+;]*)", entry))
            try:
                cut_x, cut_y = (int(value) / scale for value in fields["CUTSIZE"].split())
                gap_x, gap_y = (int(value) / scale for value in fields["CUTSPACING"].split())
                bottom, _, top = fields["LAYERS"].split()
                enclosure = [int(value) / scale for value in fields["ENCLOSURE"].split()]
                rows, columns = (int(value) for value in fields.get("ROWCOL", "1 1").split())
                origin = [int(value) / scale for value in fields.get("ORIGIN", "0 0").split()]
                offset = [int(value) / scale for value in fields.get("OFFSET", "0 0 0 0").split()]
            except (KeyError, ValueError):
                raise InputError(f"via {name} is not a via rule this reader takes") from None
            half_x = (columns * cut_x + (columns - 1) * gap_x) / 2
            half_y = (rows * cut_y + (rows - 1) * gap_y) / 2
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                cx, cy = origin[0] + dx, origin[1] + dy
                shapes.append((layer, cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey))
        else:
            raise InputError(f"via {name} has neither rectangles nor a via rule")
        vias[name] = shapes
    return vias


# wire statements of a routed net: 'LAYER [width] [+ SHAPE x] ( x y ) ( x y ) ... [VIA]'
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_paths(entry):
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", entry)[1:]:
        head = piece.split("(", 1)[0].split()
        if not head:
            continue
        layer = head[0]
        width = int(head[1]) if len(head) > 1 and head[1].isdigit() else None
        points, x, y = [], None, None
        for px, py in POINT.findall(piece.split(" RECT ")[0]):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        tail = piece.rsplit(")", 1)[-1].split()
        via = tail[0] if tail and tail[0] not in ("+", ";") and not tail[0].startswith("+") else None
        yield layer, width, points, via


def read_floorplan(path, sizes, straps=True):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no units or die area")
    scale = float(units[1])
    design = {"path": path, "scale": scale, "die": [int(value) / scale for value in die.groups()], "blocks": {}}

    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                                 section(text, "COMPONENTS", path), re.M):
        if master not in sizes:
            continue
        if orient not in ("N", "S", "FN", "FS"):
            raise InputError(f"{path}: partition {name} is turned ({orient}), which this reader does not take")
        width, height = sizes[master]
        x0, y0 = int(x) / scale, int(y) / scale
        design["blocks"][name] = (x0, y0, x0 + width, y0 + height)
    if not design["blocks"]:
        raise InputError(f"{path} places no partition of {sorted(sizes)}")

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), set()).update((int(start) + index * int(step)) / scale for index in range(int(count)))
    design["tracks"] = {key: sorted(values) for key, values in tracks.items()}

    shapes = []
    body = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S) if straps else None
    vias = read_vias(text, scale) if body else {}
    for entry in re.split(r"\n\s*- ", "\n" + body[1])[1:] if body else []:
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, *sorted((int(x1) / scale, int(x2) / scale)), *sorted((int(y1) / scale, int(y2) / scale))))
        for layer, width, points, via in wire_paths(entry):
            if width is None:
                raise InputError(f"{path}: a special wire on {layer} has no width")
            half = width / scale / 2
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                shapes.append((layer, min(ax, bx) / scale - half, max(ax, bx) / scale + half,
                               min(ay, by) / scale - half, max(ay, by) / scale + half))
            if via:
                if via not in vias:
                    raise InputError(f"{path}: special via {via} is not defined in the DEF")
                px, py = (value / scale for value in points[-1])
                for cut_layer, vx1, vy1, vx2, vy2 in vias[via]:
                    shapes.append((cut_layer, px + vx1, px + vx2, py + vy1, py + vy2))
    design["straps"] = shapes
    return design


def channels(design):
    blocks = sorted(design["blocks"].items(), key=lambda item: item[1][0])
    found = []
    for (west, west_box), (east, east_box) in zip(blocks, blocks[1:]):
        found.append((f"{west}-{east}", (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))))
    last, box = blocks[-1]
    found.append((f"{last}-east", (box[2], box[1], design["die"][2], box[3])))
    for name, (x1, y1, x2, y2) in found:
        if x2 <= x1 or y2 <= y1:
            raise InputError(f"{design['path']}: channel {name} has no area ({x2 - x1:.3f} by {y2 - y1:.3f} um)")
    return found


# free tracks: a track counts when no power shape on its layer comes within
# the spacing of a minimum-width wire on it anywhere along the channel
def capacity(design, tech, layer, box):
    direction, width, spacing = tech[layer]
    x1, y1, x2, y2 = box
    if direction == "vertical":
        across, along, axis = (x1, x2), (y1, y2), "X"
    else:
        across, along, axis = (y1, y2), (x1, x2), "Y"
    positions = [value for value in design["tracks"].get((layer, axis), []) if across[0] < value < across[1]]
    keep = width / 2 + spacing
    blocked = set()
    for shape_layer, sx1, sx2, sy1, sy2 in design["straps"]:
        if shape_layer != layer:
            continue
        low, high, start, end = (sx1, sx2, sy1, sy2) if direction == "vertical" else (sy1, sy2, sx1, sx2)
        if end <= along[0] or start >= along[1]:
            continue
        first = bisect.bisect_right(positions, low - keep)
        last = bisect.bisect_left(positions, high + keep)
        blocked.update(range(first, last))
    return len(positions), len(positions) - len(blocked)


def read_routes(path, wanted):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path} has no units")
    scale = float(units[1])
    nets = {}
    for entry in re.split(r"\n\s*- ", "\n" + section(text, "NETS", path))[1:]:
        name = entry.split(None, 1)[0]
        segments = []
        for layer, _, points, _ in wire_paths(entry):
            if layer not in wanted:
                continue
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ax == bx and ay != by:
                    segments.append((layer, "vertical", ax / scale, min(ay, by) / scale, max(ay, by) / scale))
                elif ay == by and ax != bx:
                    segments.append((layer, "horizontal", ay / scale, min(ax, bx) / scale, max(ax, bx) / scale))
        if segments:
            nets[name] = segments
    if not nets:
        raise InputError(f"{path} has no routed net on {', '.join(wanted)}")
    return nets


def intervals_peak(spans):
    events = sorted([(low, 1) for low, _ in spans] + [(high, -1) for _, high in spans], key=lambda event: (event[0], event[1]))
    peak = count = 0
    for _, step in events:
        count += step
        peak = max(peak, count)
    return peak


# demand: the most nets that cross one cut through the channel, across it for
# the vertical layers and along it for the horizontal ones, a net counted once
def demand(nets, box, layers):
    x1, y1, x2, y2 = box
    spans = {}
    for net, segments in nets.items():
        for layer, direction, position, low, high in segments:
            if layer not in layers:
                continue
            if direction == "vertical" and x1 < position < x2:
                low, high = max(low, y1), min(high, y2)
            elif direction == "horizontal" and y1 < position < y2:
                low, high = max(low, x1), min(high, x2)
            else:
                continue
            if high > low:
                spans.setdefault(net, []).append((low, high))
    merged = []
    for net_spans in spans.values():
        net_spans.sort()
        start, end = net_spans[0]
        for low, high in net_spans[1:]:
            if low > end:
                merged.append((start, end))
                start = low
            end = max(end, high)
        merged.append((start, end))
    return intervals_peak(merged)


def main():
    parser = argparse.ArgumentParser(description="track capacity of the narrowed channels against the base revision's routed demand")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF of the narrowed revision")
    parser.add_argument("--routed", required=True, help="routed DEF of the base revision")
    parser.add_argument("--base-floorplan", help="floorplan DEF of the base revision, for its own capacity")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="partition abstracts")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "top" / "setup.tcl"))
    arguments = parser.parse_args()

    try:
        tech = read_tech(arguments.tech)
        layers = signal_layers(arguments.settings)
        missing = [layer for layer in layers if layer not in tech]
        if missing:
            raise InputError(f"signal layers {missing} have no direction, width and spacing in {arguments.tech}")
        sizes = read_sizes(arguments.lef)
        if not sizes:
            raise InputError("the partition abstracts define no macro")
        narrow = read_floorplan(Path(arguments.floorplan), sizes)
        base = read_floorplan(Path(arguments.base_floorplan), sizes) if arguments.base_floorplan else None
        routed = read_floorplan(Path(arguments.routed), sizes, straps=False)
        narrow_channels, base_channels = channels(narrow), channels(routed)
        if [name for name, _ in narrow_channels] != [name for name, _ in base_channels]:
            raise InputError(f"the revisions' channels differ: {[name for name, _ in base_channels]} "
                             f"and {[name for name, _ in narrow_channels]}")
        nets = read_routes(Path(arguments.routed), layers)
    except InputError as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    print(f"{'channel':<20} {'layer':<6} {'width':>6} {'tracks':>7} {'capacity':>9} {'base':>6} {'demand':>7} {'margin':>7}")
    failures = 0
    for (name, box), (_, base_box) in zip(narrow_channels, base_channels):
        width = box[2] - box[0]
        for direction in ("vertical", "horizontal"):
            group = [layer for layer in layers if tech[layer][0] == direction]
            total_tracks = total_capacity = total_base = 0
            for layer in group:
                tracks, free = capacity(narrow, tech, layer, box)
                base_free = capacity(base, tech, layer, base_box)[1] if base else None
                used = demand(nets, base_box, [layer])
                total_tracks += tracks
                total_capacity += free
                total_base += base_free or 0
                print(f"{name:<20} {layer:<6} {width:>6.2f} {tracks:>7} {free:>9} {base_free if base else '-':>6} {used:>7} {free - used:>7}")
            used = demand(nets, base_box, group)
            margin = total_capacity - used
            passed = total_tracks > 0 and margin >= 0
            failures += not passed
            cut = "across" if direction == "vertical" else "along"
            text = (f"{name} {direction} ({'+'.join(group)}): capacity {total_capacity} of {total_tracks} tracks"
                    + (f" (base {total_base})" if base else "") + f", demand {used} nets across a cut {cut} the channel, margin {margin}")
            if total_tracks == 0:
                text += "; no tracks found, so the channel was not measured"
            print(f"{'PASS' if passed else 'FAIL'}  {text}")
    print(f"{len(narrow_channels) * 2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
