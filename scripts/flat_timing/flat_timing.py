#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "clock"))

import stitch  # noqa: E402
from clock_tree import TreeError, read_tree  # noqa: E402

TOPS = {"top": "ppe_top", "narrow": "ppe_top", "slice": "ppe_slice", "tracker": "ppe_tracker"}
INSTANCES = {"u_slice0": "slice", "u_slice1": "slice", "u_slice2": "slice", "u_slice3": "slice", "u_tracker": "tracker"}
CORNERS = ("slow", "fast")

# tie cells and unloaded outputs have no extracted net; a parasitics file that
# does not match its netlist, or a net left unjoined at a partition pin, leaves
# hundreds of drivers bare or partly annotated
UNANNOTATED_LIMIT = 50
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


class InputError(Exception):
    pass


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise InputError(f"{name} is not set; run this through make, which reads the kit settings")
    return value.split()


def modules(path):
    return MODULE.findall(Path(path).read_text())


# Every netlist defines its own modules. A name defined by more than one is
# renamed in each partition's netlist with the partition's name in front, so
# the top's copy keeps its name and every level links to its own copy.
def resolve_modules(netlists, top_level, out):
    owners = {}
    for level, path in netlists.items():
        if not Path(path).is_file():
            raise InputError(f"missing netlist {path}")
        found = modules(path)
        if not found:
            raise InputError(f"{path} defines no module")
        if TOPS[level] not in found:
            raise InputError(f"{path} does not define {TOPS[level]}")
        for name in found:
            owners.setdefault(name, []).append(level)
    clashes = {name: levels for name, levels in owners.items() if len(levels) > 1}
    for name, levels in clashes.items():
        if name in TOPS.values():
            raise InputError(f"{name} is defined in the netlists of {' and '.join(levels)}; a partition's own module "
                             "can't be renamed, because the top instantiates it by that name")
    resolved, renamed = {}, []
    for level, path in netlists.items():
        names = sorted(name for name, levels in clashes.items() if level in levels and level != top_level)
        if not names:
            resolved[level] = Path(path)
            continue
        text = Path(path).read_text()
        for name in names:
            new = f"{level}__{name.lstrip(chr(92))}"
            pattern = re.compile(rf"^(\s*(?:module\s+)?){re.escape(name)}(?=[\s(;#])", re.M)
            text, count = pattern.subn(lambda match: match[1] + new, text)
            renamed.append(f"{name} in the {level} netlist as {new} ({count - 1} instances)")
        target = out / f"{level}_final.v"
        target.write_text(text)
        resolved[level] = target
    return resolved, renamed


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


# Every stage signs the files it read. The top's routed repair must have read
# the partition views that are there now, and each view must come from the
# partition's database and extraction that are there now, or the run would
# join layouts of different builds.
def check_builds(level, build):
    signed = [(build / level / "eco.sig", lambda path: "/slice/" in path or "/tracker/" in path)]
    signed += [(build / part / "abstract.sig", lambda path: path.endswith(("final.odb", "eco.spef"))) for part in ("slice", "tracker")]
    for signature, wanted in signed:
        if not signature.is_file():
            raise InputError(f"missing stage signature {signature}, so the build can't be matched")
        checked = 0
        for line in signature.read_text().splitlines():
            words = line.split()
            if len(words) != 2 or len(words[0]) != 64 or not wanted(words[1]):
                continue
            path = Path(words[1])
            path = path if path.is_absolute() else ROOT / path
            if not path.is_file() or digest(path) != words[0]:
                raise InputError(f"{words[1]} changed after {signature} was written; the levels come from different builds")
            checked += 1
        if not checked:
            raise InputError(f"{signature} signs no partition file")


def stamps(paths):
    return [(str(path), path.stat().st_mtime_ns, path.stat().st_size) if path.is_file() else (str(path), None, None)
            for path in map(Path, paths)]


# OpenSTA keeps one parasitic network for a net that crosses into a partition,
# the last one read, so the top's wire and the partition's wire behind the pin
# are joined into one network and read last.
def join_boundary(level, build, out):
    loaded, partitions = {}, {}
    for instance, part in INSTANCES.items():
        path = build / part / "eco.spef"
        partitions[instance] = loaded.setdefault(path, stitch.Spef(path))
    target = out / f"{level}_boundary.spef"
    joined, alone = stitch.stitch(stitch.Spef(build / level / "eco.spef"), partitions, target)
    return target, joined, alone


