#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import (InputError, core_box, footprint, kit_lefs, pin_side, read_def, read_lef,  # noqa: E402
                           read_sites, transform_side)

# targets by level
TARGETS = {
    "slice": {
        "utilization_pct": 53.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": {0: "clk", 1: "clk", 2: "clk", 3: "clk"},
        "pins": [("upd_*", "N"), ("rel_pulse*", "N"), ("res_*", "S"), ("clk", "S-mid")],
    },
    "tracker": {
        "utilization_pct": 54.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "reg_clk"},
        "pins": [("ingest_*", "W"), ("survivor_*", "W"), ("reg_clk", "S"), ("reg_rst_n", "S"), ("reg_*", "S"),
                 ("upd_*", "N-east"), ("rel_pulse*", "N"), ("rebuilt_left", "S"), ("row_left*", "S"), ("clk", "S-mid")],
    },
    "top": {
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains": {21: "clk", 22: "clk", 23: "clk", 24: "clk"},
        "pins": [("ingest_*", "W"), ("survivor_*", "W"), ("result_*", "E-south"), ("clk", "S-corner"),
                 ("rst_n", "S-corner"), ("reg_*", "S-west"), ("scan_*", "S-west"), ("*", "not-N")],
        "channel_um": {"base": 15.0, "narrowed": 10.0},
        "east_channel_um": 10.0,
    },
}
SLVT_MAX_PCT = 25.0
UTILIZATION_TOLERANCE_PCT = 1.0
EDGE_TOLERANCE_UM = 1.0
CORNER_UM = 25.0
WEST_PART_UM = 200.0
RESULT_LAYERS = {"M4", "M6"}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|[./])meta(_reg)?(\[\d+\])?(\$_\w+)?$")


class Report:
    def __init__(self, level, pending):
        self.level, self.pending, self.results = level, pending, []

    def add(self, name, passed, text):
        key = f"floorplan/{self.level}/{name}"
        if key in self.pending and passed:
            passed, text = False, f"{text}; passes, so its row in the pending list must be removed"
        elif key in self.pending:
            self.results.append((name, None))
            print(f"OPEN  {name}: {text} (pending: {self.pending[key]})")
            return
        self.results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    def run(self, name, function, *args):
        try:
            function(self, *args)
        except InputError as error:
            self.add(name, False, f"cannot run: {error}")
        except Exception as error:  # a crash fails the check, never passes it
            self.add(name, False, f"cannot run: {type(error).__name__}: {error}")

    @property
    def failed(self):
        return sum(passed is False for _, passed in self.results)

    def closing(self):
        opened = sum(passed is None for _, passed in self.results)
        if opened:
            print(f"{opened} open on the pending list")
        print(f"{sum(passed is True for _, passed in self.results)} passed, {self.failed} failed")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"unexpected layer name {name}")
    return int(match[1])


def std_cells(design, masters):
    cells = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise InputError(f"no LEF for master {component.master} of {component.name}")
        if not master.is_block and not master.is_physical:
            cells.append((component, master))
    return cells


def blocks(design, masters):
    return [(component, masters[component.master]) for component in design.components.values()
            if component.master in masters and masters[component.master].is_block]


# utilization of the floorplan: cells and macros over the core, with each flop
# counted at the size of the scan flop that replaces it after the floorplan
def check_utilization(report, floorplan, placed, masters, sites, target, setting):
    core = core_box(floorplan, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(master.area for _, master in blocks(floorplan, masters))
    cell_area = 0.0
    for component, master in std_cells(floorplan, masters):
        swapped = placed.components.get(component.name)
        cell_area += masters[swapped.master].area if swapped else master.area
    if cell_area == 0:
        raise InputError("the floorplan holds no standard cells")
    percent = 100.0 * (cell_area + macro_area) / core_area
    problems = []
    if abs(percent - target) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"{percent:.1f}% is off the target {target:g}% by more than {UTILIZATION_TOLERANCE_PCT:g}")
    if setting is None:
        problems.append("the flow settings give no utilization")
    elif abs(100.0 * setting - target) > 1e-6:
        problems.append(f"the flow sizes the core for {100.0 * setting:g}%")
    report.add("utilization", not problems, f"{percent:.1f}% (target {target:g}%); cells {cell_area:.0f} um2, "
               f"macros {macro_area:.0f} um2, core {core_area:.0f} um2" + (f"; {'; '.join(problems)}" if problems else ""))


