#!/usr/bin/env python3
"""Map a synthesized ECO patch onto a layout's spare cells and write the edit as Tcl."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FLOP = "DFFHQNx1"
SPARE_FLOP = "SDFHx1"

# A kind that runs short is taken by a larger gate of the same sense with
# inputs joined: NAND2(a, b) is OAI21(a, a, b), NOR2(a, b) is AOI21(a, a, b),
# an inverter is any inverting gate with every input on its one net.
STAND_INS = {
    "NAND2x1": (("OAI21x1", {"A": ("A1", "A2"), "B": ("B",)}), ("OAI22x1", {"A": ("A1", "A2"), "B": ("B1", "B2")})),
    "NOR2x1": (("AOI21x1", {"A": ("A1", "A2"), "B": ("B",)}), ("AOI22x1", {"A": ("A1", "A2"), "B": ("B1", "B2")})),
    "AOI21x1": (("AOI22x1", {"A1": ("A1",), "A2": ("A2",), "B": ("B1", "B2")}),),
    "OAI21x1": (("OAI22x1", {"A1": ("A1",), "A2": ("A2",), "B": ("B1", "B2")}),),
    "INVx1": (("NAND2x1", {"A": ("A", "B")}), ("NOR2x1", {"A": ("A", "B")}),
              ("AOI21x1", {"A": ("A1", "A2", "B")}), ("OAI21x1", {"A": ("A1", "A2", "B")}),
              ("AOI22x1", {"A": ("A1", "A2", "B1", "B2")}), ("OAI22x1", {"A": ("A1", "A2", "B1", "B2")})),
}
ORDER = ("OAI22x1", "AOI22x1", "XOR2x2", "XNOR2x2", "BUFx2", "OAI21x1", "AOI21x1", "NAND2x1", "NOR2x1", "INVx1")
OUTPUTS = {"Y", "QN"}

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def fail(message):
    sys.exit(f"eco: {message}")


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_patch(path):
    text = Path(path).read_text()
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    alias = {bare(left): bare(right) for left, right in ASSIGN.findall(text)}
    cells = []
    for base, flavour, name, body in CELL.findall(text):
        pins = {pin: bare(net) for pin, net in PIN.findall(body) if net.strip()}
        cells.append({"name": bare(name), "kind": base, "flavour": flavour, "pins": pins})
    if not cells:
        fail(f"no cells read from {path}")
    return ports, alias, cells


def read_spares(path):
    spares = defaultdict(list)
    places = {}
    for name, master, x, y in COMPONENT.findall(Path(path).read_text()):
        name = name.replace("\\", "")
        places[name] = (int(x), int(y))
        if name.startswith("spare_") and "_tie_" not in name:
            spares[master.split("_")[0]].append(name)
    if not spares:
        fail(f"no spare cells in {path}")
    return spares, places


def read_connections(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3:
            fail(f"{path}: unreadable line '{line}'")
        table[words[0]] = (words[1], words[2:])
    return table


def shortages(kinds, capacity):
    """Cells of each kind that neither the spares nor their stand-ins hold."""
    free = Counter(capacity)
    short = Counter()
    for kind in ORDER:
        need = kinds[kind]
        own = min(need, free[kind])
        free[kind] -= own
        excess = need - own
        for stand_in, _ in STAND_INS.get(kind, ()):
            taken = min(excess, free[stand_in])
            free[stand_in] -= taken
            excess -= taken
        if excess:
            short[kind] = excess
    return short, free


def fit_kinds(cells, capacity):
    """Move cells of a kind that runs short onto stand-ins; returns the moves."""
    demand = Counter(cell["kind"] for cell in cells if cell["kind"] != FLOP)
    free = Counter(capacity)
    moves = []
    for kind in ORDER:
        need = demand[kind]
        own = min(need, free[kind])
        free[kind] -= own
        excess = need - own
        movable = [cell for cell in cells if cell["kind"] == kind][own:]
        for stand_in, pins in STAND_INS.get(kind, ()):
            while excess and free[stand_in] > 0:
                cell = movable.pop()
                moves.append((cell, stand_in, pins))
                free[stand_in] -= 1
                excess -= 1
        if excess:
            fail(f"{excess} {kind} cells more than the spares hold, with stand-ins; spare counts {dict(capacity)}, "
                 f"patch needs {dict(demand)}")
    for cell, stand_in, pins in moves:
        joined = {}
        for pin, net in cell["pins"].items():
            for new_pin in pins.get(pin, (pin,)):
                joined[new_pin] = net
        cell["stand_in_for"] = cell["kind"]
        cell["kind"] = stand_in
        cell["pins"] = joined
    return moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="base layers' DEF")
    parser.add_argument("--connect", required=True, help="patch ports against the base design")
    parser.add_argument("--flavour", default="R")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--new-cells", action="store_true",
                        help="logic as new cells at estimated places, registers on spare flops")
    arguments = parser.parse_args()

    ports, alias, cells = read_patch(arguments.patch)
    spares, places = read_spares(arguments.def_file)
    connections = read_connections(arguments.connect)

    for port in ports:
        name = re.sub(r"\[\d+\]$", "", port)
        if port not in connections and name not in connections:
            fail(f"patch port {port} has no line in {arguments.connect}")

    for cell in cells:
        if cell["flavour"] != arguments.flavour:
            fail(f"{cell['name']} is {cell['kind']}_{cell['flavour']}, the spares are {arguments.flavour}")
    capacity = Counter({kind: len(names) for kind, names in spares.items()})
    flops = [cell for cell in cells if cell["kind"] == FLOP]
    if len(flops) > capacity[SPARE_FLOP]:
        fail(f"{len(flops)} registers, {capacity[SPARE_FLOP]} spare flops")
    for cell in cells:
        if cell["kind"] not in capacity and cell["kind"] != FLOP:
            fail(f"{cell['name']} is a {cell['kind']}, which no spare is")
    moves = [] if arguments.new_cells else fit_kinds(cells, capacity)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # each net's anchors: base pins that a port line names
    def port_line(net):
        if net in connections:
            return connections[net]
        name = re.sub(r"\[(\d+)\]$", "", net)
        if name in connections:
            kind, words = connections[name]
            bit = re.search(r"\[(\d+)\]$", net).group(1)
            return kind, [word.replace("{bit}", bit) for word in words]
        return None

    anchor = {}
    for port in ports:
        line = port_line(port)
        kind, words = line
        if kind in ("pin", "drives", "loads"):
            instance = words[0].replace("\\", "")
            if instance not in places:
                fail(f"{port}: no instance {instance} in the base DEF")
            anchor[port] = places[instance]
        elif kind == "port":
            anchor[port] = None
        elif kind == "clock":
            anchor[port] = None
        else:
            fail(f"{port}: unknown kind {kind}")

    cell_nets = []
    for cell in cells:
        cell["pins"] = {pin: resolve(net) for pin, net in cell["pins"].items()}
        cell_nets.append(cell["pins"].values())
    members = defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell["pins"].values():
            members[net].append(index)

    def spread(position, pinned):
        for _ in range(200):
            moved = []
            for index, cell in enumerate(cells):
                if index in pinned:
                    moved.append(pinned[index])
                    continue
                points = []
                for pin, net in cell["pins"].items():
                    if pin == "CLK":
                        continue
                    if net in anchor and anchor[net]:
                        points.append(anchor[net])
                    for other in members[net]:
                        if other != index:
                            points.append(position[other])
                if points:
                    moved.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
                else:
                    moved.append(position[index])
            position = moved
        return position

    # places by averaging over neighbours, anchored at the base pins
    known = [places[name] for name in places]
    centre = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known))
    fixed = [p for p in anchor.values() if p]
    if fixed:
        centre = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
    position = [centre for _ in cells]
    for _ in range(200):
        moved = []
        for index, cell in enumerate(cells):
            points = []
            for pin, net in cell["pins"].items():
                if net == resolve("clk") and pin == "CLK":
                    continue
                if net in anchor and anchor[net]:
                    points.append(anchor[net])
                for other in members[net]:
                    if other != index:
                        points.append(position[other])
            if points:
                moved.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
            else:
                moved.append(position[index])
        position = moved

    # nearest free spare of each cell's kind, closest pairs first
    pairs = []
    for index, cell in enumerate(cells):
        if arguments.new_cells and cell["kind"] != FLOP:
            continue
        kind = SPARE_FLOP if cell["kind"] == FLOP else cell["kind"]
        for spare in spares[kind]:
            x, y = places[spare]
            distance = abs(x - position[index][0]) + abs(y - position[index][1])
            pairs.append((distance, index, spare))
    pairs.sort()
    taken = {}
    used = set()
    for distance, index, spare in pairs:
        if index in taken or spare in used:
            continue
        taken[index] = (spare, distance)
        used.add(spare)
    if len(taken) != (len(flops) if arguments.new_cells else len(cells)):
        fail(f"{len(cells) - len(taken)} patch cells found no spare")

    # Moves and swaps among spares of a kind, while they shorten the patch's
    # wires (half-perimeter), so that connected cells come to share clusters.
    fixed = defaultdict(list)
    for port, point in anchor.items():
        if point:
            fixed[resolve(port)].append(point)
    location = {index: places[spare] for index, (spare, _) in taken.items()}
    if arguments.new_cells:
        for index in range(len(cells)):
            if index not in taken:
                location[index] = position[index]
    holder = {spare: index for index, (spare, _) in taken.items()}
    kind_of = {index: (SPARE_FLOP if cell["kind"] == FLOP else cell["kind"]) for index, cell in enumerate(cells)}
    nets_of = defaultdict(set)
    for net, indices in members.items():
        if net == resolve("clk"):
            continue
        for index in indices:
            nets_of[index].add(net)

    def length(net):
        points = [location[index] for index in members[net]] + fixed[net]
        if len(points) < 2:
            return 0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def total():
        return sum(length(net) for net in members if net != resolve("clk"))

    before = total()
    for round_number in range(30):
        if arguments.new_cells and round_number % 5 == 0:
            pinned = {index: location[index] for index in taken}
            position = spread([location[index] for index in range(len(cells))], pinned)
            for index in range(len(cells)):
                if index not in taken:
                    location[index] = position[index]
        improved = False
        for index in sorted(taken):
            spare = taken[index][0]
            best_gain = 0
            best_spare = None
            for candidate in spares[kind_of[index]]:
                if candidate == spare:
                    continue
                other = holder.get(candidate)
                nets = sorted(nets_of[index] | (nets_of[other] if other is not None else set()))
                old = sum(length(net) for net in nets)
                location[index] = places[candidate]
                if other is not None:
                    location[other] = places[spare]
                gain = old - sum(length(net) for net in nets)
                location[index] = places[spare]
                if other is not None:
                    location[other] = places[candidate]
                if gain > best_gain:
                    best_gain = gain
                    best_spare = candidate
            if best_spare:
                other = holder.get(best_spare)
                taken[index] = (best_spare, taken[index][1])
                location[index] = places[best_spare]
                holder[best_spare] = index
                if other is not None:
                    taken[other] = (spare, taken[other][1])
                    location[other] = places[spare]
                    holder[spare] = other
                else:
                    del holder[spare]
                improved = True
        if not improved and not arguments.new_cells:
            break
    after = total()

    # A net with many loads gets a spare buffer in each far cluster that holds
    # two or more of them, so that its driver sees one pin there instead.
    def cluster(spare):
        return spare.split("_")[1]

    free_buffers = [] if arguments.new_cells else [spare for spare in spares.get("BUFx2", []) if spare not in holder]
    buffered = 0
    for net in sorted(members) if free_buffers else []:
        if net == resolve("clk") or net in ports:
            continue
        drivers = [index for index in members[net] if any(
            pin in OUTPUTS and value == net for pin, value in cells[index]["pins"].items())]
        loads = [index for index in members[net] if index not in drivers]
        if len(drivers) != 1 or len(loads) < 6:
            continue
        home = cluster(taken[drivers[0]][0])
        groups = defaultdict(list)
        for index in loads:
            groups[cluster(taken[index][0])].append(index)
        for name, group in sorted(groups.items()):
            if name == home or len(group) < 2 or not free_buffers:
                continue
            cx = sum(location[index][0] for index in group) / len(group)
            cy = sum(location[index][1] for index in group) / len(group)
            spare = min(free_buffers, key=lambda b: abs(places[b][0] - cx) + abs(places[b][1] - cy))
            free_buffers.remove(spare)
            branch = f"{net}_branch{name}"
            for index in group:
                cell = cells[index]
                cell["pins"] = {pin: (branch if value == net and pin not in OUTPUTS else value)
                                for pin, value in cell["pins"].items()}
            cells.append({"name": f"{net}_buffer{name}", "kind": "BUFx2", "flavour": arguments.flavour,
                          "pins": {"A": net, "Y": branch}})
            taken[len(cells) - 1] = (spare, 0)
            holder[spare] = len(cells) - 1
            buffered += 1

    # the edit
    lines = [f"# generated by scripts/eco/assign.py from {arguments.patch} and {arguments.def_file}"]
    for port in sorted(ports):
        kind, words = port_line(port)
        net = resolve(port)
        lines.append(f"eco_port {{{port}}} {ports[port]} {kind} {{{net}}} {' '.join('{' + w + '}' for w in words)}")
    for index, cell in enumerate(cells):
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
        if index in taken:
            lines.append(f"eco_cell {{{taken[index][0]}}} {{{cell['name']}}} {{{pins}}}")
        else:
            x, y = (int(value) for value in location[index])
            lines.append(f"eco_new_cell {{{cell['kind']}_ASAP7_75t_{cell['flavour']}}} {{{cell['name']}}} {{{pins}}} {x} {y}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    kinds = Counter(cell["kind"] for cell in cells)
    report = [f"patch cells {len(cells)}, registers {len(flops)}, buffers added on nets of many loads {buffered}",
              f"stand-ins {len(moves)}: " + ", ".join(f"{k} for {v}" for (k, v), n in
                                                    sorted(Counter((c['kind'], c['stand_in_for']) for c, _, _ in moves).items())
                                                    for _ in [n]) if moves else "stand-ins 0"]
    for kind in sorted(set(capacity) | (set(kinds) - {FLOP})):
        need = kinds[kind] if kind != SPARE_FLOP else len(flops)
        if arguments.new_cells:
            report.append(f"spares {kind} {capacity[kind]} taken {len(flops) if kind == SPARE_FLOP else 0}, "
                          f"new {0 if kind == SPARE_FLOP else kinds[kind]}")
        else:
            report.append(f"spares {kind} {capacity[kind]} taken {need}")
    dbu = 1000.0
    report.append(f"patch wire length (half-perimeter) {before / dbu:.0f} um nearest to the estimates, "
                  f"{after / dbu:.0f} um after moves and swaps")
    lengths = sorted(length(net) for net in members if net != resolve("clk"))
    report.append(f"longest patch nets, um: {', '.join(f'{value / dbu:.0f}' for value in lengths[-5:])}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
