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
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing arrival table {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != 5:
            raise InputError(f"{path}:{number} is not 'pin, cell, clock, early, late'")
        try:
            rows.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
        except ValueError:
            raise InputError(f"{path}:{number} holds no arrival times") from None
    return rows


def registers(rows, clock):
    found = [row for row in rows if row[2] == clock and not row[1].startswith(("fakeram", "ppe_"))]
    if not found:
        raise InputError(f"no {clock} register in the table")
    return min(row[3] for row in found), max(row[4] for row in found), len(found)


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
    rows = read_table(table)
    build.match(flat / f"{layout}_{corner}.inputs", layout)
    groups = {}
    for pin, cell, clock, early, late in rows:
        head = pin.split("/", 1)[0]
        groups.setdefault((head if head in PARTITIONS else "top", clock), []).append((pin, cell, clock, early, late))
    spans = {}
    for name in ("top",) + PARTITIONS:
        try:
            spans[name] = registers(groups.get((name, "clk"), []), "clk")
        except InputError:
            where = "of the top's own" if name == "top" else f"under {name}/"
            raise InputError(f"{table} holds no clk register {where}") from None
    return rows, spans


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


def evaluate_partitions(report, tables):
    for level in LEVELS:
        for corner in CORNERS:
            name = f"partition/{level}/{corner}"
            try:
                early, late, count = registers(read_table(tables / f"{level}_{corner}.tsv"), "clk")
            except InputError as error:
                report.cannot(name, error)
                continue
            if corner == "slow":
                low, high = PARTITION_WINDOW_PS
                report.add(name, low <= early and late <= high,
                           f"{count} clk registers between {early:.0f} and {late:.0f} ps (window {low:.0f} to {high:.0f})")
            else:
                report.add(name, late - early <= SKEW_MAX_PS, f"{count} clk registers between {early:.0f} and {late:.0f} ps")


# every register of a top layout, flat, grouped by partition instance
def evaluate_levels(report, flat, build, stage):
    usable = True
    for layout in LAYOUTS:
        for corner in CORNERS:
            try:
                if stage != "final":
                    raise InputError(f"the flat tables time the final layouts, not {stage}")
                rows, spans = read_flat(flat, build, layout, corner)
            except InputError as error:
                report.cannot(f"levels/{layout}/{corner}", error)
                report.cannot(f"reg_clk/{layout}/{corner}", error)
                usable = False
                continue

            early = min(span[0] for span in spans.values())
            late = max(span[1] for span in spans.values())
            count = sum(span[2] for span in spans.values())
            text = ", ".join(f"{name} {span[0]:.0f} to {span[1]:.0f}" for name, span in spans.items())
            problems = []
            if late > INSERTION_MAX_PS:
                problems.append(f"insertion {late:.0f} ps over {INSERTION_MAX_PS:.0f}")
            if late - early > SKEW_MAX_PS:
                problems.append(f"skew {late - early:.0f} ps over {SKEW_MAX_PS:.0f}")
            if corner == "slow" and (early < WINDOW_PS[0] or late > WINDOW_PS[1]):
                problems.append(f"registers outside {WINDOW_PS[0]:.0f} to {WINDOW_PS[1]:.0f} ps")
            report.add(f"levels/{layout}/{corner}", not problems,
                       f"{count} clk registers by level (ps): {text}; skew {late - early:.0f} ps"
                       + (f"; {'; '.join(problems)}" if problems else ""))

            try:
                _, late, count = registers(rows, "reg_clk")
            except InputError as error:
                report.cannot(f"reg_clk/{layout}/{corner}", error)
                continue
            report.add(f"reg_clk/{layout}/{corner}", late <= INSERTION_MAX_PS,
                       f"{count} reg_clk registers, insertion {late:.0f} ps (at most {INSERTION_MAX_PS:.0f})")
    return usable


def main():
    parser = argparse.ArgumentParser(description="clock insertion and skew of the partitions and of every top layout")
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