# The netlists and extractions a run read, by their names in the build folder,
# so that a reader of its arrival table can tell whether the layouts changed since.
def input_names(level):
    return [f"{part}/final.v" for part in ("slice", "tracker", level)] + [f"{part}/eco.spef" for part in ("slice", "tracker", level)]


def input_record(level, build):
    return "".join(f"{digest(build / name)}  {name}\n" for name in input_names(level))


def run_corner(level, corner, netlists, build, out, boundary, record):
    libs = environment("KIT_SLOW_LIBS" if corner == "slow" else "KIT_FAST_LIBS")
    spefs = []
    for instance, part in INSTANCES.items():
        spefs += [instance, str(build / part / "eco.spef")]
    spefs += ["-", str(build / level / "eco.spef"), "-", str(boundary)]
    for path in spefs[1::2]:
        if not Path(path).is_file():
            raise InputError(f"missing parasitics {path}")
    prefix = out / f"{level}_{corner}"
    for stale in out.glob(f"{level}_{corner}.*"):
        stale.unlink()
    settings = dict(os.environ, FLAT_LIBS=" ".join(libs), FLAT_TOP=TOPS[level],
                    FLAT_NETLISTS=" ".join(str(netlists[name]) for name in ("slice", "tracker", level)),
                    FLAT_SPEFS=" ".join(spefs), FLAT_SDC=str(ROOT / "constraints" / f"{TOPS[level]}_func.sdc"),
                    FLAT_EXTRA_SDC=str(HERE / "partitions.sdc"), FLAT_OUT=str(prefix))
    start = time.monotonic()
    with open(f"{prefix}.log", "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-exit", str(HERE / "flat_timing.tcl")], cwd=ROOT, env=settings,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    seconds = time.monotonic() - start
    Path(f"{prefix}.seconds").write_text(f"{seconds:.0f}\n")
    if result.returncode != 0:
        raise InputError(f"the timing run of {level} at {corner} stopped with code {result.returncode}; see {prefix}.log")
    Path(f"{prefix}.inputs").write_text(record)


