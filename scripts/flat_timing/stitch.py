#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class InputError(Exception):
    pass


class Spef:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise InputError(f"missing parasitics {path}")
        self.path = path
        text = path.read_text()
        start = text.find("\n*D_NET ")
        if start < 0:
            raise InputError(f"{path} has no net")
        head = text[:start]
        self.header = []
        for line in head.splitlines():
            if line.startswith(("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                break
            self.header.append(line)
        self.units = {line.split()[0]: line for line in head.splitlines() if line.split()[:1] and line.split()[0] in UNITS}
        self.names = dict(re.findall(r"^\*(\d+) (\S+)$", head, re.M))
        ports = re.search(r"^\*PORTS\n(.*?)(?:^\*|\Z)", head, re.M | re.S)
        self.ports = {self.resolve(line.split()[0]) for line in ports[1].splitlines() if line.strip()} if ports else set()
        self.nets = text[start + 1:].split("\n*D_NET ")
        self.nets[0] = self.nets[0][len("*D_NET "):]

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        base, colon, rest = token[1:].partition(":")
        if base not in self.names:
            raise InputError(f"{self.path}: {token} is not in the name map")
        return self.names[base] + colon + rest


def sections(chunk, path):
    lines = chunk.splitlines()
    name, total = lines[0].split()[:2]
    parts, current = {"CONN": [], "CAP": [], "RES": []}, None
    for line in lines[1:]:
        word = line.strip()
        if word in ("*CONN", "*CAP", "*RES"):
            current = word[1:]
        elif word == "*END":
            break
        elif word and current:
            parts[current].append(word)
    if current is None:
        raise InputError(f"{path}: net {name} has no connection section")
    return name, float(total), parts


# The nets that leave a partition, by port: their connections, capacitances and
# resistances with every node named from the top, and the port node renamed to
# the instance pin that the top's net reaches.
def partition_nets(spef, instance):
    found = {}
    for chunk in spef.nets:
        if "\n*P " not in chunk:
            continue
        name, total, parts = sections(chunk, spef.path)
        ports = [spef.resolve(line.split()[1]) for line in parts["CONN"] if line.startswith("*P ")]
        if len(ports) != 1:
            raise InputError(f"{spef.path}: net {spef.resolve(name)} reaches {len(ports)} ports, which is not stitched")

        def node(token):
            resolved = spef.resolve(token)
            if resolved in spef.ports:
                return f"{instance}:{resolved}"
            if ":" not in resolved:
                raise InputError(f"{spef.path}: node {resolved} of net {spef.resolve(name)} is neither a pin nor a port")
            return f"{instance}/{resolved}"

        connections = []
        for line in parts["CONN"]:
            words = line.split()
            if words[0] == "*I":
                connections.append(" ".join(["*I", node(words[1])] + words[2:]))
        capacitances = [[node(word) for word in line.split()[1:-1]] + [line.split()[-1]] for line in parts["CAP"]]
        resistances = [[node(word) for word in line.split()[1:3]] + [line.split()[3]] for line in parts["RES"]]
        found[f"{instance}:{ports[0]}"] = (total, connections, capacitances, resistances)
    return found


def stitch(top, partitions, out):
    pieces = {}
    for instance, spef in partitions.items():
        for key, value in partition_nets(spef, instance).items():
            pieces[key] = value
    for spef in partitions.values():
        for unit, line in spef.units.items():
            if top.units.get(unit) != line:
                raise InputError(f"{spef.path} has '{line}' where {top.path} has '{top.units.get(unit)}'")

    prefixes = tuple(f"{instance}:" for instance in partitions)
    lines, stitched, reached = list(top.header), 0, set()
    for chunk in top.nets:
        if "\n*I " not in chunk:
            continue
        name, total, parts = sections(chunk, top.path)
        connections = [line.split() for line in parts["CONN"]]
        pins = [top.resolve(words[1]) for words in connections if words[0] == "*I"]
        joined = [pin for pin in pins if pin.startswith(prefixes) and pin in pieces]
        if not joined:
            continue
        stitched += 1
        reached.update(joined)
        capacitances = [[top.resolve(word) for word in line.split()[1:-1]] + [line.split()[-1]] for line in parts["CAP"]]
        resistances = [[top.resolve(word) for word in line.split()[1:3]] + [line.split()[3]] for line in parts["RES"]]
        conn = [" ".join([words[0], top.resolve(words[1])] + words[2:]) for words in connections]
        for pin in joined:
            piece_total, piece_conn, piece_caps, piece_res = pieces[pin]
            total += piece_total
            conn += piece_conn
            capacitances += piece_caps
            resistances += piece_res
        lines += ["", f"*D_NET {top.resolve(name)} {total:.6g}", "*CONN", *conn, "*CAP"]
        lines += [f"{index} {' '.join(words)}" for index, words in enumerate(capacitances, 1)]
        lines += ["*RES"] + [f"{index} {' '.join(words)}" for index, words in enumerate(resistances, 1)] + ["*END"]
    if not stitched:
        raise InputError(f"no net of {top.path} reaches a partition pin")
    Path(out).write_text("\n".join(lines) + "\n")
    return stitched, sorted(set(pieces) - reached)


def main():
    parser = argparse.ArgumentParser(description="join the top's nets with the partitions' nets behind their pins")
    parser.add_argument("--top", required=True, help="the top's parasitics")
    parser.add_argument("--partition", nargs=2, action="append", metavar=("INSTANCE", "SPEF"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        loaded = {}
        partitions = {}
        for instance, path in arguments.partition:
            partitions[instance] = loaded.setdefault(path, Spef(path))
        stitched, alone = stitch(Spef(arguments.top), partitions, arguments.out)
    except InputError as error:
        print(f"FAIL  cannot stitch: {error}")
        return 1
    print(f"stitched {stitched} nets; {len(alone)} partition pins reached by no net of the top"
          + (f" ({', '.join(alone[:5])})" if alone else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
