#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts" / "flat_timing"))
sys.path.insert(0, str(ROOT / "scripts" / "clock"))

from clock_tree import Tree, TreeError, read_tree  # noqa: E402
from flat_timing import digest, input_names  # noqa: E402

LEVELS = {"slice": "ppe_slice", "tracker": "ppe_tracker"}
LAYOUTS = ("top", "narrow")
PARTITIONS = ("u_tracker", "u_slice0", "u_slice1", "u_slice2", "u_slice3")
CORNERS = ("slow", "fast")
RECORD_LINE = re.compile(r"([0-9a-f]{64})  (\S+)")

# arrival targets in ps
WINDOW_PS = (480.0, 560.0)
PARTITION_WINDOW_PS = (200.0, 250.0)
INSERTION_MAX_PS = 600.0
SKEW_MAX_PS = 100.0


class InputError(Exception):
    pass


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise InputError(f"{name} is not set; run this through make, which reads the kit settings")
    return value.split()


def clock_layer(level):
    settings = ROOT / "flow" / level / "clock.tcl"
    if not settings.is_file():
        raise InputError(f"missing flow settings file {settings}")
    match = re.search(r"^\s*set_wire_rc\s+-clock\s+-layer\s+(M\d+)", settings.read_text(), re.M)
    return match[1] if match else ""


def measure(level, corner, stage, tables):
    layout = ROOT / "build" / level / f"{stage}.def"
    if not layout.is_file():
        raise InputError(f"missing layout {layout.relative_to(ROOT)}")
    libs = environment("KIT_SLOW_LIBS" if corner == "slow" else "KIT_FAST_LIBS")
    lefs = environment("KIT_CELL_LEFS") + environment("KIT_MACRO_LEFS")
    table = tables / f"{level}_{corner}.tsv"
    rc = Path(tables / f"{level}_rc.tcl")
    layer = clock_layer(level)
    rc.write_text(f"source {environment('KIT_RC')[0]}\n" + (f"set_wire_rc -clock -layer {layer}\n" if layer else ""))
    # routed stages are timed on the parasitics extracted from their own wires
    spef = ROOT / "build" / level / f"{'eco' if stage == 'final' else stage}.spef"
    if stage in ("route", "eco", "final") and not spef.is_file():
        raise InputError(f"missing parasitics {spef.relative_to(ROOT)}")
    settings = dict(os.environ, ARRIVAL_SPEF=str(spef) if stage in ("route", "eco", "final") else "",
                    ARRIVAL_TECH_LEF=environment("KIT_TECH_LEF")[0], ARRIVAL_LEFS=" ".join(lefs),
                    ARRIVAL_LIBS=" ".join(libs), ARRIVAL_DEF=str(layout), ARRIVAL_RC=str(rc), ARRIVAL_OUT=str(table),
                    ARRIVAL_SDC=str(ROOT / "constraints" / f"{LEVELS[level]}_func.sdc"))
    log = tables / f"{level}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts" / "clock_arrivals.tcl")],
                                cwd=ROOT, env=settings, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not table.is_file():
        raise InputError(f"the arrival run for {level} at {corner} failed; see {log}")


def read_table(path):
    try:
        return read_tree(path)
    except TreeError as error:
        raise InputError(str(error)) from None


# macros and partition views have clock pins but are no registers of the tree
def counted(pin):
    return not pin.cell.startswith(("fakeram", "ppe_"))


def clock_tree(pins, clock):
    try:
        return Tree(pins, clock, counted)
    except TreeError as error:
        raise InputError(str(error)) from None


def span(registers):
    return min(pin.nominal_early for pin in registers), max(pin.nominal_late for pin in registers), len(registers)


def insertion_text(tree):
    late, pin = tree.insertion()
    return late, (f"{len(tree.registers)} {tree.clock} registers, latest late arrival with the derates {late:.1f} ps "
                  f"at {pin} (at most {INSERTION_MAX_PS:.0f})")


