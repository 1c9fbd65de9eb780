#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
TOPS = {"top": "ppe_top", "narrow": "ppe_top"}
PARTITIONS = {"tracker": "ppe_tracker", "slice": "ppe_slice"}
LEVELS = {**PARTITIONS, **TOPS}

# masters with no timing view that a netlist may hold
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# log lines that fail a session: errors, and SDC names that match nothing
LOG_FAULTS = re.compile(r"\[ERROR|^Error|\bError:|STA-(0363|0364|0365|0366|0367|0471)\]|not found|black box", re.M)

CHECK_ROLES = {"setup", "recovery"}
HOLD_ROLES = {"hold", "removal"}
CLOCK_ROLES = {"width", "period", "min clock tree path", "max clock tree path"}


class InputError(Exception):
    pass


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise InputError(f"{name} is not set; run this through make, which reads the kit settings")
    return value.split()


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing {path}")
    return path


# LEF macros: class, size, origin and pins with their port rectangles
def read_lef(path):
    lines = need(path).read_text().splitlines()
    macros = {}
    macro = pin = None
    in_port = in_obs = in_properties = False
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number}"
        if in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None:
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif words[0] == "MACRO" and len(words) >= 2:
                macro = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            continue
        if in_obs:
            in_obs = words[0] != "END"
            continue
        if pin is not None:
            if in_port:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    if layer is None or len(values) != 4:
                        raise InputError(f"{where}: a pin rectangle without its layer or four corners")
                    try:
                        x1, y1, x2, y2 = map(float, values)
                    except ValueError:
                        raise InputError(f"{where}: a pin rectangle that is not four numbers") from None
                    pin["ports"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif words[0] == "END":
                    in_port = False
                elif words[0] != "CLASS":
                    raise InputError(f"{where}: '{raw.strip()}' is not read in a pin port")
            elif words[0] == "PORT":
                in_port, layer = True, None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "CLASS":
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise InputError(f"{where}: unreadable SIZE") from None
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            macro = None
    if macro is not None or pin is not None:
        raise InputError(f"{path} ends inside a macro")
    return macros


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# A one-instance wrapper around a view, with a port for every signal pin of
# its LEF, standing in for the chip netlist that the project does not hold.
def wrapper_netlist(module, macro, wrapper="engine_wrapper"):
    buses = {}
    for name, pin in sorted(signal_pins(macro).items()):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        if not re.fullmatch(r"\w+", base):
            raise InputError(f"pin {name} has no plain Verilog name")
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None:
            raise InputError(f"pin {name} has direction '{pin['direction']}', which a wrapper does not take")
        if base in buses and (index is None or buses[base]["direction"] != direction or not buses[base]["indexes"]):
            raise InputError(f"pin {name} does not match the other bits of {base}")
        entry = buses.setdefault(base, {"direction": direction, "indexes": []})
        if index is not None:
            entry["indexes"].append(index)
    if not buses:
        raise InputError(f"{module} has no signal pin")
    declarations, connections = [], []
    for base, entry in sorted(buses.items()):
        width = ""
        if entry["indexes"]:
            low, high = min(entry["indexes"]), max(entry["indexes"])
            if sorted(entry["indexes"]) != list(range(low, high + 1)):
                raise InputError(f"bus {base} has gaps")
            width = f"[{high}:{low}] "
        declarations.append(f"  {entry['direction']} {width}{base};\n")
        connections.append(f"    .{base}({base})")
    return (f"module {wrapper} ({', '.join(sorted(buses))});\n" + "".join(declarations)
            + f"  {module} u_engine (\n" + ",\n".join(connections) + ");\nendmodule\n")


def clock_lines(sdc):
    lines = [line for line in need(sdc).read_text().splitlines() if line.strip().startswith("create_clock")]
    if not lines:
        raise InputError(f"{sdc} creates no clock")
    return "\n".join(lines) + "\n"


def run_session(name, settings, out, timeout):
    log = out / f"{name}.log"
    env = dict(os.environ, VIEW_OUT=str(out / name), **settings)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "read_views.tcl")], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise InputError(f"the session timed out after {timeout} s; see {log}") from None
        except OSError as error:
            raise InputError(f"openroad does not start: {error}") from None
    if result.returncode != 0:
        raise InputError(f"the session ended with {result.returncode}; see {log}")


def read_table(path, columns):
    rows = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) not in columns:
            raise InputError(f"{path}:{number} is not a row of {sorted(columns)} fields")
        rows.append(words)
    return rows