def check_placed_utilization(report, placed, masters, sites):
    core = core_box(placed, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(master.area for _, master in blocks(placed, masters))
    cell_area = sum(master.area for _, master in std_cells(placed, masters))
    unplaced = [component.name for component, _ in std_cells(placed, masters) if component.status == "UNPLACED"]
    report.add("placed", not unplaced, f"{100.0 * (cell_area + macro_area) / core_area:.1f}% after placement"
               + (f"; {len(unplaced)} cells unplaced, e.g. {unplaced[0]}" if unplaced else ""))


# channels between partitions at the top
def check_channels(report, placed, masters, limit, east_limit):
    parts = sorted((footprint(component, master), component.name) for component, master in blocks(placed, masters)
                   if component.master.startswith("ppe_"))
    if len(parts) < 2:
        raise InputError("fewer than two partitions are placed")
    widths, problems = [], []
    for (left, left_name), (right, right_name) in zip(parts, parts[1:]):
        width = right[0] - left[2]
        widths.append(width)
        if width > limit + 1e-6 or width < 0:
            problems.append(f"{left_name} to {right_name} {width:.2f} um")
    east = placed.die[2] - parts[-1][0][2]
    if east > east_limit + 1e-6:
        problems.append(f"east channel {east:.2f} um")
    north = placed.die[3] - max(box[3] for box, _ in parts)
    south = min(box[1] for box, _ in parts) - placed.die[1]
    report.add("channels", not problems,
               f"between partitions {', '.join(f'{w:.2f}' for w in widths)} um (at most {limit:g}), east {east:.2f} um "
               f"(at most {east_limit:g}), north {north:.2f} um, south {south:.2f} um"
               + (f"; too wide or overlapping: {'; '.join(problems)}" if problems else ""))


# pin sides
def edge_of(pin, die):
    distances = {"W": pin.x - die[0], "E": die[2] - pin.x, "S": pin.y - die[1], "N": die[3] - pin.y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else None


def pin_rule_holds(rule, pin, side, die):
    width, height = die[2] - die[0], die[3] - die[1]
    if rule == "not-N":
        return side in ("W", "E", "S")
    if rule == "S-mid":
        return side == "S" and abs(pin.x - (die[0] + die[2]) / 2) <= 0.1 * width
    if rule == "S-corner":
        return side == "S" and pin.x - die[0] <= CORNER_UM
    if rule == "S-west":
        return side == "S" and pin.x - die[0] <= WEST_PART_UM
    if rule == "N-east":
        return side == "N" and pin.x >= die[0] + width / 2
    if rule == "E-south":
        return side == "E" and pin.y <= die[1] + height / 2 and bool(set(pin.layers) <= RESULT_LAYERS)
    return side == rule


def check_pin_sides(report, placed, rules):
    wrong, unplaced, counted = [], [], Counter()
    for pin in placed.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin.name)
        rule = next((rule for pattern, rule in rules if fnmatch.fnmatchcase(base, pattern)), None)
        if pin.x is None:
            unplaced.append(pin.name)
            continue
        side = edge_of(pin, placed.die)
        if side is None:
            wrong.append(f"{pin.name} is off the edge")
        elif rule and not pin_rule_holds(rule, pin, side, placed.die):
            wrong.append(f"{pin.name} on {side} {'/'.join(pin.layers)} at ({pin.x:.1f}, {pin.y:.1f}), wants {rule}")
        counted[side] += 1
    problems = wrong + [f"{name} unplaced" for name in unplaced]
    report.add("pin_sides", not problems, f"{sum(counted.values())} pins placed ({dict(sorted(counted.items()))})"
               + (f"; {len(problems)} wrong: {'; '.join(problems[:8])}" if problems else ""))


# macros
def check_slice_macros(report, placed, masters, sites):
    core = core_box(placed, sites)
    middle = (core[0] + core[2]) / 2
    macros = [(component, master) for component, master in blocks(placed, masters) if component.master.startswith("fakeram7_")]
    if len(macros) != 8:
        raise InputError(f"expected 8 macros, found {len(macros)}")
    problems, rows = [], defaultdict(list)
    for component, master in macros:
        box = footprint(component, master)
        column = "W" if (box[0] + box[2]) / 2 < middle else "E"
        facing = transform_side(pin_side(master) or "?", component.orient) if pin_side(master) else None
        wanted = "E" if column == "W" else "W"
        if facing != wanted:
            problems.append(f"{component.name} in the {column} column has its pins on {facing}, wants {wanted}")
        edge_gap = box[0] - core[0] if column == "W" else core[2] - box[2]
        if edge_gap > 2.0:
            problems.append(f"{component.name} stands {edge_gap:.1f} um from the {column} core edge")
        rows[round(box[1], 1)].append((column, component.name))
    for row, members in rows.items():
        if sorted(column for column, _ in members) != ["E", "W"]:
            problems.append(f"row at y={row} holds {[name for _, name in members]}")
    banks = []
    for row in sorted(rows):
        numbers = {int(match[1]) for _, name in rows[row] if (match := re.search(r"bank\D{0,2}(\d+)", name, re.I))}
        if len(numbers) != 1:
            problems.append(f"row at y={row} does not hold one bank by name: {[name for _, name in rows[row]]}")
        banks.append(min(numbers, default=-1))
    ordered = banks in (list(range(len(banks))), list(range(len(banks)))[::-1])
    if not ordered:
        problems.append(f"banks by row from the south are {banks}, want 0 to 3 in order")
    report.add("macros", not problems, f"{len(macros)} macros in {len(rows)} rows, banks from the south {banks}"
               + (f"; {'; '.join(problems)}" if problems else ""))


def check_tracker_macros(report, placed, masters, sites):
    core = core_box(placed, sites)
    macros = [(component, master) for component, master in blocks(placed, masters) if component.master.startswith("fakeram7_")]
    problems, seen = [], Counter(component.master for component, _ in macros)
    if seen != Counter({"fakeram7_64x256": 2, "fakeram7_256x32": 1}):
        raise InputError(f"expected two 64x256 and one 256x32, found {dict(seen)}")
    for component, master in macros:
        box = footprint(component, master)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if component.master == "fakeram7_64x256" and not (centre[0] > (core[0] + core[2]) / 2 and centre[1] > (core[1] + core[3]) / 2):
            problems.append(f"staging macro {component.name} is outside the northeast quarter")
        if component.master == "fakeram7_256x32" and centre[0] > core[0] + (core[2] - core[0]) / 3:
            problems.append(f"status macro {component.name} is outside the western third")
        facing = transform_side(pin_side(master), component.orient) if pin_side(master) else None
        gaps = {"W": box[0] - core[0], "E": core[2] - box[2], "S": box[1] - core[1], "N": core[3] - box[3]}
        if facing is None or facing == min(gaps, key=gaps.get):
            problems.append(f"{component.name} has its pins on {facing}, toward the nearest core edge")
    report.add("macros", not problems, f"{len(macros)} macros" + (f"; {'; '.join(problems)}" if problems else ""))


# keep-outs around macros
def check_keepouts(report, placed, masters, halo):
    macros = [footprint(component, master) for component, master in blocks(placed, masters)]
    intruders = []
    for component, master in std_cells(placed, masters):
        if component.status == "UNPLACED":
            continue
        x0, y0, x1, y1 = footprint(component, master)
        for box in macros:
            if x0 < box[2] + halo and x1 > box[0] - halo and y0 < box[3] + halo and y1 > box[1] - halo:
                intruders.append(component.name)
                break
    report.add("keepouts", not intruders, f"no standard cell within {halo:g} um of a macro" if not intruders
               else f"{len(intruders)} cells within {halo:g} um of a macro, e.g. {', '.join(intruders[:4])}")


# routing layers
def check_layers(report, placed, target, supply_layer, settings, supply_pins_needed):
    top = layer_number(target)
    problems = []
    uses = {pin.use for pin in placed.pins.values()}
    if supply_pins_needed and not {"POWER", "GROUND"} <= uses:
        problems.append("the layout has no power or no ground pin")
    for pin in placed.pins.values():
        for layer in pin.layers:
            limit = layer_number(supply_layer) if pin.use in ("POWER", "GROUND") else top
            if layer_number(layer) > limit:
                problems.append(f"pin {pin.name} on {layer}")
    supply_pins = [pin for pin in placed.pins.values() if pin.use in ("POWER", "GROUND")]
    if supply_pins and any(supply_layer not in pin.layers for pin in supply_pins):
        problems.append(f"supply pins not on {supply_layer}: {[pin.name for pin in supply_pins if supply_layer not in pin.layers]}")
    for net in placed.nets.values():
        high = [layer for layer in net.layers if layer.startswith("M") and layer_number(layer) > top]
        if high:
            problems.append(f"net {net.name} on {','.join(sorted(high))}")
            if len(problems) > 8:
                break
    flow_top = settings.get("top_layer")
    if flow_top is None:
        raise InputError("the flow settings give no signal routing layer range")
    if layer_number(flow_top) > top:
        problems.append(f"the flow routes signals up to {flow_top}")
    report.add("layers", not problems, f"signals up to {target} (flow: {flow_top}), supplies on {supply_layer}"
               + (f"; {'; '.join(problems[:8])}" if problems else ""))


# scan chains
class Connectivity:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of = {}
        for net in design.nets.values():
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net
        self.port_net = {pin.name: design.nets.get(pin.net) for pin in design.pins.values()}

    def direction(self, instance, pin):
        master = self.masters[self.design.components[instance].master]
        return master.pins[pin].direction if pin in master.pins else "INPUT"

    def driver(self, net):
        for instance, pin in net.connections:
            if instance == "PIN":
                port = self.design.pins.get(pin)
                if port and port.direction == "INPUT":
                    return ("PIN", pin)
            elif self.direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def is_repeater(self, instance):
        master = self.masters.get(self.design.components[instance].master)
        if master is None:
            return False
        inputs = [pin for pin in master.pins.values() if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]
        return re.match(r"(BUF|INV|HB)", master.name) and len(inputs) == 1

    def clock_root(self, instance, pin="CLK", depth=0):
        net = self.net_of.get((instance, pin))
        if net is None or depth > 64:
            return None
        source = self.driver(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        master = self.masters[self.design.components[source[0]].master]
        through = "CLK" if "CLK" in master.pins and master.pins["CLK"].direction == "INPUT" else "A"
        return self.clock_root(source[0], through, depth + 1)

    def reached(self, net):
        """Pins on a net or behind the repeaters that it drives."""
        found, queue, seen = set(), [net], set()
        while queue:
            current = queue.pop()
            if current is None or current.name in seen:
                continue
            seen.add(current.name)
            for instance, pin in current.connections:
                found.add((instance, pin))
                if instance != "PIN" and instance in self.design.components and self.is_repeater(instance) \
                        and self.direction(instance, pin) == "INPUT":
                    master = self.masters[self.design.components[instance].master]
                    output = next(name for name, p in master.pins.items() if p.direction == "OUTPUT")
                    queue.append(self.net_of.get((instance, output)))
        return found

    def next_stages(self, net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current.name in seen:
                continue
            seen.add(current.name)
            for instance, pin in current.connections:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif self.is_repeater(instance) and self.direction(instance, pin) == "INPUT":
                    master = self.masters[self.design.components[instance].master]
                    output = next(name for name, p in master.pins.items() if p.direction == "OUTPUT")
                    queue.append(self.net_of.get((instance, output)))
        return found


def flop_output(master):
    for name in ("QN", "Q"):
        if name in master.pins:
            return name
    raise InputError(f"{master.name} has no Q or QN pin")


def check_scan(report, placed, masters, chains):
    wire = Connectivity(placed, masters)
    scan_flops = {component.name for component, master in std_cells(placed, masters) if "SI" in master.pins and "SE" in master.pins}
    plain_flops = [component.name for component, master in std_cells(placed, masters)
                   if re.match(r"(DFF|SDF|DHL|DLL)", master.name) and component.name not in scan_flops]
    on_chain, problems, lengths = set(), [], {}
    for index, domain in sorted(chains.items()):
        port = f"scan_in[{index}]"
        net = wire.port_net.get(port)
        if net is None:
            problems.append(f"{port} is not connected")
            continue
        members, stages = [], wire.next_stages(net)
        while True:
            if len(stages) != 1:
                problems.append(f"chain {index} forks or stops after {len(members)} flops: {stages[:3]}")
                break
            instance, pin = stages[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if instance in on_chain or instance in members:
                problems.append(f"chain {index} meets {instance} a second time")
                break
            members.append(instance)
            master = masters[placed.components[instance].master]
            stages = wire.next_stages(wire.net_of.get((instance, flop_output(master))))
        lengths[index] = len(members)
        on_chain.update(members)
        domains = Counter(wire.clock_root(member) for member in members)
        if set(domains) - {domain}:
            problems.append(f"chain {index} should hold only {domain} flops, holds {dict(domains)}")
        if members and SYNCHRONIZER_FIRST_STAGE.search(members[-1]):
            problems.append(f"chain {index} ends on a synchronizer first stage, {members[-1]}")
        if not members:
            problems.append(f"chain {index} holds no flops")
    off_chain = sorted(scan_flops - on_chain)
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, e.g. {off_chain[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, e.g. {plain_flops[0]}")
    report.add("scan", not problems, f"{len(lengths)} chains, lengths {lengths}"
               + (f"; {'; '.join(problems[:8])}" if problems else ""))


# threshold flavours
def check_slvt(report, placed, masters):
    cells = std_cells(placed, masters)
    if not cells:
        raise InputError("the layout holds no standard cells")
    flavours = Counter(re.search(r"_ASAP7_75t_(\w+)$", master.name)[1] if re.search(r"_ASAP7_75t_(\w+)$", master.name)
                       else "other" for _, master in cells)
    share = 100.0 * flavours["SL"] / len(cells)
    report.add("slvt", share <= SLVT_MAX_PCT, f"{share:.1f}% of {len(cells)} cells are SLVT (at most {SLVT_MAX_PCT:g}%); "
               f"{dict(sorted(flavours.items()))}")


# flow settings
def read_settings(paths):
    if not paths:
        raise InputError("no flow settings files were given")
    settings = {}
    patterns = {
        "top_layer": r"^\s*set\s+signal_layers\s+M\d+\s*-\s*(M\d+)",
        "utilization": r"^\s*set\s+utilization\s+([\d.]+)",
        "halo": r"^\s*set\s+halo\s+([\d.]+)",
    }
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"missing flow settings file {path}")
        text = Path(path).read_text()
        for key, pattern in patterns.items():
            match = re.search(pattern, text, re.M)
            if match:
                settings[key] = match[1] if key == "top_layer" else float(match[1])
    return settings


def read_pending(path):
    rows = {}
    if Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and words[0].startswith("floorplan/"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def check_partition_scan(report, placed, masters, chains):
    wire = Connectivity(placed, masters)
    problems = []
    for index, (instance, inner) in sorted(chains.items()):
        entering = wire.reached(wire.port_net.get(f"scan_in[{index}]"))
        leaving = wire.reached(wire.net_of.get((instance, f"scan_out[{inner}]")))
        if (instance, f"scan_in[{inner}]") not in entering:
            problems.append(f"scan_in[{index}] does not reach {instance}/scan_in[{inner}]")
        if ("PIN", f"scan_out[{index}]") not in leaving:
            problems.append(f"{instance}/scan_out[{inner}] does not reach scan_out[{index}]")
    report.add("partition_scan", not problems, f"{len(chains)} chains pass through to the partitions"
               + (f"; {'; '.join(problems[:8])}" if problems else ""))


def partition_chains():
    chains = {index: ("u_tracker", index) for index in range(5)}
    chains.update({5 + 4 * part + inner: (f"u_slice{part}", inner) for part in range(4) for inner in range(4)})
    return chains


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of one level")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--settings", nargs="+", default=[], help="the flow's settings files for this level")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of hardened partitions")
    parser.add_argument("--revision", choices=("base", "narrowed"), default="base")
    parser.add_argument("--halo", type=float, help="keep-out around macros in um, if the settings give none")
    parser.add_argument("--only", nargs="+", help="run only these checks")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parents[1] / "signoff" / "pending"),
                        help="pending list; rows keyed floorplan/LEVEL/CHECK hold known misses")
    arguments = parser.parse_args()
    targets = TARGETS[arguments.level]
    report = Report(arguments.level, read_pending(arguments.pending))

    try:
        placed = read_def(arguments.placed)
        floorplan = read_def(arguments.floorplan) if arguments.floorplan else None
        used = {component.master for layout in (placed, floorplan) if layout for component in layout.components.values()}
        masters = read_lef(kit_lefs() + arguments.lef, used)
        sites = read_sites(kit_lefs()[:1])
        settings = read_settings(arguments.settings)
    except InputError as error:
        report.add("inputs", False, str(error))
        print(f"0 passed, {report.failed} failed")
        return 1

    def floorplan_utilization(report):
        if floorplan is None:
            raise InputError("no floorplan DEF was given")
        check_utilization(report, floorplan, placed, masters, sites, targets["utilization_pct"], settings.get("utilization"))

    def keepouts(report):
        halo = settings.get("halo", arguments.halo)
        if halo is None:
            raise InputError("neither the settings nor --halo give the macro keep-out")
        check_keepouts(report, placed, masters, halo)

    checks = []
    if "utilization_pct" in targets:
        checks.append(("utilization", floorplan_utilization))
    checks.append(("placed", lambda report: check_placed_utilization(report, placed, masters, sites)))
    if arguments.level == "top":
        checks.append(("channels", lambda report: check_channels(
            report, placed, masters, targets["channel_um"][arguments.revision], targets["east_channel_um"])))
        checks.append(("partition_scan", lambda report: check_partition_scan(report, placed, masters, partition_chains())))
    else:
        macro_check = check_slice_macros if arguments.level == "slice" else check_tracker_macros
        checks.append(("macros", lambda report: macro_check(report, placed, masters, sites)))
        checks.append(("keepouts", keepouts))
    checks.append(("pin_sides", lambda report: check_pin_sides(report, placed, targets["pins"])))
    checks.append(("layers", lambda report: check_layers(report, placed, targets["top_layer"], targets["supply_layer"], settings,
                                                         arguments.level != "top")))
    checks.append(("scan", lambda report: check_scan(report, placed, masters, targets["chains"])))
    checks.append(("slvt", lambda report: check_slvt(report, placed, masters)))

    unknown = set(arguments.only or []) - {name for name, _ in checks}
    if unknown:
        report.add("arguments", False, f"no such check at this level: {', '.join(sorted(unknown))}")
    for name, function in checks:
        if arguments.only is None or name in arguments.only:
            report.run(name, function)

    report.closing()
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
