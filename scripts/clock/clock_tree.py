from collections import namedtuple
from pathlib import Path

COLUMNS = ("pin", "parent", "cell", "clock", "edge", "kind", "early", "late", "nominal_early", "nominal_late")
HEADER = "# " + "\t".join(COLUMNS)
ROOT_PARENT = "-"

Pin = namedtuple("Pin", COLUMNS)
# the worst pair of registers: late arrival of one, early of the other, and the pin where their paths part
Pair = namedtuple("Pair", "skew late_pin early_pin common credit")


class TreeError(Exception):
    pass


# The table is written by scripts/clock/clock_tree.tcl. Its column line is
# required, so that a table of the older five-column format is refused.
def read_tree(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise TreeError(f"missing arrival table {path}")
    pins, seen, header = [], set(), False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            header = header or line == HEADER
            continue
        if not header:
            raise TreeError(f"{path}:{number} comes before the column line '{HEADER}'")
        words = line.split("\t")
        if len(words) != len(COLUMNS):
            raise TreeError(f"{path}:{number} is not '{', '.join(COLUMNS)}'")
        try:
            times = [float(word) for word in words[6:]]
        except ValueError:
            raise TreeError(f"{path}:{number} holds no arrival times") from None
        if words[4] not in ("rise", "fall") or words[5] not in ("node", "register"):
            raise TreeError(f"{path}:{number} has edge '{words[4]}' and kind '{words[5]}', not rise or fall and node or register")
        if (words[3], words[0]) in seen:
            raise TreeError(f"{path}:{number} lists {words[0]} of {words[3]} a second time")
        seen.add((words[3], words[0]))
        pins.append(Pin(*words[:6], *times))
    if not header:
        raise TreeError(f"{path} has no column line '{HEADER}'")
    return pins


class Tree:
    def __init__(self, pins, clock, counted):
        self.clock = clock
        self.nodes = {pin.pin: pin for pin in pins if pin.clock == clock}
        if not self.nodes:
            raise TreeError(f"no {clock} pin in the table")
        self.children = {name: [] for name in self.nodes}
        self.roots = []
        for pin in self.nodes.values():
            if pin.parent == ROOT_PARENT:
                self.roots.append(pin.pin)
            elif pin.parent not in self.nodes:
                raise TreeError(f"{pin.pin} hangs from {pin.parent}, which is not in the {clock} tree")
            else:
                self.children[pin.parent].append(pin.pin)
        for pin in self.nodes.values():
            if pin.kind == "register" and self.children[pin.pin]:
                raise TreeError(f"register clock pin {pin.pin} of {clock} drives {self.children[pin.pin][0]}")

        # top-down order; a pin that no source reaches hangs in a loop
        self.order = list(self.roots)
        for name in self.order:
            self.order.extend(self.children[name])
        if len(self.order) != len(self.nodes):
            lost = sorted(set(self.nodes) - set(self.order))
            raise TreeError(f"{len(lost)} {clock} pins are not reached from its source ({lost[0]} first)")

        self.registers = [pin for pin in self.nodes.values() if pin.kind == "register" and counted(pin)]
        if not self.registers:
            raise TreeError(f"no {clock} register in the table")
        falling = [pin.pin for pin in self.registers if pin.edge != "rise"]
        if falling:
            raise TreeError(f"{len(falling)} {clock} registers take the falling edge at their clock pin ({falling[0]} first), "
                            "which the skew walk does not time")
        self.counted = {pin.pin for pin in self.registers}

    def insertion(self):
        pin = max(self.registers, key=lambda pin: (pin.late, pin.pin))
        return pin.late, pin.pin

    def nominal(self):
        early = min(self.registers, key=lambda pin: (pin.nominal_early, pin.pin))
        late = max(self.registers, key=lambda pin: (pin.nominal_late, pin.pin))
        return early.nominal_early, late.nominal_late

    # Skew of registers i and j whose paths part at pin n is late(i) - early(j)
    # less late(n) - early(n), the pessimism of their common path. Each subtree
    # keeps its latest and earliest register, and at every pin the worst pair
    # takes its two registers from two different child subtrees.
    def skew(self):
        spans, worst = {}, None
        for name in reversed(self.order):
            pin = self.nodes[name]
            if name in self.counted:
                spans[name] = (pin.late, name, pin.early, name)
                continue
            below = [spans[child] for child in self.children[name] if child in spans]
            if below:
                worst = max(worst, self.part(below, pin.pin, pin.late - pin.early), key=order)
                spans[name] = merge(below)
        below = [spans[root] for root in self.roots if root in spans]
        worst = max(worst, self.part(below, ROOT_PARENT, 0.0), key=order)
        return worst

    @staticmethod
    def part(below, common, credit):
        if len(below) < 2:
            return None
        lates = sorted(range(len(below)), key=lambda index: -below[index][0])[:2]
        earlies = sorted(range(len(below)), key=lambda index: below[index][2])[:2]
        pairs = [Pair(below[late][0] - below[early][2] - credit, below[late][1], below[early][3], common, credit)
                 for late in lates for early in earlies if late != early]
        return max(pairs, key=order)


def merge(spans):
    late = max(spans, key=lambda span: span[0])
    early = min(spans, key=lambda span: span[2])
    return late[0], late[1], early[2], early[3]


def order(pair):
    return (-float("inf"),) if pair is None else (pair.skew, pair.late_pin, pair.early_pin)