def judge_log(prefix):
    log = need(f"{prefix}.log").read_text()
    if "views: read back" not in log:
        raise InputError(f"{prefix}.log does not reach its end")
    faults = [line.strip() for line in log.splitlines() if LOG_FAULTS.search(line)]
    return [f"log: {line}" for line in faults[:5]] + ([f"log: {len(faults) - 5} more"] if len(faults) > 5 else [])


def judge_masters(prefix, classes):
    problems = []
    for row in read_table(f"{prefix}.masters", {3}):
        master, count, timed = row
        if timed == "1":
            continue
        if not classes.get(master, "").startswith(PHYSICAL_CLASSES):
            problems.append(f"{count} instances of {master} are not linked to a timing view")
    return problems


# An asynchronous input is bounded in its level's own SDC by set_max_delay with
# its hold check dropped. A Liberty view carries no such exception, so that
# pin has no arc, and it is accepted only where the SDC says so.
def asynchronous_inputs(sdc):
    text = need(sdc).read_text()
    bounded = set(re.findall(r"^\s*set_max_delay\b.*\[get_(?:ports|pins) ([^\]\s]+)\]\s*$", text, re.M))
    unheld = set(re.findall(r"^\s*set_false_path\s+-hold\b.*\[get_(?:ports|pins) ([^\]\s]+)\]\s*$", text, re.M))
    return {name.rsplit("/", 1)[-1] for name in bounded & unheld}


# Every signal pin of a view has its arcs: an input is checked for setup and
# hold or starts arcs of its own (a clock, or a path to an output), and an
# output is driven.
def judge_arcs(prefix, lefs, sdcs):
    pins, arcs, problems, accepted = {}, {}, [], []
    for row in read_table(f"{prefix}.arcs", {3, 4, 5}):
        if row[0] == "cell" and len(row) == 3:
            problems.append(f"{row[2]} timing views define {row[1]}, not one")
        elif row[0] == "pin" and len(row) == 4:
            pins.setdefault(row[1], {})[row[2]] = row[3]
        elif row[0] == "arc" and len(row) == 5:
            arcs.setdefault(row[1], []).append((row[2], row[3], row[4]))
        else:
            raise InputError(f"{prefix}.arcs holds an unknown row {row}")
    for master, macro in lefs.items():
        lib_pins = pins.get(master, {})
        if not lib_pins:
            problems.append(f"{master} has no pin in its Liberty view")
            continue
        lef_pins = set(signal_pins(macro))
        if lef_pins != set(lib_pins):
            only_lef = sorted(lef_pins - set(lib_pins))[:5]
            only_lib = sorted(set(lib_pins) - lef_pins)[:5]
            problems.append(f"{master}: LEF and Liberty pins differ (LEF only {only_lef}, Liberty only {only_lib})")
        starts, ends = {}, {}
        for start, end, role in arcs.get(master, []):
            starts.setdefault(start, set()).add(role)
            ends.setdefault(end, set()).add(role)
        bare = []
        untimed = asynchronous_inputs(sdcs[master])
        for pin, direction in sorted(lib_pins.items()):
            reached = ends.get(pin, set())
            if direction == "output":
                good = bool(reached - CLOCK_ROLES)
            elif direction == "input":
                good = pin in starts or (bool(reached & CHECK_ROLES) and bool(reached & HOLD_ROLES))
                if not good and pin in untimed:
                    good = True
                    accepted.append(f"{master}/{pin}")
            else:
                good = False
            if not good:
                bare.append(f"{pin} ({direction})")
        if bare:
            problems.append(f"{master}: {len(bare)} pins without arcs, {', '.join(bare[:5])}")
    return problems, accepted


def judge_reports(prefix):
    problems = []
    path = Path(f"{prefix}.setup_check.rpt")
    if not path.is_file():
        raise InputError(f"missing {path}")
    lines = path.read_text().strip().splitlines()
    if lines:
        problems.append(f"check_setup: {' / '.join(lines[:3])}")
    for side in ("max", "min"):
        report = need(f"{prefix}.{side}.rpt").read_text()
        if not re.search(r"slack \((MET|VIOLATED)\)", report):
            problems.append(f"report_checks -path_delay {side} finds no path")
    return problems


