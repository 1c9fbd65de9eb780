#!/usr/bin/env python3
import argparse
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = {"slice": "ppe_slice", "tracker": "ppe_tracker"}
CORNERS = ("slow", "fast")


class InputError(Exception):
    pass


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise InputError(f"{name} is not set; run this through make, which reads the kit settings")
    return value.split()


def measure(build, level, corner, out, macro=None):
    layout = build / level / "final.def"
    spef = build / level / "eco.spef"
    for path in (layout, spef):
        if not path.is_file():
            raise InputError(f"missing layout file {path}")
    table = out / (f"{level}_{corner}.tsv" if macro is None else f"{level}_{corner}_{safe(macro)}.txt")
    table.unlink(missing_ok=True)
    rc = out / f"{level}_rc.tcl"
    rc.write_text(f"source {environment('KIT_RC')[0]}\nset_wire_rc -clock -layer M5\n")
    settings = dict(os.environ, MEMORY_TECH_LEF=environment("KIT_TECH_LEF")[0],
                    MEMORY_LEFS=" ".join(environment("KIT_CELL_LEFS") + environment("KIT_MACRO_LEFS")),
                    MEMORY_LIBS=" ".join(environment("KIT_SLOW_LIBS" if corner == "slow" else "KIT_FAST_LIBS")),
                    MEMORY_DEF=str(layout), MEMORY_SPEF=str(spef), MEMORY_RC=str(rc), MEMORY_OUT=str(table),
                    MEMORY_SDC=str(ROOT / "constraints" / f"{LEVELS[level]}_func.sdc"),
                    MEMORY_MACRO=macro or "")
    log = out / (f"{level}_{corner}.log" if macro is None else f"{level}_{corner}_{safe(macro)}.log")
    script = "memory_clocks.tcl" if macro is None else "memory_path.tcl"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts" / "clock" / script)],
                                cwd=ROOT, env=settings, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not table.is_file():
        raise InputError(f"the arrival run for {level} at {corner} failed; see {log}")
    return table


def safe(name):
    return "".join(c if c.isalnum() else "_" for c in name)


def arrivals(text, path, number):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        raise InputError(f"{path}:{number} holds no arrival list") from None
    return values


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing memory clock table {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 4:
            raise InputError(f"{path}:{number} is not 'macro, clock, write arrivals, read arrivals'")
        try:
            clock = float(words[1])
        except ValueError:
            raise InputError(f"{path}:{number} holds no clock arrival") from None
        write = arrivals(words[2], path, number)
        read = arrivals(words[3], path, number)
        rows.append((words[0], clock, statistics.median(write), len(write), statistics.median(read), len(read)))
    if not rows:
        raise InputError(f"no macro in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="each macro's clock against its write and read registers")
    parser.add_argument("levels", nargs="+", choices=sorted(LEVELS))
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--tables", action="store_true", help="read tables already in --out, run nothing")
    parser.add_argument("--path", metavar="MACRO", help="report this memory's clock path at --corner instead")
    parser.add_argument("--corner", choices=CORNERS, default="fast")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if arguments.path:
        if len(arguments.levels) != 1:
            print("memory clocks: --path takes one level")
            return 1
        try:
            report = measure(Path(arguments.build), arguments.levels[0], arguments.corner, out, arguments.path)
        except InputError as error:
            print(f"memory clocks: {error}")
            return 1
        print(report.read_text(), end="")
        return 0
    try:
        lines = []
        for level in arguments.levels:
            for corner in CORNERS:
                table = out / f"{level}_{corner}.tsv"
                if not arguments.tables:
                    table = measure(Path(arguments.build), level, corner, out)
                for macro, clock, write, writers, read, readers in read_table(table):
                    lines.append(f"{level:8s} {corner:5s} {macro:48s} {clock:7.1f} {write:7.1f} {clock - write:+6.1f} "
                                 f"{writers:5d} {read:7.1f} {clock - read:+6.1f} {readers:5d}")
    except InputError as error:
        print(f"memory clocks: {error}")
        return 1
    header = (f"{'level':8s} {'corner':5s} {'macro':48s} {'clock':>7s} {'write':>7s} {'diff':>6s} "
              f"{'regs':>5s} {'read':>7s} {'diff':>6s} {'regs':>5s}")
    report = "\n".join([header] + lines) + "\n"
    (out / "memory_clocks.txt").write_text(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
