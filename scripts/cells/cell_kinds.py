#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ("slice", "tracker", "top", "narrow")

KIT_CELL = re.compile(r"\S+_ASAP7_75t_(?:R|L|SL|SRAM)$")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
TIE = re.compile(r"TIE(HI|LO)")
DECAP = re.compile(r"DECAP")
SCAN_TWIN = re.compile(r"DFFHQN(x\d+_ASAP7_75t_\w+)$")

KINDS = (
    ("tap", "taps"),
    ("endcap", "end caps"),
    ("fill", "fill (counted apart)"),
    ("decap", "decaps"),
    ("port", "port buffers"),
    ("clock_tree", "clock tree: builder buffers"),
    ("clock_delay", "clock tree: flow delay and pad cells"),
    ("clock_macro", "clock tree: memory clock buffers"),
    ("clock_trunk", "clock tree: trunk and partition taps"),
    ("scan_enable", "scan enable tree"),
    ("electrical", "electrical repair (slew, cap, fanout)"),
    ("setup", "setup repair: buffers"),
    ("setup_logic", "setup repair: rebuilt or cloned logic"),
    ("hold", "hold buffers"),
    ("tie", "tie cells"),
    ("spare", "spare cells and their ties"),
    ("patch", "ECO patch cells"),
    ("unknown", "not classified"),
)
PHYSICAL = ("tap", "endcap", "fill", "decap")

# Names that each step gives the cells it adds: the flow's own clock and port
# scripts, and the router's taps, fill, tree builder and repairs. A rebuffer
# cell is the placer's electrical repair when it is there after placement and
# a setup repair when it comes later.
NAMES = (
    ("spare", re.compile(r"spare_\d+_")),
    ("patch", re.compile(r"eco_")),
    ("tap", re.compile(r"TAP_TAPCELL_ROW_|strip_tap_")),
    ("endcap", re.compile(r"PHY_EDGE_ROW_")),
    ("fill", re.compile(r"FILLER_")),
    ("port", re.compile(r"(input|output)\d+$|port_buffer_")),
    ("clock_delay", re.compile(r".+_(delay|pad)\d+$|.+_root_delay$")),
    ("clock_trunk", re.compile(r"clock_(trunk|tap)\d+$")),
    ("clock_macro", re.compile(r".+_clock$")),
    ("clock_tree", re.compile(r"clkbuf_")),
    ("hold", re.compile(r"hold\d+$")),
    ("electrical", re.compile(r"(load_slew|wire)\d+$")),
    ("rebuffer", re.compile(r"rebuffer\d+$")),
    ("setup", re.compile(r"split\d+$")),
    ("setup_logic", re.compile(r"(remap|clone)\d+$")),
)

STAGES = ("floorplan", "place", "cts", "eco", "final")
STAGE_TITLES = ("floorplan", "placement", "tree+repair", "routed repair", "fill")

# counts the stage logs give of the cells each step inserted: file, pattern,
# and a weight for lines that stand for a fixed number of cells
LOGS = {
    "tap": (("floorplan", r"Inserted (\d+) tapcells", 1), ("floorplan", r"(\d+) rows with taps in the west strip", 2)),
    "endcap": (("floorplan", r"Inserted (\d+) endcaps", 1),),
    "fill": (("final", r"Placed (\d+) filler instances", 1),),
    "port": (("floorplan", r"(\d+) port buffers placed beside their pins", 1), ("place", r"Inserted (\d+) \S+ input buffers", 1),
             ("place", r"Inserted (\d+) \S+ output buffers", 1)),
    "clock_tree": (("tree", r"Created (\d+) clock buffers", 1),),
    "clock_delay": (("tree", r"clock: pass \d+ delayed (\d+) early leaves", 1), ("tree", r"clock: (\d+) delay cells at the root", 1),
                    ("tree", r"pin at [\d.]+ ps after (\d+) delay cells", 1), ("tree", r"at the root of \S+ moves it()", 1)),
    "clock_macro": (("tree", r"buffered beside()", 1),),
    "electrical": (("place", r"Inserted (\d+) buffers in \d+ nets", 1), ("cts", r"Inserted (\d+) buffers in \d+ nets", 1),
                   ("eco", r"Inserted (\d+) buffers in \d+ nets", 1)),
    "setup": (("cts", r"Inserted (\d+) buffers\.", 1), ("eco", r"Inserted (\d+) buffers\.", 1)),
    "hold": (("cts", r"Inserted (\d+) hold buffers", 1), ("eco", r"Inserted (\d+) hold buffers", 1)),
}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path.read_text(errors="replace")