def skew_text(tree):
    pair = tree.skew()
    if pair is None:
        raise InputError(f"the {tree.clock} tree holds a single register, so it has no skew")
    return pair.skew, (f"{len(tree.registers)} {tree.clock} registers, skew {pair.skew:.1f} ps with the derates, "
                       f"common path pessimism removed: {pair.late_pin} late against {pair.early_pin} early, parting at "
                       f"{pair.common} ({pair.credit:.1f} ps removed); at most {SKEW_MAX_PS:.0f}")


def figures(name, tree):
    late, _ = tree.insertion()
    pair = tree.skew()
    early_nominal, late_nominal = tree.nominal()
    print(f"note: {name} {tree.clock}: with the derates insertion {late:.1f} ps, skew "
          f"{'none' if pair is None else f'{pair.skew:.1f} ps'} with the common path pessimism removed; "
          f"nominal {early_nominal:.1f} to {late_nominal:.1f} ps ({late_nominal - early_nominal:.1f} ps apart)")


# The flat run reads every level's netlist and extraction from the build, and
# records their digests. A table is only taken while each of them is unchanged.
class Build:
    def __init__(self, folder):
        self.folder, self.digests = folder, {}

    def digest(self, name):
        if name not in self.digests:
            path = self.folder / name
            if not path.is_file():
                raise InputError(f"missing layout file {path}")
            self.digests[name] = digest(path)
        return self.digests[name]

    def match(self, record, layout):
        if not record.is_file():
            raise InputError(f"missing input record {record}, so the table can't be matched to the layouts")
        found = {}
        for number, line in enumerate(record.read_text().splitlines(), 1):
            if line.startswith("#"):
                continue
            match = RECORD_LINE.fullmatch(line)
            if not match:
                raise InputError(f"{record}:{number} is not 'sha256  file'")
            found[match[2]] = match[1]
        expected = input_names(layout)
        if sorted(found) != sorted(expected):
            raise InputError(f"{record} names {', '.join(sorted(found)) or 'no file'}, not the inputs of a flat run of "
                             f"the {layout} ({', '.join(expected)})")
        for name in expected:
            if found[name] != self.digest(name):
                raise InputError(f"{self.folder / name} changed after the flat run that wrote the table "
                                 f"(make flat-timing LEVEL={layout} times it again)")


def read_flat(flat, build, layout, corner):
    table = flat / f"{layout}_{corner}.arrivals.tsv"
    pins = read_table(table)
    build.match(flat / f"{layout}_{corner}.inputs", layout)
    tree = clock_tree(pins, "clk")
    groups = {}
    for pin in tree.registers:
        head = pin.pin.split("/", 1)[0]
        groups.setdefault(head if head in PARTITIONS else "top", []).append(pin)
    spans = {}
    for name in ("top",) + PARTITIONS:
        if name not in groups:
            where = "of the top's own" if name == "top" else f"under {name}/"
            raise InputError(f"{table} holds no clk register {where}")
        spans[name] = span(groups[name])
    return pins, tree, spans


class Report:
    def __init__(self, pending):
        self.pending, self.results, self.names = pending, [], set()

    def add(self, name, passed, text):
        key = f"clock/{name}"
        self.names.add(key)
        if key in self.pending and passed:
            passed, text = False, f"{text}; passes, so its row in the pending list must be removed"
        elif key in self.pending:
            print(f"OPEN  {name}: {text} (pending: {self.pending[key]})")
            self.results.append(None)
            return
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    def cannot(self, name, error):
        self.add(name, False, f"cannot run: {error}")