def read_summary(prefix):
    path = Path(f"{prefix}.summary")
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing timing summary {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(worst slack|tns) (max|min) (-?[\d.]+(?:e[-+]?\d+)?)", line.strip())
        if not match:
            raise InputError(f"{path}:{number} is not 'worst slack|tns max|min VALUE': {line.strip()}")
        figures[match[1], match[2]] = float(match[3])
    missing = [f"{kind} {side}" for kind in ("worst slack", "tns") for side in ("max", "min") if (kind, side) not in figures]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    return figures


def worst_path(prefix, kind):
    path = Path(f"{prefix}.{kind}.rpt")
    if not path.is_file():
        raise InputError(f"missing path report {path}")
    found = []
    for report in re.split(r"^(?=Startpoint: )", path.read_text(), flags=re.M)[1:]:
        start = re.match(r"Startpoint: (\S+)", report)
        end = re.search(r"^Endpoint: (\S+)", report, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", report, re.M)
        if not end or not slack:
            raise InputError(f"{path} holds a path without an endpoint or slack")
        found.append((float(slack[1]), start[1], end[1]))
    if not found:
        raise InputError(f"{path} holds no path")
    slack, start, end = min(found)
    return f"{start} to {end}, {slack:.1f} ps"


def annotation(prefix):
    path = Path(f"{prefix}.annotation.rpt")
    if not path.is_file():
        raise InputError(f"missing annotation report {path}")
    text = path.read_text()
    counts = {kind: int(number) for number, kind in re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)}
    if "unannotated" not in counts:
        raise InputError(f"{path} holds no annotation count")
    # open outputs (a spare cell's) carry no wire to annotate, and are left out
    opens_path = Path(f"{prefix}.open_outputs")
    if not opens_path.is_file():
        raise InputError(f"missing list of open outputs {opens_path}")
    opens = set(opens_path.read_text().split())
    section = text.split("unannotated drivers", 1)[1].split("Found ", 1)[0] if "Found" in text else ""
    listed = set(section.split())
    if not opens <= listed:
        raise InputError(f"{opens_path} names drivers that {path} does not list as unannotated")
    return counts.get("unannotated", 0) - len(opens), counts.get("partially unannotated", 0)


def arrivals(prefix):
    try:
        pins = read_tree(f"{prefix}.arrivals.tsv")
    except TreeError as error:
        raise InputError(str(error)) from None
    record = Path(f"{prefix}.inputs")
    if not record.is_file() or not record.read_text().strip():
        raise InputError(f"missing input record {record}, so the table can't be matched to the layouts")
    return sum(pin.kind == "register" for pin in pins), len(pins)


def evaluate(level, corners, out):
    results = []
    for corner in corners:
        prefix = out / f"{level}_{corner}"
        name = f"flat/{level}/{corner}"
        try:
            figures = read_summary(prefix)
            paths = {kind: worst_path(prefix, kind) for kind in ("setup", "hold")}
            bare, partial = annotation(prefix)
        except InputError as error:
            print(f"FAIL  {name}: cannot run: {error}")
            results.append(False)
            continue
        if bare > UNANNOTATED_LIMIT or partial > UNANNOTATED_LIMIT:
            print(f"FAIL  {name}: {bare} drivers have no parasitics and {partial} miss some of their loads, "
                  f"more than {UNANNOTATED_LIMIT}; see {prefix}.annotation.rpt")
            results.append(False)
        seconds = Path(f"{prefix}.seconds").read_text().strip() if Path(f"{prefix}.seconds").is_file() else "?"
        for kind, side in (("setup", "max"), ("hold", "min")):
            slack, total = figures["worst slack", side], figures["tns", side]
            passed = slack >= 0
            results.append(passed)
            print(f"{'PASS' if passed else 'FAIL'}  {name}/{kind}: worst slack {slack:.1f} ps, total {total:.1f} ps; "
                  f"worst path {paths[kind]}")
        try:
            count, pins = arrivals(prefix)
            results.append(True)
            print(f"PASS  {name}/arrivals: {count} register clock pins of {pins} clock tree pins in {prefix}.arrivals.tsv")
        except InputError as error:
            results.append(False)
            print(f"FAIL  {name}/arrivals: cannot run: {error}")
        print(f"note  {name}: {bare} drivers without parasitics, {partial} partly annotated; {seconds} s")
    return results


def main():
    parser = argparse.ArgumentParser(description="setup and hold of a top level with its partitions' netlists in place")
    parser.add_argument("--level", choices=("top", "narrow"), required=True)
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", help="report folder (default BUILD/checks/flat)")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--reports", action="store_true", help="judge the reports already in the folder, without a run")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    out = Path(arguments.out) if arguments.out else build / "checks" / "flat"
    out.mkdir(parents=True, exist_ok=True)

    if not arguments.reports:
        start = time.monotonic()
        try:
            netlists = {level: build / level / "final.v" for level in ("slice", "tracker", arguments.level)}
            netlists, renamed = resolve_modules(netlists, arguments.level, out)
            for line in renamed:
                print(f"note  renamed {line}")
            check_builds(arguments.level, build)
            boundary, joined, alone = join_boundary(arguments.level, build, out)
            print(f"note  joined {joined} nets across partition pins; {len(alone)} partition pins reached by no net of the top"
                  + (f" ({', '.join(alone[:5])})" if alone else ""))
        except (InputError, stitch.InputError, OSError) as error:
            print(f"FAIL  flat/{arguments.level}: cannot run: {error}")
            return 1

        inputs = [*netlists.values()] + [build / name for name in input_names(arguments.level)]
        before = stamps(inputs)
        record = input_record(arguments.level, build)

        def one(corner):
            try:
                run_corner(arguments.level, corner, netlists, build, out, boundary, record)
            except (InputError, subprocess.TimeoutExpired) as error:
                print(f"note  {error}")

        with ThreadPoolExecutor(len(arguments.corners)) as pool:
            list(pool.map(one, arguments.corners))
        if stamps(inputs) != before:
            for corner in arguments.corners:
                Path(out / f"{arguments.level}_{corner}.inputs").unlink(missing_ok=True)
            print(f"FAIL  flat/{arguments.level}: the layouts were rewritten during the run, so its figures mix two builds")
            return 1
        print(f"note  flat/{arguments.level}: {' and '.join(arguments.corners)} took {time.monotonic() - start:.0f} s together")

    results = evaluate(arguments.level, arguments.corners, out)
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