def read_netlist(path):
    instances = {}
    for cell, name in re.findall(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", read_text(path), re.M):
        instances[plain(name)] = cell
    if not instances:
        raise InputError(f"{path} has no cell instances")
    return instances


def def_lines(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    with open(path, errors="replace") as handle:
        yield from handle


def read_components(path, nets=False):
    components, net_pins, clock_nets = {}, {}, set()
    section = None
    seen = set()
    net = None
    connecting = False
    for line in def_lines(path):
        if line.startswith("END "):
            section = None
            if not nets and "COMPONENTS" in seen:
                break
            continue
        head = line.split(None, 1)[0] if line.strip() else ""
        if head in ("COMPONENTS", "NETS") and not line.startswith(" "):
            section = head
            seen.add(head)
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                components[plain(match[1])] = match[2]
        elif section == "NETS" and nets:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = plain(match[1])
                net_pins[net] = []
                connecting = True
                line = line[match.end():]
            if net is None:
                continue
            if connecting:
                head_part = re.split(r"(?:^|\s)\+\s|;", line, maxsplit=1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head_part):
                    net_pins[net].append((plain(instance), pin))
                if re.search(r"(?:^|\s)\+\s|;", line):
                    connecting = False
            if re.search(r"\+ USE CLOCK\b", line):
                clock_nets.add(net)
    if "COMPONENTS" not in seen:
        raise InputError(f"{path} has no COMPONENTS section")
    if not components:
        raise InputError(f"{path} places no component")
    if nets and "NETS" not in seen:
        raise InputError(f"{path} has no NETS section")
    return components, net_pins, clock_nets


def log_count(build, kind):
    patterns = LOGS.get(kind)
    if not patterns:
        return None
    total = 0
    for stage, pattern, weight in patterns:
        text = read_text(build / f"{stage}.log")
        for value in re.findall(pattern, text):
            total += (int(value) if value else 1) * weight
    return total


def routed_summary(build):
    match = re.search(r"^cells (\d+)$", read_text(build / "eco_summary.txt"), re.M)
    if not match:
        raise InputError(f"{build / 'eco_summary.txt'} gives no cell count")
    return int(match[1])


def name_kind(name):
    for kind, pattern in NAMES:
        if pattern.match(name):
            return kind
    return "unknown"


# buffers and inverters fed, through each other, from one net
def buffer_tree(start, net_pins, pin_net, masters):
    found, nets = set(), [start]
    while nets:
        for instance, _ in net_pins.get(nets.pop(), ()):
            if instance not in found and BUFFER.match(masters.get(instance, "")):
                found.add(instance)
                output = pin_net.get((instance, "Y"))
                if output:
                    nets.append(output)
    return found


# the pins that a hold buffer serves, following the cells added after it
def served_pins(start, net_pins, pin_net, added, masters):
    ends, seen, queue = set(), {start}, [start]
    while queue:
        instance = queue.pop()
        output = pin_net.get((instance, "Y"))
        for load, pin in net_pins.get(output, ()):
            if load == instance:
                continue
            if load in added and BUFFER.match(masters.get(load, "")) and pin == "A":
                if load not in seen:
                    seen.add(load)
                    queue.append(load)
            else:
                ends.add((load, pin))
    return ends


def classify(build):
    synth = read_netlist(build / "synth.v")
    stages = {stage: read_components(build / f"{stage}.def")[0] for stage in ("floorplan", "place", "cts")}
    final, net_pins, clock_nets = read_components(build / "final.def", nets=True)

    pin_net = {}
    for net, pins in net_pins.items():
        for pin in pins:
            pin_net[pin] = net

    blocks = {name for name, master in final.items() if not KIT_CELL.match(master)}
    synth_cells = {name: cell for name, cell in synth.items() if KIT_CELL.match(cell)}
    added = {name: master for name, master in final.items() if name not in synth and name not in blocks}

    kinds = {}
    for name, master in added.items():
        if TIE.match(master):
            kind = "tie"
        elif DECAP.match(master):
            kind = "decap"
        else:
            kind = name_kind(name)
        if kind == "rebuffer":
            kind = "electrical" if name in stages["place"] else "setup"
        kinds[name] = kind

    scan_port = pin_net.get(("PIN", "scan_en"))
    scan_tree = buffer_tree(scan_port, net_pins, pin_net, final) if scan_port else set()
    for name in scan_tree:
        if kinds.get(name) in ("electrical", "setup"):
            kinds[name] = "scan_enable"

    first_stage = {}
    for name in added:
        for stage in ("floorplan", "place", "cts"):
            if name in stages[stage]:
                first_stage[name] = stage
                break
        else:
            first_stage[name] = "final" if kinds[name] in ("fill", "decap") else "eco"

    hold_ends = Counter()
    for name, kind in kinds.items():
        if kind != "hold":
            continue
        ends = set()
        for instance, pin in served_pins(name, net_pins, pin_net, added, final):
            ends.add("port" if instance == "PIN" else "block" if instance in blocks else "scan" if pin == "SI" else "data")
        if ends == {"scan"}:
            hold_ends["scan"] += 1
        elif "scan" in ends:
            hold_ends["both"] += 1
        elif "port" in ends:
            hold_ends["port"] += 1
        elif "block" in ends:
            hold_ends["block"] += 1
        else:
            hold_ends["data"] += 1

    clock_drivers = Counter()
    for net in clock_nets:
        for instance, pin in net_pins[net]:
            if instance in kinds and pin == "Y":
                clock_drivers[kinds[instance]] += 1

    removed = [name for name in synth_cells if name not in final]
    removed_buffers = sum(1 for name in removed if BUFFER.match(synth_cells[name]))
    removed_ties = sum(1 for name in removed if TIE.match(synth_cells[name]))
    swapped = 0
    resized = Counter()
    for name, cell in synth_cells.items():
        if name not in final:
            continue
        twin = SCAN_TWIN.match(cell)
        previous = f"SDFH{twin[1]}" if twin else cell
        swapped += bool(twin and final[name].startswith("SDFH"))
        if final[name] == previous:
            continue
        for stage in ("place", "cts"):
            if stages[stage].get(name, previous) != previous:
                resized[stage] += 1
                break
        else:
            resized["eco"] += 1

    routed = sum(1 for name, master in final.items()
                 if name not in blocks and kinds.get(name) not in PHYSICAL)
    return {
        "synth": len(synth_cells), "blocks": len(blocks), "routed": routed,
        "kinds": Counter(kinds.values()), "stages": Counter((kinds[name], first_stage[name]) for name in kinds),
        "unknown": sorted(name for name, kind in kinds.items() if kind == "unknown"),
        "hold_ends": hold_ends, "clock_drivers": clock_drivers, "scan_tree": len(scan_tree),
        "removed": len(removed), "removed_buffers": removed_buffers, "removed_ties": removed_ties,
        "swapped": swapped, "resized": resized,
    }


def number(value):
    return "-" if value is None else f"{value:,}"


def report(level, build, result, summary):
    logs = {kind: log_count(build, kind) for kind, _ in KINDS}
    added = sum(count for kind, count in result["kinds"].items() if kind not in PHYSICAL)
    print(f"{level}: {result['synth']:,} cells at synthesis, {added:,} added, {result['removed']:,} removed, "
          f"{result['routed']:,} routed; {result['blocks']} macros or partitions apart")
    print(f"  {'kind':<40} {'routed':>8} " + " ".join(f"{title:>13}" for title in STAGE_TITLES) + f" {'stage logs':>11}")
    for kind, label in KINDS:
        row = [result["stages"][(kind, stage)] for stage in STAGES]
        print(f"  {label:<40} {result['kinds'][kind]:>8,} " + " ".join(f"{value:>13,}" for value in row)
              + f" {number(logs[kind]):>11}")
    ends = result["hold_ends"]
    print(f"  hold buffers by the pins they serve: scan inputs alone {ends['scan']:,}, scan and data inputs {ends['both']:,}, "
          f"data inputs and logic {ends['data']:,}, output ports {ends['port']:,}, macro or partition pins {ends['block']:,}")
    drivers = ", ".join(f"{dict(KINDS)[kind]} {count:,}" for kind, count in sorted(result["clock_drivers"].items()))
    print(f"  added cells driving a clock net: {drivers or 'none'}")
    resized = result["resized"]
    print(f"  synthesis cells removed: {result['removed']:,} ({result['removed_buffers']:,} buffers or inverters, "
          f"{result['removed_ties']:,} tie cells); resized: {sum(resized.values()):,} (placement {resized['place']:,}, "
          f"tree+repair {resized['cts']:,}, routed repair {resized['eco']:,}); flops swapped to their scan twins "
          f"{result['swapped']:,}; buffers and inverters in the scan_en tree {result['scan_tree']:,}")

    checks = []
    unknown = result["unknown"]
    text = f"{level}: every added cell has a kind" if not unknown else \
        f"{level}: {len(unknown)} added cells have no kind, such as {', '.join(unknown[:5])}"
    checks.append((not unknown, text))
    balance = result["synth"] - result["removed"] + added
    text = (f"{level}: {result['synth']:,} synthesis cells - {result['removed']:,} removed + {added:,} added = {balance:,}, "
            f"and the routed repair's summary counts {summary:,}")
    checks.append((balance == summary == result["routed"], text))
    for passed, text in checks:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    return checks


def main():
    parser = argparse.ArgumentParser(description="cells that each flow step added to a level, from its routed layout")
    parser.add_argument("levels", nargs="+", choices=LEVELS)
    parser.add_argument("--build", default=str(ROOT / "build"), help="folder holding one folder per level")
    arguments = parser.parse_args()

    results, checks = {}, []
    for level in arguments.levels:
        build = Path(arguments.build) / level
        try:
            result = classify(build)
            summary = routed_summary(build)
            checks += report(level, build, result, summary)
            results[level] = result
        except InputError as error:
            print(f"FAIL  {level}: cannot run: {error}")
            checks.append((False, ""))
        print()

    if len(results) > 1:
        print(f"  {'kind':<40} " + " ".join(f"{level:>9}" for level in results))
        print(f"  {'synthesis':<40} " + " ".join(f"{result['synth']:>9,}" for result in results.values()))
        for kind, label in KINDS:
            print(f"  {label:<40} " + " ".join(f"{result['kinds'][kind]:>9,}" for result in results.values()))
        print(f"  {'removed from synthesis':<40} " + " ".join(f"{result['removed']:>9,}" for result in results.values()))
        print(f"  {'routed (without taps, end caps, fill)':<40} " + " ".join(f"{result['routed']:>9,}" for result in results.values()))
        print()

    failed = sum(1 for passed, _ in checks if not passed)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