def read_pending(path):
    rows = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("clock/"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# insertion and skew take the arrivals with the derates and the window the
# nominal ones; a partition's skew is judged at the fast corner
def evaluate_partitions(report, tables):
    for level in LEVELS:
        for corner in CORNERS:
            name = f"window/partition/{level}/slow" if corner == "slow" else f"skew/partition/{level}/fast"
            try:
                tree = clock_tree(read_table(tables / f"{level}_{corner}.tsv"), "clk")
                figures(f"{level}/{corner}", tree)
                if corner == "fast":
                    skew, text = skew_text(tree)
            except InputError as error:
                report.cannot(name, error)
                continue
            if corner == "slow":
                low, high = PARTITION_WINDOW_PS
                early, late, count = span(tree.registers)
                report.add(name, low <= early and late <= high,
                           f"{count} clk registers between {early:.0f} and {late:.0f} ps, nominal arrivals without the derates "
                           f"(window {low:.0f} to {high:.0f})")
            else:
                report.add(name, skew <= SKEW_MAX_PS, text)


# every register of a top layout, flat, grouped by partition instance
def evaluate_levels(report, flat, build, stage):
    usable = True
    for layout in LAYOUTS:
        for corner in CORNERS:
            names = [f"insertion/{layout}/{corner}", f"skew/{layout}/{corner}"]
            names += [f"window/{layout}/slow"] if corner == "slow" else []
            try:
                if stage != "final":
                    raise InputError(f"the flat tables time the final layouts, not {stage}")
                pins, tree, spans = read_flat(flat, build, layout, corner)
                figures(f"{layout}/{corner}", tree)
                late, insertion = insertion_text(tree)
                skew, text = skew_text(tree)
            except InputError as error:
                for name in names + [f"reg_clk/{layout}/{corner}"]:
                    report.cannot(name, error)
                usable = False
                continue

            report.add(names[0], late <= INSERTION_MAX_PS, insertion)
            report.add(names[1], skew <= SKEW_MAX_PS, text)
            if corner == "slow":
                low, high = WINDOW_PS
                early = min(value[0] for value in spans.values())
                latest = max(value[1] for value in spans.values())
                count = sum(value[2] for value in spans.values())
                levels = ", ".join(f"{name} {value[0]:.0f} to {value[1]:.0f}" for name, value in spans.items())
                outside = [name for name, value in spans.items() if value[0] < low or value[1] > high]
                report.add(names[2], early >= low and latest <= high,
                           f"{count} clk registers by level, nominal arrivals without the derates (ps): {levels}; "
                           f"window {low:.0f} to {high:.0f}" + (f"; outside at {', '.join(outside)}" if outside else ""))

            try:
                registers = clock_tree(pins, "reg_clk")
                figures(f"{layout}/{corner}", registers)
                late, text = insertion_text(registers)
            except InputError as error:
                report.cannot(f"reg_clk/{layout}/{corner}", error)
                continue
            report.add(f"reg_clk/{layout}/{corner}", late <= INSERTION_MAX_PS, text)
    return usable


def main():
    parser = argparse.ArgumentParser(description="clock insertion, skew and arrival window of the partitions and of every top layout")
    parser.add_argument("--stage", default="final", help="partition layout stage whose DEF is read (build/LEVEL/STAGE.def)")
    parser.add_argument("--tables", help="read the partitions' arrival tables from here instead of measuring them")
    parser.add_argument("--flat", default=str(ROOT / "build" / "checks" / "flat"),
                        help="folder of the flat timing runs' arrival tables and input records")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder whose layouts the flat tables must match")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    arguments = parser.parse_args()
    report = Report(read_pending(Path(arguments.pending)))

    usable = evaluate_levels(report, Path(arguments.flat), Build(Path(arguments.build)), arguments.stage)

    if arguments.tables:
        tables = Path(arguments.tables)
    else:
        tables = ROOT / "build" / "ci" / "clock"
        tables.mkdir(parents=True, exist_ok=True)
        for stale in tables.glob("*.tsv"):
            stale.unlink()

        def one(job):
            try:
                measure(*job, arguments.stage, tables)
            except (InputError, subprocess.TimeoutExpired) as error:
                print(f"note: {error}")

        with ThreadPoolExecutor(4) as pool:
            list(pool.map(one, [(level, corner) for level in LEVELS for corner in CORNERS]))
    evaluate_partitions(report, tables)

    for key in sorted(set(report.pending) - report.names):
        print(f"note: the pending list holds {key}, which no check here reports")
    if not usable:
        print(f"note: the levels are judged only on flat arrival tables in {arguments.flat} that match the layouts in "
              f"{arguments.build}; make flat-timing LEVEL=top and LEVEL=narrow write them")
    failed, opened = report.results.count(False), report.results.count(None)
    if opened:
        print(f"{opened} open on the pending list")
    print(f"{report.results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
