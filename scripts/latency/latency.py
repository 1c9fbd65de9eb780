#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "scan"))

from netlist import read_models  # noqa: E402

BENCH = [ROOT / "tb" / "ppe_tb.sv", ROOT / "tb" / "ppe_tb_watch.sv"]
BENCH_TOP = "ppe_tb"
PLUSARGS = ["+test=workload", "+latency", "+verilator+rand+reset+2"]
FIGURE = "ingest_to_write_cycles"
SEQUENTIAL = Path(__file__).resolve().parent / "sequential_cells.v"

# the limit of the specification's Latency section
LIMIT_EDGES = 12

VERILATOR = ["verilator", "--binary", "--timing", "-CFLAGS", "-O1", "--output-split", "20000",
             "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"]

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
MASTER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# fill, tap and decap cells have no pins, so they are left out of the copy
PHYSICAL = re.compile(r"^\s*(?:FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)


class LatencyError(Exception):
    pass


# worst latency of a run's log in edges, and every reason it fails
def judge(text, status):
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        problems.append("the log does not end in BENCH PASS")
    for line in lines:
        if line.startswith(("MISMATCH", "BENCH FAIL", "%Error", "%Fatal")):
            problems.append(line.strip())
    if not any(line.startswith("latency: ") for line in lines):
        problems.append("no latency summary")
    figures = [line for line in lines if line.startswith(f"FIGURE {FIGURE}")]
    worst = None
    if len(figures) != 1:
        problems.append(f"{len(figures)} FIGURE {FIGURE} lines, 1 expected")
    else:
        match = re.fullmatch(rf"FIGURE {FIGURE} (\d+)", figures[0].strip())
        if not match:
            problems.append(f"unparsed figure line: {figures[0].strip()}")
        else:
            worst = int(match[1])
            if worst > LIMIT_EDGES:
                problems.append(f"worst latency {worst} edges, above {LIMIT_EDGES}")
    return worst, problems


# A name defined by more than one netlist is renamed in each partition's
# netlist with the partition's top in front, as the flat timing run does, so
# the top keeps its names.
def prepare_netlists(files, out):
    texts = []
    owners = {}
    for path in files:
        if not path.is_file():
            raise LatencyError(f"missing netlist {path}")
        text = path.read_text()
        names = MODULE.findall(text)
        if not names:
            raise LatencyError(f"{path} defines no module")
        texts.append((path, text, names))
        for name in names:
            owners.setdefault(name, []).append(path)
    clashes = {name for name, paths in owners.items() if len(paths) > 1}
    notes = []
    prepared = []
    for index, (path, text, names) in enumerate(texts):
        if index > 0:
            for name in sorted(clashes & set(names)):
                if name == names[0]:
                    raise LatencyError(f"{name}, the top module of {path}, is defined in another netlist too")
                new = f"{names[0]}__{name.lstrip(chr(92))}"
                pattern = re.compile(rf"^(\s*(?:module\s+)?){re.escape(name)}(?=[\s(;#])", re.M)
                text, count = pattern.subn(lambda match: match[1] + new, text)
                notes.append(f"renamed {name} in {path} as {new} ({count - 1} instances)")
        text, dropped = PHYSICAL.subn("", text)
        target = out / f"{index}_{path.parent.name}_{path.name}"
        target.write_text(text)
        prepared.append(target)
        notes.append(f"{path}: {len(names)} modules, {dropped} fill and tap cells left out")
    return prepared, notes


# the kit models only the R flavour, so every L and SL cell becomes a wrapper of it
def write_aliases(netlists, cell_models, macro_models, path):
    models = {}
    for model in cell_models:
        models.update(read_models(model))
    defined = set()
    for model in macro_models:
        defined.update(MODULE.findall(model.read_text()))
    used = set()
    for netlist in netlists:
        text = netlist.read_text()
        defined.update(MODULE.findall(text))
        used.update(MASTER.findall(text))
    used -= {"module", "input", "output", "inout", "wire", "assign"}
    lines = []
    for master in sorted(used - defined - set(models)):
        match = FLAVOUR.match(master)
        base = match[1] + "R" if match else None
        if base not in models:
            raise LatencyError(f"no model for cell {master}")
        pins = models[base]["pins"]
        lines.append(f"module {master} ({', '.join(pins)});")
        lines += [f"  {direction} {pin};" for pin, direction in pins.items()]
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {base} model ({connections});" if pins else f"  {base} model ();")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# A kit file that defines one of the project's register models is left out
# whole, so each of its other cells has no model and stops the netlist runs.
def with_sequential_models(cells, sequential=SEQUENTIAL):
    if not sequential.is_file():
        raise LatencyError(f"missing {sequential}")
    own = set(MODULE.findall(sequential.read_text()))
    kept = []
    notes = []
    for path in cells:
        shared = own & set(MODULE.findall(path.read_text(errors="replace")))
        if shared:
            notes.append(f"left out {path}, which defines {', '.join(sorted(shared))} of {sequential.name}")
        else:
            kept.append(path)
    return kept + [sequential], notes


def run_design(name, sources, args, out):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in sources + BENCH))

    build_log = folder / "verilator.log"
    command = VERILATOR + ["-j", str(args.threads), "--top-module", BENCH_TOP, "-Mdir", str(folder / "obj"),
                           "-o", BENCH_TOP, "-f", str(listing)]
    try:
        with open(build_log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=args.build_timeout).returncode
    except subprocess.TimeoutExpired:
        return None, [f"the build ran longer than {args.build_timeout} s"]
    except OSError as error:
        return None, [f"the simulator did not start: {error}"]
    if status != 0:
        return None, [f"the build stopped with code {status}; see {build_log}"]

    log = folder / "sim.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run([str(folder / "obj" / BENCH_TOP)] + PLUSARGS, stdout=handle,
                                    stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.run_timeout).returncode
    except subprocess.TimeoutExpired:
        return None, [f"the run took longer than {args.run_timeout} s; see {log}"]
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("latency: ", "FIGURE ")):
            print(f"  {name}: {line}")
    worst, problems = judge(text, status)
    if problems:
        problems.append(f"see {log}")
    return worst, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL files of the top and its partitions")
    parser.add_argument("--netlist", nargs="+", action="append", default=[], metavar="NAME FILE",
                        help="a design name, the top's netlist, then the partitions' netlists")
    parser.add_argument("--cells", nargs="+", default=[], help="the kit's Verilog cell models")
    parser.add_argument("--macros", nargs="+", default=[], help="models of the memory macros")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    cells = [Path(path).resolve() for path in args.cells]
    macros = [Path(path).resolve() for path in args.macros]
    missing = [str(path) for path in cells + macros + BENCH if not path.is_file()]
    if not args.rtl and not args.netlist:
        missing.append("every design (no --rtl or --netlist given)")

    designs = []
    if args.rtl:
        rtl = [Path(path).resolve() for path in args.rtl]
        missing += [str(path) for path in rtl if not path.is_file()]
        designs.append(("rtl", lambda: list(dict.fromkeys(rtl)) + macros + cells))
    for entry in args.netlist:
        if len(entry) < 2:
            missing.append(f"the netlists of {entry[0]}")
            continue
        name, files = entry[0], [Path(path).absolute() for path in entry[1:]]

        def sources(name=name, files=files):
            folder = out / name
            folder.mkdir(parents=True, exist_ok=True)
            prepared, notes = prepare_netlists(files, folder)
            for note in notes:
                print(f"  {name}: {note}")
            aliases = folder / "aliases.v"
            write_aliases(prepared, cells, macros, aliases)
            return cells + [aliases] + macros + prepared

        designs.append((name, sources))
    if missing:
        for item in missing:
            print(f"FAIL  missing {item}")
        return 1
    if not cells:
        print("FAIL  no cell models given")
        return 1

    try:
        cells, notes = with_sequential_models(cells)
    except LatencyError as error:
        print(f"FAIL  {error}")
        return 1
    for note in notes:
        print(f"  {note}")

    results = []
    for name, sources in designs:
        print(f"latency run of {name}")
        try:
            worst, problems = run_design(name, sources(), args, out)
        except LatencyError as error:
            worst, problems = None, [str(error)]
        results.append((name, worst, problems))

    print(f"ingest to macro write, at most {LIMIT_EDGES} edges without contention")
    for name, worst, problems in results:
        figure = "no figure" if worst is None else f"worst {worst} edges"
        print(f"{'FAIL' if problems else 'PASS'}  {name}: {figure}")
        for problem in problems[:10]:
            print(f"      {problem}")
    failed = sum(1 for _, _, problems in results if problems)
    print(f"latency: {len(results) - failed} of {len(results)} designs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
