#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = {"slice": "ppe_slice", "tracker": "ppe_tracker", "top": "ppe_top"}
PARTITIONS = {"u_tracker": "tracker", "u_slice0": "slice", "u_slice1": "slice", "u_slice2": "slice", "u_slice3": "slice"}
CORNERS = ("slow", "fast")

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
    blocks = ""
    if level == "top":
        for part in ("tracker", "slice"):
            view = ROOT / "build" / part / f"{LEVELS[part]}_{corner}.lib"
            lef = ROOT / "build" / part / f"{LEVELS[part]}.lef"
            for path in (view, lef):
                if not path.is_file():
                    raise InputError(f"missing partition view {path.relative_to(ROOT)}")
            libs.append(str(view))
            lefs.append(str(lef))
        blocks = " ".join([f"{instance}/clk" for instance in PARTITIONS] + ["u_tracker/reg_clk"])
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
                    ARRIVAL_SDC=str(ROOT / "constraints" / f"{LEVELS[level]}_func.sdc"), ARRIVAL_BLOCK_PINS=blocks)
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


class Report:
    def __init__(self, pending):
        self.pending, self.results = pending, []

    def add(self, name, passed, text):
        key = f"clock/{name}"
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


def evaluate(report, tables):
    inside = {}
    for level in ("slice", "tracker"):
        for corner in CORNERS:
            try:
                inside[level, corner] = read_table(tables / f"{level}_{corner}.tsv")
            except InputError as error:
                report.cannot(f"partition/{level}/{corner}", error)
                continue
            try:
                early, late, count = registers(inside[level, corner], "clk")
            except InputError as error:
                report.cannot(f"partition/{level}/{corner}", error)
                continue
            if corner == "slow":
                low, high = PARTITION_WINDOW_PS
                report.add(f"partition/{level}/{corner}", low <= early and late <= high,
                           f"{count} clk registers between {early:.0f} and {late:.0f} ps (window {low:.0f} to {high:.0f})")
            else:
                report.add(f"partition/{level}/{corner}", late - early <= SKEW_MAX_PS,
                           f"{count} clk registers between {early:.0f} and {late:.0f} ps")

    for corner in CORNERS:
        try:
            top = read_table(tables / f"top_{corner}.tsv")
            pins = {row[0]: row for row in top}
            spans = {"top": registers(top, "clk")[:2]}
            for instance, level in PARTITIONS.items():
                pin = pins.get(f"{instance}/clk")
                if pin is None:
                    raise InputError(f"the table has no arrival at {instance}/clk")
                if (level, corner) not in inside:
                    raise InputError(f"no arrival table for the {level} at {corner}")
                early, late, _ = registers(inside[level, corner], "clk")
                spans[instance] = (pin[3] + early, pin[4] + late)
        except InputError as error:
            report.cannot(f"levels/{corner}", error)
            continue
        early = min(span[0] for span in spans.values())
        late = max(span[1] for span in spans.values())
        text = ", ".join(f"{name} {span[0]:.0f} to {span[1]:.0f}" for name, span in spans.items())
        problems = []
        if late > INSERTION_MAX_PS:
            problems.append(f"insertion {late:.0f} ps over {INSERTION_MAX_PS:.0f}")
        if late - early > SKEW_MAX_PS:
            problems.append(f"skew {late - early:.0f} ps over {SKEW_MAX_PS:.0f}")
        if corner == "slow" and (early < WINDOW_PS[0] or late > WINDOW_PS[1]):
            problems.append(f"registers outside {WINDOW_PS[0]:.0f} to {WINDOW_PS[1]:.0f} ps")
        report.add(f"levels/{corner}", not problems, f"clk registers by level (ps): {text}; skew {late - early:.0f} ps"
                   + (f"; {'; '.join(problems)}" if problems else ""))

        try:
            pin = pins.get("u_tracker/reg_clk")
            tracker = inside.get(("tracker", corner))
            if tracker is None:
                raise InputError(f"no arrival table for the tracker at {corner}")
            _, late, _ = registers(tracker, "reg_clk")
            total = late + (pin[4] if pin else 0.0)
            report.add(f"reg_clk/{corner}", pin is not None and total <= INSERTION_MAX_PS,
                       f"reg_clk insertion {total:.0f} ps" if pin else "the table has no arrival at u_tracker/reg_clk")
        except InputError as error:
            report.cannot(f"reg_clk/{corner}", error)


def main():
    parser = argparse.ArgumentParser(description="clock insertion and skew across the levels")
    parser.add_argument("--stage", default="cts", help="layout stage whose DEF is read (build/LEVEL/STAGE.def)")
    parser.add_argument("--tables", help="read arrival tables from here instead of measuring them")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    arguments = parser.parse_args()
    report = Report(read_pending(Path(arguments.pending)))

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
    evaluate(report, tables)
    failed, opened = report.results.count(False), report.results.count(None)
    if opened:
        print(f"{opened} open on the pending list")
    print(f"{report.results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