def worst_slack(prefix):
    text = need(f"{prefix}.summary").read_text()
    found = dict(re.findall(r"worst slack (max|min) (-?[\d.]+)", text))
    if set(found) != {"max", "min"}:
        raise InputError(f"{prefix}.summary holds no worst slack")
    return float(found["max"]), float(found["min"])


def judge_annotation(prefix):
    text = need(f"{prefix}.annotation.rpt").read_text()
    counts = {kind: int(number) for number, kind in re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)}
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise InputError(f"{prefix}.annotation.rpt holds no annotation counts")
    rows = read_table(f"{prefix}.bare", {2}) if counts["unannotated"] else []
    if len(rows) != counts["unannotated"]:
        raise InputError(f"{prefix}.bare lists {len(rows)} drivers, the report {counts['unannotated']}")
    problems = []
    loaded = [name for name, loads in rows if loads != "0"]
    if loaded:
        problems.append(f"{len(loaded)} loaded drivers without parasitics, {', '.join(loaded[:5])}")
    if counts["partially unannotated"]:
        problems.append(f"{counts['partially unannotated']} drivers partly annotated")
    return problems, len(rows)


def kit_classes(paths):
    classes = {}
    for path in paths:
        for name, macro in read_lef(path).items():
            classes[name] = macro["class"]
    return classes


class Report:
    def __init__(self):
        self.results = []

    def add(self, name, problems, note=""):
        self.results.append(not problems)
        if problems:
            for problem in problems[1:]:
                print(f"      {problem}")
            print(f"FAIL  {name}: {problems[0]}" + (f" ({len(problems) - 1} more above)" if len(problems) > 1 else ""))
        else:
            print(f"PASS  {name}" + (f": {note}" if note else ""))

    def cannot(self, name, error):
        self.add(name, [f"cannot run: {error}"])


# Partition views in a session of the level above: the top's routed netlist and
# parasitics with the partitions' LEF and Liberty at one corner, in one mode.
def context_session(level, corner, mode, handoff):
    module = TOPS[level]
    folder = handoff / level
    lefs = [need(handoff / part / f"{name}.lef") for part, name in PARTITIONS.items()]
    libs = [need(handoff / part / f"{name}_{corner}.lib") for part, name in PARTITIONS.items()]
    return {
        "VIEW_LEFS": " ".join(environment("KIT_TECH_LEF") + environment("KIT_CELL_LEFS") + environment("KIT_MACRO_LEFS")
                              + [str(path) for path in lefs]),
        "VIEW_LIBS": " ".join(environment(f"KIT_{corner.upper()}_LIBS") + [str(path) for path in libs]),
        "VIEW_NETLIST": str(need(folder / f"{module}.v")),
        "VIEW_TOP": module,
        "VIEW_SDC": str(need(folder / f"{module}_{mode}.sdc")),
        "VIEW_SPEF": str(need(folder / f"{module}.spef")),
        "VIEW_MASTERS": " ".join(PARTITIONS.values()),
        "VIEW_WRAPPED": "",
    }


# a top's own LEF and Liberty, around which a wrapper is generated
def wrapper_session(level, corner, handoff, out):
    module = TOPS[level]
    folder = handoff / level
    lef = need(folder / f"{module}.lef")
    macros = read_lef(lef)
    if module not in macros:
        raise InputError(f"{lef} defines no macro {module}")
    netlist = out / f"{level}_wrapper.v"
    netlist.write_text(wrapper_netlist(module, macros[module]))
    sdc = out / f"{level}_wrapper.sdc"
    sdc.write_text(clock_lines(folder / f"{module}_func.sdc"))
    return {
        "VIEW_LEFS": " ".join(environment("KIT_TECH_LEF") + [str(lef)]),
        "VIEW_LIBS": str(need(folder / f"{module}_{corner}.lib")),
        "VIEW_NETLIST": str(netlist),
        "VIEW_TOP": "engine_wrapper",
        "VIEW_SDC": str(sdc),
        "VIEW_SPEF": "",
        "VIEW_MASTERS": module,
        "VIEW_WRAPPED": module,
    }


def judge_session(report, name, prefix, lefs, sdcs, classes, spef):
    try:
        arc_problems, accepted = judge_arcs(prefix, lefs, sdcs)
        report_problems = judge_reports(prefix)
        problems = judge_log(prefix) + judge_masters(prefix, classes) + arc_problems + report_problems
        note = f"asynchronous inputs without setup and hold arcs {', '.join(accepted)}; " if accepted else ""
        if spef:
            more, bare = judge_annotation(prefix)
            problems += more
            note += f"{bare} unloaded drivers without parasitics; "
        setup, hold = worst_slack(prefix)
        report.add(name, problems, f"{note}worst slack {setup:.1f} ps setup, {hold:.1f} ps hold (not judged here)")
    except InputError as error:
        report.cannot(name, error)


