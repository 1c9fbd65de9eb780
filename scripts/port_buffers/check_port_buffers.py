#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = {"top": "ppe_top", "narrow": "ppe_top", "tracker": "ppe_tracker", "slice": "ppe_slice"}
PARTITIONS = {"ppe_tracker": "tracker", "ppe_slice": "slice"}
SHOWN = 20

# kit cells, macros, and the cells that may meet a port
KIT_CELL = re.compile(r"([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL|SRAM)")
MACRO = re.compile(r"fakeram7_\d+x\d+")
BUFFERS = ("BUF", "HB", "INV", "CKINV")
BUFFER_PINS = {"input": "A", "output": "Y"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|^[ \t]*`[^\n]*", re.S | re.M)
DIRECTIONS = ("input", "output", "inout")
NETS = ("wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports, self.directions, self.ranges, self.supplies = [], {}, {}, set()
        self.instances, self.assigns = [], []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expand(self, parts):
        bits = []
        for part in parts:
            if part[0] == "const":
                bits.extend(part[1])
            elif part[0] == "select":
                _, name, high, low = part
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.extend(self.bits(part[1]))
        return bits


def constant_bits(literal):
    size, value = literal.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    widths = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"constant {literal} has unknown bits")
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * widths[base] if digit in "xz?" else format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{widths[base]}b")
                       for digit in digits)
    width = int(size) if size else len(bits)
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


def name_of(token):
    # the router's database names an escaped scalar such as \data[3] and bit 3
    # of the bus data alike, so the escape is dropped and both meet as one net
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        self.text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group()), text)
        self.matches = TOKEN.finditer(self.text)
        self.position = 0
        self.next = None
        self.advance()

    def advance(self):
        match = next(self.matches, None)
        self.next = match.group() if match else None
        if match:
            self.position = match.start()

    def fail(self, text):
        line = self.text.count("\n", 0, self.position) + 1
        raise NetlistError(f"line {line}: {text}")

    def take(self, expected=None):
        value = self.next
        if value is None:
            self.fail("unexpected end of netlist" + (f", expected {expected!r}" if expected else ""))
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.advance()
        return value

    def identifier(self):
        value = self.take()
        if not (value[0] == "\\" or value[0].isalpha() or value[0] == "_"):
            self.fail(f"expected a name, found {value!r}")
        return name_of(value)

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def span(self):
        self.take("[")
        high = self.number()
        low = high
        if self.next == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        result = {}
        if self.next is None:
            raise NetlistError("the netlist is empty")
        while self.next is not None:
            self.take("module")
            module = self.module()
            if module.name in result:
                self.fail(f"module {module.name} is defined twice")
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.identifier())
        if self.next == "(":
            self.take("(")
            direction = None
            while self.next != ")":
                if self.next == ",":
                    self.take(",")
                elif self.next in DIRECTIONS:
                    direction = self.take()
                    if self.next in ("wire", "logic", "reg"):
                        self.take()
                    span = self.span() if self.next == "[" else None
                    name = self.identifier()
                    self.declare(module, direction, span, name)
                    module.ports.append(name)
                elif direction is not None:
                    name = self.identifier()
                    self.declare(module, direction, span, name)
                    module.ports.append(name)
                else:
                    module.ports.append(self.identifier())
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in DIRECTIONS or word in NETS:
                if self.next in ("wire", "logic", "reg"):
                    self.take()
                span = self.span() if self.next == "[" else None
                while True:
                    self.declare(module, word, span, self.identifier())
                    if self.separator():
                        break
            elif word == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.separator():
                        break
            else:
                self.instances(module, name_of(word))

        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"module {module.name}: port {port} has no direction")
        module.instances = [(master, name, {pin: module.expand(parts) for pin, parts in pins.items()})
                            for master, name, pins in module.instances]
        module.assigns = [(module.expand(left), module.expand(right)) for left, right in module.assigns]
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"module {module.name}: assign of {len(right)} bits to {len(left)}")
        return module

    def separator(self):
        if self.next not in (",", ";"):
            self.fail(f"expected ',' or ';', found {self.next!r}")
        return self.take() == ";"

    def declare(self, module, word, span, name):
        if span is not None:
            module.ranges[name] = span
        if word in DIRECTIONS:
            module.directions[name] = word
        elif word.startswith("supply"):
            module.supplies.add(name)

    def instances(self, module, master):
        if self.next == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take(), 0)
        while True:
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.next != ")":
                if self.next == ",":
                    self.take(",")
                    continue
                if self.next in (";", None):
                    self.fail(f"unbalanced parentheses in instance {name}")
                if self.next != ".":
                    self.fail(f"instance {name} connects its pins by position")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = self.expression() if self.next != ")" else []
                self.take(")")
            self.take(")")
            module.instances.append((master, name, pins))
            if self.separator():
                return

    def expression(self):
        if self.next == "{":
            self.take("{")
            if self.next is not None and self.next.isdigit():
                count = self.number()
                if self.next == "{":
                    inner = self.expression()
                    self.take("}")
                    return inner * count
                parts = [("const", constant_bits(f"'d{count}"))]
            else:
                parts = self.expression()
            while self.next == ",":
                self.take(",")
                parts = parts + self.expression()
            self.take("}")
            return parts
        if self.next is not None and "'" in self.next:
            return [("const", constant_bits(self.take()))]
        name = self.identifier()
        if self.next == "[":
            high, low = self.span()
            return [("select", name, high, low)]
        return [("name", name)]


def read(path, top):
    path = Path(path)
    if not path.is_file():
        raise NetlistError("no such file")
    text = path.read_text(errors="replace")
    modules = Parser(text).modules()
    if top not in modules:
        raise NetlistError(f"no module {top}")
    if len(modules) > 1:
        others = ", ".join(sorted(name for name in modules if name != top))
        raise NetlistError(f"not flat, as it also defines {others}")
    module = modules[top]
    for master, name, _ in module.instances:
        if not (KIT_CELL.fullmatch(master) or MACRO.fullmatch(master) or master in PARTITIONS):
            raise NetlistError(f"instance {name} of unknown module {master}")
    return module


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for one, other in zip(left, right):
                self.join(one, other)
        self.pins = {}
        for index, (_, _, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.pins.setdefault(self.find(bit), []).append((index, pin, position))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            # constants stay roots so that a tied port can be named
            if one.startswith("1'b"):
                one, other = other, one
            self.parent[one] = other


def buffer_cell(master):
    match = KIT_CELL.fullmatch(master)
    return bool(match) and match[1].startswith(BUFFERS)


class Level:
    def __init__(self, module, partitions, partition_ports_only=False):
        self.module = module
        self.partition_ports_only = partition_ports_only
        self.results = {}
        nets = Nets(module)
        signal = [port for port in module.ports if port not in module.supplies]
        sharing = {}
        for port in signal:
            for bit in module.bits(port):
                sharing.setdefault(nets.find(bit), []).append(bit)
        for port in signal:
            direction = module.directions[port]
            for bit in module.bits(port):
                self.results[bit] = self.examine(bit, direction, nets, sharing, partitions)

    def examine(self, bit, direction, nets, sharing, partitions):
        root = nets.find(bit)
        if root.startswith("1'b"):
            return "fail", f"tied to {root}"
        others = [other for other in sharing[root] if other != bit]
        if others:
            return "fail", f"shares its net with port {others[0]}" + (f" and {len(others) - 1} more" if len(others) > 1 else "")
        pins = nets.pins.get(root, [])
        cells = sorted({index for index, _, _ in pins})
        if self.partition_ports_only and not any(self.module.instances[index][0] in PARTITIONS for index in cells):
            return "command", "meets no partition pin"
        if not cells:
            return "fail", "meets no cell"
        if len(cells) > 1:
            names = ", ".join(f"{self.module.instances[index][1]} ({self.module.instances[index][0]})" for index in cells[:3])
            return "fail", f"meets {len(cells)} cells: {names}" + (", ..." if len(cells) > 3 else "")
        master, name, _ = self.module.instances[cells[0]]
        touched = [(pin, position) for _, pin, position in pins]
        if len(touched) > 1:
            return "fail", f"meets {len(touched)} pins of {name} ({master})"
        pin, position = touched[0]

        if master in PARTITIONS:
            return self.partition(direction, cells[0], pin, position, partitions)
        if not buffer_cell(master):
            return "fail", f"meets {name} ({master}) at pin {pin}, which is no buffer or inverter"
        if direction not in BUFFER_PINS:
            return "fail", f"an {direction} port meets {name} ({master})"
        if pin != BUFFER_PINS[direction]:
            return "fail", f"an {direction} port meets {name} ({master}) at pin {pin}, not {BUFFER_PINS[direction]}"
        return "here", f"{name} ({master})"

    def partition(self, direction, index, pin, position, partitions):
        master, name, connections = self.module.instances[index]
        inner = partitions.get(master)
        if isinstance(inner, str):
            return "fail", f"meets {name} ({master}), but {inner}"
        if pin not in inner.module.directions:
            return "fail", f"meets {name} ({master}) at pin {pin}, which {master} does not have"
        pin_bits = inner.module.bits(pin)
        width = len(connections[pin])
        if width != len(pin_bits):
            return "fail", f"{name} connects {width} bits to the {len(pin_bits)}-bit pin {pin}"
        inner_bit = pin_bits[position]
        if inner.module.directions[pin] != direction:
            return "fail", f"an {direction} port meets the {inner.module.directions[pin]} pin {name}/{inner_bit}"
        if inner_bit not in inner.results:
            return "fail", f"meets {name}/{inner_bit}, a supply of {master}"
        status, text = inner.results[inner_bit]
        if status != "here":
            return "fail", f"meets {name}/{inner_bit}, and inside {master} the port {text}"
        return "inside", f"{name}/{inner_bit}, then {text}"


def main():
    parser = argparse.ArgumentParser(description="a buffer or inverter at every signal port of a level's routed netlist")
    parser.add_argument("levels", nargs="+", choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this netlist for the level instead of build/LEVEL/final.v; tracker and slice "
                             "netlists also serve the partitions of a top level")
    parser.add_argument("--partition-ports-only", action="store_true",
                        help="at a level with partitions, judge only the ports that meet a partition pin, "
                             "which the sign-off command reads through Liberty alone; it judges the others itself")
    arguments = parser.parse_args()

    paths = {level: ROOT / "build" / level / "final.v" for level in LEVELS}
    for item in arguments.netlist:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--netlist takes LEVEL=PATH with LEVEL one of {', '.join(sorted(LEVELS))}, not {item!r}")
        paths[level] = Path(path)

    checked = {}

    def check(level):
        if level not in checked:
            try:
                module = read(paths[level], LEVELS[level])
                partitions = {}
                if LEVELS[level] not in PARTITIONS:
                    used = {master for master, _, _ in module.instances if master in PARTITIONS}
                    for master in sorted(used):
                        result = check(PARTITIONS[master])
                        partitions[master] = result if isinstance(result, Level) else f"{result}"
                checked[level] = Level(module, partitions, arguments.partition_ports_only and bool(partitions))
            except (NetlistError, OSError, UnicodeError) as error:
                checked[level] = f"cannot read {paths[level]}: {error}"
        return checked[level]

    failed = 0
    for level in arguments.levels:
        result = check(level)
        if not isinstance(result, Level):
            print(f"FAIL  {level}: {result}")
            failed += 1
            continue
        failing = [(bit, text) for bit, (status, text) in result.results.items() if status == "fail"]
        for bit, text in failing[:SHOWN]:
            print(f"FAIL  {level}/{bit}: {text}")
        if len(failing) > SHOWN:
            print(f"      {len(failing) - SHOWN} more failing ports in {level}")
        statuses = [status for status, _ in result.results.values()]
        place = "the top" if LEVELS[level] == "ppe_top" else f"the {level}"
        summary = (f"{len(statuses)} ports checked, {statuses.count('here')} buffered at {place}, "
                   f"{statuses.count('inside')} buffered inside a partition, {len(failing)} failing")
        if statuses.count("command"):
            summary += f", {statuses.count('command')} meeting no partition pin and left to the sign-off command"
        print(f"{'FAIL' if failing or not statuses else 'PASS'}  {level}: {summary}"
              + ("" if statuses else "; the netlist has no signal port"))
        failed += bool(failing or not statuses)
    print(f"{len(arguments.levels) - failed} levels passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
