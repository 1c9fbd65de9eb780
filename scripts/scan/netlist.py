import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions[port] == direction:
                result.extend(self.bits(port))
        return result


def tokens(text):
    text = COMMENT.sub(" ", text)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        result.append((kind, match.group()))
    return result


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.items):
            return self.items[index][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        value = self.take()
        if "'" in value:
            return ("const", value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", value, high, low)
        return ("name", value)

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected module, found {word!r}")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            value = self.take()
            if value != ",":
                module.ports.append(value)
        self.take(")")
        self.take(";")
        pending = []
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                pending.append(("assign", left, right))
            else:
                pending.append(("instance", word) + self.instance())
        for item in pending:
            if item[0] == "assign":
                left = self.expand(module, item[1])
                right = self.expand(module, item[2])
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                _, master, name, connections = item
                instance = Instance(master, name)
                for pin, expression in connections:
                    instance.pins[pin] = self.expand(module, expression)
                module.instances.append(instance)
        return module

    def declaration(self, module, word):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if word in DIRECTIONS:
                module.directions[name] = word
            if self.take() == ";":
                return

    def instance(self):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek() == ")":
                expression = ("concat", [])
            else:
                expression = self.expression()
            self.take(")")
            connections.append((pin, expression))
        self.take(")")
        self.take(";")
        return name, connections

    def expand(self, module, expression):
        kind = expression[0]
        if kind == "concat":
            bits = []
            for part in expression[1]:
                bits.extend(self.expand(module, part))
            return bits
        if kind == "const":
            return constant_bits(expression[1])
        if kind == "select":
            _, name, high, low = expression
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(expression[1])


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)^\s*endmodule",
                          re.DOTALL | re.MULTILINE)
BODY_PORT = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)
HEADER_PORT = re.compile(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")


def read_models(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    models = {}
    for match in MODEL_MODULE.finditer(text):
        name, header, body = match.groups()
        header = header or ""
        pins, ranges = {}, {}
        if re.search(r"\b(input|output|inout)\b", header):
            for direction, msb, lsb, pin in HEADER_PORT.findall(header):
                pins[pin] = direction
                if msb:
                    ranges[pin] = (int(msb), int(lsb))
        else:
            for direction, names in BODY_PORT.findall(body):
                for pin in names.split(","):
                    pins[pin.strip().split()[-1]] = direction
        models[name] = {"pins": pins, "ranges": ranges}
    return models