def timing(report, arguments):
    handoff, out = Path(arguments.handoff), Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        classes = kit_classes(environment("KIT_CELL_LEFS") + environment("KIT_MACRO_LEFS"))
    except InputError as error:
        report.cannot("views/kit", error)
        return
    jobs = []
    for level in arguments.tops:
        for corner in arguments.corners:
            for mode in MODES if "partitions" in arguments.views else ():
                jobs.append((f"{level}_{corner}_{mode}", f"views/{level}/partitions/{corner}/{mode}",
                             lambda level=level, corner=corner, mode=mode: context_session(level, corner, mode, handoff),
                             {name: handoff / part / f"{name}.lef" for part, name in PARTITIONS.items()}, True))
            if "own" in arguments.views:
                jobs.append((f"{level}_{corner}_wrapper", f"views/{level}/own/{corner}",
                             lambda level=level, corner=corner: wrapper_session(level, corner, handoff, out),
                             {TOPS[level]: handoff / level / f"{TOPS[level]}.lef"}, False))

    def one(job):
        session, name, settings, lefs, spef = job
        try:
            for stale in out.glob(f"{session}.*"):
                stale.unlink()
            run_session(session, settings(), out, arguments.timeout)
            return None
        except InputError as error:
            return error

    with ThreadPoolExecutor(arguments.jobs) as pool:
        errors = list(pool.map(one, jobs)) if not arguments.reports else [None] * len(jobs)
    for (session, name, _, lef_paths, spef), error in zip(jobs, errors):
        if error is not None:
            report.cannot(name, error)
            continue
        try:
            lefs = {master: read_lef(path)[master] for master, path in lef_paths.items()}
        except KeyError as error:
            report.cannot(name, f"the LEF view does not define its macro {error}")
            continue
        except InputError as error:
            report.cannot(name, error)
            continue
        sdcs = {master: path.with_suffix(".sdc") for master, path in lef_paths.items()}
        judge_session(report, name, out / session, lefs, sdcs, classes, spef)


