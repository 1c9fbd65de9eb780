import gzip
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        return "WELLTAP" in self.kind or bool(PHYSICAL_ONLY.match(self.name))


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class DefPin:
    name: str
    net: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    layers: list = field(default_factory=list)
    x: float = None
    y: float = None


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)
    layers: set = field(default_factory=set)


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty input: {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths, wanted=None):
    masters = {}
    for path in paths:
        text = read_text(path)
        for chunk in re.split(r"^MACRO\s+", text, flags=re.M)[1:]:
            name = chunk.split(None, 1)[0]
            if wanted is not None and name not in wanted:
                continue
            body = re.split(rf"^\s*END\s+{re.escape(name)}\s*$", chunk, maxsplit=1, flags=re.M)[0]
            masters[name] = _master(name, body)
    return masters


def _master(name, body):
    master = Master(name)
    kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
    master.kind = " ".join(kind[1].split()) if kind else "CORE"
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if size:
        master.width, master.height = float(size[1]), float(size[2])
    for pin_match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
        pin = Pin(pin_match[1])
        direction = re.search(r"DIRECTION\s+(\w+)", pin_match[2])
        use = re.search(r"USE\s+(\w+)", pin_match[2])
        pin.direction = direction[1] if direction else "INPUT"
        pin.use = use[1] if use else "SIGNAL"
        layer = None
        for line in pin_match[2].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                pin.shapes.append((layer, *map(float, words[1:5])))
        master.pins[pin.name] = pin
    return master


def kit_folder():
    folder = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    if "$" in str(folder) or not folder.is_dir():
        raise InputError("FLOW_HOME is not set or holds no asap7 platform, so the kit's LEF files can't be found")
    return folder


def kit_lefs(flavours=("R", "L", "SL")):
    folder = kit_folder()
    files = [folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
    files += sorted(folder.glob("fakeram7_*.lef"))
    return files


def _statements(section):
    return [statement.strip() for statement in re.split(r";\s*(?=-|$)", section) if statement.strip().startswith("-")]


def _section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match[1] if match else None


def read_def(path):
    text = read_text(path)
    design = Design()
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = name[1] if name else ""
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design.units = int(units[1]) if units else 1000
    scale = float(design.units)

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise InputError(f"{path}: no DIEAREA")
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        count_x, count_y = int(row[6]), int(row[7])
        step_x, step_y = (float(row[8] or 0) / scale, float(row[9] or 0) / scale)
        design.rows.append({"site": row[2], "x": float(row[3]) / scale, "y": float(row[4]) / scale,
                            "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y})

    components = _section(text, "COMPONENTS")
    if components is None:
        raise InputError(f"{path}: no COMPONENTS section")
    for statement in _statements(components):
        words = statement.split()
        component = Component(unescape(words[1]), words[2])
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if placed:
            component.status = placed[1]
            component.x, component.y = float(placed[2]) / scale, float(placed[3]) / scale
            component.orient = placed[4]
        design.components[component.name] = component

    for statement in _statements(_section(text, "PINS") or ""):
        words = statement.split()
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        pin = DefPin(unescape(words[1]), unescape(net[1]) if net else unescape(words[1]))
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        pin.direction = direction[1] if direction else "INPUT"
        pin.use = use[1] if use else "SIGNAL"
        pin.layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if placed:
            pin.x, pin.y = float(placed[1]) / scale, float(placed[2]) / scale
        design.pins[pin.name] = pin

    for statement in _statements(_section(text, "NETS") or ""):
        head, _, routing = statement.partition("+")
        words = head.split()
        net = Net(unescape(words[1]))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            net.connections.append((unescape(instance), unescape(pin)))
        net.layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", routing))
        design.nets[net.name] = net

    for statement in _statements(_section(text, "SPECIALNETS") or ""):
        words = statement.split()
        design.special_layers[unescape(words[1])] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD)\s+(\w+)", statement))

    for statement in re.split(r";", _section(text, "BLOCKAGES") or ""):
        if "PLACEMENT" in statement:
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design.blockages.append(tuple(float(value) / scale for value in rect))
    return design


def footprint(component, master):
    width, height = master.width, master.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def transform_side(side, orient):
    """Side of a master's own edge (N orientation) after the instance's orientation."""
    flip_x = {"W": "E", "E": "W", "N": "N", "S": "S"}
    flip_y = {"N": "S", "S": "N", "W": "W", "E": "E"}
    rotate = {"N": "W", "W": "S", "S": "E", "E": "N"}
    if orient == "N":
        return side
    if orient == "S":
        return flip_x[flip_y[side]]
    if orient == "FN":
        return flip_x[side]
    if orient == "FS":
        return flip_y[side]
    if orient == "W":
        return rotate[side]
    if orient == "E":
        return flip_x[flip_y[rotate[side]]]
    if orient == "FW":
        return flip_x[rotate[side]]
    if orient == "FE":
        return flip_y[rotate[side]]
    raise InputError(f"unknown orientation {orient}")


def pin_side(master):
    """The edge of a master (in N orientation) that holds its signal pins, or None if they sit on several."""
    sides = set()
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin.shapes:
            distances = {"W": x0, "E": master.width - x1, "S": y0, "N": master.height - y1}
            sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else None


def core_box(design, sites):
    boxes = []
    for row in design.rows:
        width, height = sites.get(row["site"], (0.0, 0.0))
        if not width:
            raise InputError(f"unknown site {row['site']}")
        x1 = row["x"] + (row["count_x"] - 1) * row["step_x"] + width
        y1 = row["y"] + (row["count_y"] - 1) * row["step_y"] + height
        boxes.append((row["x"], row["y"], x1, y1))
    if not boxes:
        raise InputError("the layout has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_sites(paths):
    sites = {}
    for path in paths:
        for match in re.finditer(r"^SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", read_text(path), re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match[2])
            if size:
                sites[match[1]] = (float(size[1]), float(size[2]))
    return sites