def layer_map(path):
    text = need(path).read_text()
    match = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", text.split("<lefdef>", 1)[-1], re.S)
    if not match:
        raise InputError(f"{path} holds no LEF/DEF layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match[1]):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise InputError(f"{path} has an empty layer map")
    return layers


# The GDS against its LEF: the top cell's extent is the LEF outline, and every
# LEF pin rectangle is covered by a shape on its layer and labelled with the
# pin's name in the top cell.
def check_gds(gds, lef, module, layers):
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("KLayout's Python module is missing; run with $PYTHON_EXE") from None
    macros = read_lef(lef)
    if module not in macros:
        raise InputError(f"{lef} defines no macro {module}")
    macro = macros[module]
    if macro["size"] is None:
        raise InputError(f"{lef} gives {module} no SIZE")
    layout = db.Layout()
    try:
        layout.read(str(need(gds)))
    except RuntimeError as error:
        raise InputError(f"{gds} does not read: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [module]:
        raise InputError(f"{gds} has top cells {tops}, not {module} alone")
    top = layout.cell(module)
    problems = []
    dbu = layout.dbu
    width, height = macro["size"]
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    if macro["origin"] != (0.0, 0.0):
        problems.append(f"LEF origin {macro['origin']}, not 0 0")
    if top.bbox() != outline:
        problems.append(f"GDS extent {top.dbbox()} is not the LEF size {width} x {height}")

    def index(name):
        if name not in layers:
            return None
        return layout.find_layer(*layers[name])

    labels = {}
    for name, (layer, datatype) in layers.items():
        if not name.endswith((".LABEL", ".PIN")):
            continue
        found = layout.find_layer(layer, datatype)
        if found is None:
            continue
        for shape in top.shapes(found).each(db.Shapes.STexts):
            labels.setdefault((name.rsplit(".", 1)[0], shape.text_string), []).append(
                db.Point(shape.text.x, shape.text.y))
    pins = macro["pins"]
    unlabelled, uncovered = [], []
    for name, pin in sorted(pins.items()):
        if not pin["ports"]:
            problems.append(f"pin {name} has no shape in the LEF")
            continue
        labelled = False
        for layer_name, x1, y1, x2, y2 in pin["ports"]:
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            covering = db.Region()
            for suffix in ("", ".PIN"):
                found = index(layer_name + suffix)
                if found is not None:
                    covering.insert(top.begin_shapes_rec_touching(found, box))
            if not (db.Region(box) - covering).is_empty():
                uncovered.append(f"{name} on {layer_name} at {x1:g} {y1:g}")
            if any(box.contains(point) for point in labels.get((layer_name, name), [])):
                labelled = True
        if not labelled:
            unlabelled.append(name)
    if uncovered:
        problems.append(f"{len(uncovered)} LEF pin shapes with no GDS shape on their layer, {', '.join(uncovered[:5])}")
    if unlabelled:
        problems.append(f"{len(unlabelled)} LEF pins with no GDS label on their layer, {', '.join(unlabelled[:5])}")
    strays = sorted({text for (_, text) in labels} - set(pins))
    if strays:
        problems.append(f"{len(strays)} GDS labels that name no LEF pin, {', '.join(strays[:5])}")
    return problems, f"{width} x {height} um, {len(pins)} pins"


def gds(report, arguments):
    try:
        layers = layer_map(arguments.layer_map or environment("KIT_LAYER_MAP")[0])
    except InputError as error:
        report.cannot("gds/layers", error)
        return
    handoff = Path(arguments.handoff)
    for level in arguments.levels:
        module = LEVELS[level]
        name = f"gds/{level}"
        try:
            problems, note = check_gds(handoff / level / f"{module}.gds", handoff / level / f"{module}.lef", module, layers)
            report.add(name, problems, note)
        except InputError as error:
            report.cannot(name, error)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# the manifest lists every file of the hand-off with its hash, and each file is
# still the one in its level's build folder
def manifest(report, arguments):
    handoff = Path(arguments.handoff)
    name = "manifest"
    try:
        rows = read_table(handoff / "MANIFEST.tsv", {7})
        if not rows or rows[0][:2] != ["file", "sha256"]:
            raise InputError(f"{handoff / 'MANIFEST.tsv'} has no header")
        problems, listed = [], set()
        commits = {row[6] for row in rows[1:]}
        for file, digest, level, view, corner, source, revision in rows[1:]:
            listed.add(file)
            path = handoff / file
            if not path.is_file():
                problems.append(f"{file} is listed but missing")
            elif sha256(path) != digest:
                problems.append(f"{file} does not match its hash")
            elif not Path(source).is_file():
                problems.append(f"{file}: its source {source} is gone")
            elif sha256(source) != digest:
                problems.append(f"{file} is older than {source}; make handoff copies it again")
        present = {str(path.relative_to(handoff)) for path in handoff.glob("*/*") if path.is_file()}
        for file in sorted(present - listed):
            problems.append(f"{file} is not in the manifest")
        levels = {row[2] for row in rows[1:]}
        for level in arguments.levels:
            if level not in levels:
                problems.append(f"the manifest holds no {level} level")
        report.add(name, problems, f"{len(rows) - 1} files, commit {', '.join(sorted(commits))}")
    except InputError as error:
        report.cannot(name, error)


def main():
    parser = argparse.ArgumentParser(description="the hand-off views read back: timing views in context, GDS against LEF")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--out", default="build/checks/handoff", help="session folder")
    parser.add_argument("--levels", nargs="+", choices=tuple(LEVELS), default=list(LEVELS))
    parser.add_argument("--tops", nargs="*", choices=tuple(TOPS), default=list(TOPS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--views", nargs="+", choices=("partitions", "own"), default=["partitions", "own"],
                        help="timing sessions: the partitions' views under a top, a top's own views in a wrapper")
    parser.add_argument("--layer-map", help="KLayout technology file with the kit's LEF/DEF layer map")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reports", action="store_true", help="judge the sessions already in the folder, without a run")
    parser.add_argument("--only", nargs="+", choices=("manifest", "timing", "gds"), default=["manifest", "timing", "gds"])
    arguments = parser.parse_args()
    report = Report()
    if "manifest" in arguments.only:
        manifest(report, arguments)
    if "timing" in arguments.only:
        timing(report, arguments)
    if "gds" in arguments.only:
        gds(report, arguments)
    failed = report.results.count(False)
    print(f"{report.results.count(True)} passed, {failed} failed")
    return 1 if failed or not report.results else 0


if __name__ == "__main__":
    sys.exit(main())
