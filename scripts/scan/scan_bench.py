#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_models, read_netlist  # noqa: E402

FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SETTINGS_CHAIN = re.compile(r"\{\s*(\w+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s*\}")
STEP_LIMIT = 1_000_000
WALK_MARGIN = 16
HEADER_BITS = 8


class ScanError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.drivers = {}

    def pin_info(self, master):
        if master in self.modules:
            module = self.modules[master]
            return module.directions, module.ranges
        if master in self.models:
            return self.models[master]["pins"], self.models[master]["ranges"]
        raise ScanError(f"no model or netlist for cell {master}")

    def base(self, master):
        match = FLAVOUR.match(master)
        return match.group(1) + "R" if match else master

    def cell_name(self, master):
        return self.base(master).split("_ASAP7")[0]

    def pins(self, instance):
        _, ranges = self.pin_info(self.base(instance.master))
        result = {}
        for pin, bits in instance.pins.items():
            if pin in ranges:
                msb, lsb = ranges[pin]
                step = -1 if msb >= lsb else 1
                keys = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                if len(keys) != len(bits):
                    raise ScanError(f"{plain(instance.name)}: pin {pin} has {len(bits)} bits, {len(keys)} expected")
                result.update(zip(keys, bits))
            elif len(bits) == 1:
                result[pin] = bits[0]
            elif bits:
                raise ScanError(f"{plain(instance.name)}: pin {pin} is not a bus of {instance.master}")
        return result

    def direction(self, instance, pin_bit):
        directions, _ = self.pin_info(self.base(instance.master))
        return directions.get(pin_bit.split("[")[0])

    def driver_map(self, module_name):
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}

        def claim(net, source):
            drivers[net] = ("multiple",) if net in drivers else source

        for bit in module.port_bits("input"):
            claim(bit, ("port",))
        for left, right in module.assigns:
            claim(left, ("assign", right))
        for instance in module.instances:
            for pin, net in self.pins(instance).items():
                if self.direction(instance, pin) == "output" and not net.startswith("1'b"):
                    claim(net, ("pin", instance, pin))
        self.drivers[module_name] = drivers
        return drivers

    def role(self, master):
        if master in self.modules:
            return "block"
        directions, _ = self.pin_info(self.base(master))
        name = self.cell_name(master)
        if "GCLK" in directions:
            return "gate"
        if "CLK" in directions:
            return "scan" if "SI" in directions else "flop"
        if BUFFER.match(name):
            return "buffer"
        if INVERTER.match(name):
            return "inverter"
        return "logic"

    def leaf_instances(self, module_name, prefix=""):
        for instance in self.modules[module_name].instances:
            name = prefix + plain(instance.name)
            if instance.master in self.modules:
                yield from self.leaf_instances(instance.master, name + "/")
            else:
                yield name, instance

    # walks back from a net to a port of the top through buffers, inverters and partitions, and
    # returns that port bit, the scan flops passed (output end first) and the inversions
    def follow_back(self, module_name, net, path, start, clock=False):
        flops, inversions, seen = [], 0, set()
        path = list(path)
        for _ in range(STEP_LIMIT):
            if net.startswith("1'b"):
                raise ScanError(f"{start} is tied to {net} at {self.where(path, net)}")
            source = self.driver_map(module_name).get(net)
            if source is None:
                raise ScanError(f"{start} is cut: net {self.where(path, net)} has no driver")
            if source[0] == "multiple":
                raise ScanError(f"{start} runs into net {self.where(path, net)} with several drivers")
            if source[0] == "port":
                if not path:
                    return net, flops, inversions
                module_name, instance = path.pop()
                outer = self.pins(instance).get(net)
                if outer is None:
                    raise ScanError(f"{start} is cut: pin {net} of {plain(instance.name)} is open")
                net = outer
                continue
            if source[0] == "assign":
                net = source[1]
                continue
            _, instance, pin = source
            role = self.role(instance.master)
            name = "/".join([plain(item[1].name) for item in path] + [plain(instance.name)])
            pins = self.pins(instance)
            if role == "block":
                path.append((module_name, instance))
                module_name = instance.master
                net = pin
                continue
            if role == "buffer":
                net = pins["A"]
            elif role == "inverter":
                inversions += 1
                net = pins["A"]
            elif role == "gate" and clock:
                net = pins["CLK"]
            elif role == "scan" and not clock:
                if name in seen:
                    raise ScanError(f"{start} loops at {name}")
                seen.add(name)
                root, _, clock_inversions = self.follow_back(module_name, pins["CLK"], path,
                                                             f"clock of {name}", clock=True)
                flops.append((name, root + ("~" if clock_inversions % 2 else "")))
                inversions += pin == "QN"
                net = pins["SI"]
            else:
                raise ScanError(f"{start} passes through {instance.master} {name} (pin {pin})")
        raise ScanError(f"{start} is longer than {STEP_LIMIT} steps")

    def where(self, path, net):
        return "/".join([plain(item[1].name) for item in path] + [plain(net)])


def trace(design, top):
    module = design.modules[top]
    chains = []
    for out_bit in sorted(module.port_bits("output"), key=lambda bit: (bit.split("[")[0], index_of(bit) if "[" in bit else 0)):
        if not out_bit.startswith("scan_out"):
            continue
        source, flops, inversions = design.follow_back(top, out_bit, [], out_bit)
        flops.reverse()
        clocks = sorted({clock for _, clock in flops})
        chains.append({"out": out_bit, "in": source, "flops": [name for name, _ in flops],
                       "clocks": clocks, "parity": inversions % 2})
    if not chains:
        raise ScanError(f"{top} has no scan_out port")
    return chains


def index_of(bit):
    return int(bit[bit.index("[") + 1:-1])


def check_structure(design, top, chains, settings):
    problems = []
    for chain in chains:
        if chain["in"] != chain["out"].replace("scan_out", "scan_in"):
            problems.append(f"{chain['out']} starts at {chain['in']}")
        if len(chain["clocks"]) > 1:
            problems.append(f"{chain['out']} mixes clocks {' '.join(chain['clocks'])}")
        if not chain["flops"]:
            problems.append(f"{chain['out']} holds no flop")

    on_chains = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in on_chains:
                problems.append(f"{name} is on {on_chains[name]} and {chain['out']}")
            on_chains[name] = chain["out"]
    for name, instance in design.leaf_instances(top):
        role = design.role(instance.master)
        if role == "flop":
            problems.append(f"{name} ({instance.master}) has no scan input")
        elif role == "scan" and name not in on_chains:
            problems.append(f"{name} is on no chain")

    if settings:
        expected = {out: clock for clock, _, out in SETTINGS_CHAIN.findall(Path(settings).read_text())}
        if not expected:
            problems.append(f"{settings} lists no chain")
        for chain in chains:
            if chain["out"] not in expected:
                continue
            if chain["clocks"] != [expected[chain["out"]]]:
                problems.append(f"{chain['out']} runs on {' '.join(chain['clocks']) or 'no clock'}, "
                                f"the flow stitched it on {expected[chain['out']]}")
    return problems


# a partition's stand-in holds one scan flop per chain, on that chain's clock
def write_stub(design, block, chains, scan_enable, path):
    module = design.modules[block]
    lines = [f"module {block} ({', '.join(module.ports)});"]
    for port in module.ports:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {module.directions[port]}{width} {port};")
    lines.append("")
    for chain in chains:
        clock = chain["clocks"][0].rstrip("~")
        lines.append(f"  SDFHx1_ASAP7_75t_R stub_{chain['out'].replace('[', '_').rstrip(']')} "
                     f"(.CLK({clock}), .SE({scan_enable}), .SI({chain['in']}), .D(1'b0), .QN({chain['out']}));")
    chained = {chain["out"] for chain in chains}
    for bit in module.port_bits("output"):
        if bit not in chained:
            lines.append(f"  assign {bit} = 1'b0;")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# the kit models only the R flavour, so every L and SL cell used becomes a wrapper of it
def write_aliases(design, path):
    used = set()
    for module in design.modules.values():
        used.update(instance.master for instance in module.instances)
    lines = []
    for master in sorted(used):
        if master in design.modules or master in design.models:
            continue
        base = design.base(master)
        if base not in design.models:
            raise ScanError(f"no model for cell {master}")
        pins = list(design.models[base]["pins"])
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {design.models[base]['pins'][pin]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {base} model ({connections});")
        lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# chain number, a walking one longer than the chain, then its complement
def pattern(chain_index, length):
    header = [(chain_index >> bit) & 1 for bit in range(HEADER_BITS - 1, -1, -1)]
    walk_length = length + WALK_MARGIN
    triangles = set()
    step = total = 0
    while total < walk_length:
        triangles.add(total)
        step += 1
        total += step
    walk = [1 if index in triangles else 0 for index in range(walk_length)]
    return header + walk + [1 - bit for bit in walk]


def write_bench(design, top, chains, scan_enable, path):
    module = design.modules[top]
    domains = {}
    for chain in chains:
        domains.setdefault(chain["clocks"][0], []).append(chain)
    clock_ports = {clock.rstrip("~") for clock in domains}

    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    connections = []
    for port in module.ports:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        if module.directions[port] == "output":
            lines.append(f"  wire{width} {port};")
        else:
            value = "1'b1" if port == scan_enable else "'0"
            lines.append(f"  logic{width} {port} = {value};")
        connections.append(f".{port}({port})")
    missing = clock_ports - set(module.ports)
    if missing:
        raise ScanError(f"clock {' '.join(sorted(missing))} is not a port of {top}")
    size = max(index_of(chain["out"]) for chain in chains) + 1
    lines += ["", f"  {top} dut ({', '.join(connections)});", "",
              f"  int mismatches [{size}];", f"  int checked [{size}];", ""]

    for chain in chains:
        bits = pattern(index_of(chain["out"]), len(chain["flops"]))
        chain["pattern"] = bits
        text = "".join(str(bit) for bit in reversed(bits))
        value = format(int(text, 2), "x")
        lines.append(f"  localparam bit [{len(bits) - 1}:0] PATTERN_{index_of(chain['out'])} = "
                     f"{len(bits)}'h{value};")
    lines.append("")

    lines += [
        "  task automatic compare(int chain, logic actual, logic expected, int cycle);",
        "    checked[chain] += 1;",
        "    if (actual !== expected) begin",
        "      mismatches[chain] += 1;",
        "      if (mismatches[chain] <= 5)",
        "        $display(\"mismatch scan_out[%0d] cycle %0d: %b, expected %b\", chain, cycle, actual, expected);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for clock, members in domains.items():
        port = clock.rstrip("~")
        cycles = max(len(chain["pattern"]) + len(chain["flops"]) for chain in members)
        lines.append(f"    // shift on {port}")
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        for chain in members:
            index = index_of(chain["out"])
            size = len(chain["pattern"])
            lines.append(f"      {chain['in']} = cycle < {size} ? PATTERN_{index}[cycle] : 1'b0;")
        lines.append("      #1;")
        for chain in members:
            index = index_of(chain["out"])
            size = len(chain["pattern"])
            length = len(chain["flops"])
            lines.append(f"      if (cycle >= {length} && cycle < {length + size})")
            lines.append(f"        compare({index}, {chain['out']}, "
                         f"PATTERN_{index}[cycle - {length}] ^ 1'b{chain['parity']}, cycle);")
        lines += [f"      #4 {port} = 1'b1;", f"      #5 {port} = 1'b0;", "    end", ""]
    for chain in chains:
        index = index_of(chain["out"])
        lines.append(f"    $display(\"result {chain['out']} length {len(chain['flops'])} "
                     f"checked %0d mismatches %0d\", checked[{index}], mismatches[{index}]);")
    total = " + ".join(f"mismatches[{index_of(chain['out'])}]" for chain in chains)
    counted = " || ".join(f"checked[{index_of(chain['out'])}] != {len(chain['pattern'])}" for chain in chains)
    lines += [
        f"    if ({total} != 0 || {counted})",
        "      $error(\"scan shift failed\");",
        "    else",
        "      $display(\"scan shift passed\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(command, files, out, timeout):
    log = out / "sim.log"
    arguments = shlex.split(command) + ["-f", str(files), "--top", "scan_tb"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=out).returncode
    except subprocess.TimeoutExpired:
        return None, f"simulator ran longer than {timeout} s"
    except OSError as error:
        return None, f"simulator did not start: {error}"
    text = log.read_text()
    results = {}
    for match in re.finditer(r"^result (scan_out\[\d+\]) length (\d+) checked (\d+) mismatches (\d+)",
                             text, re.MULTILINE):
        results[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    passed = status == 0 and re.search(r"^scan shift passed", text, re.MULTILINE) is not None
    return results, None if passed else f"simulator exit {status}, see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", action="extend", default=[])
    parser.add_argument("--block", nargs="+", action="extend", default=[],
                        help="netlist of a partition, simulated in place")
    parser.add_argument("--stub", nargs="+", action="extend", default=[],
                        help="netlist of a partition, replaced by one scan flop per chain")
    parser.add_argument("--settings", help="flow settings that list the chains and their clocks")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--simulator", help="simulator command; without it the bench is only written")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("report.txt", "sim.log", "scan_tb.sv"):
        (out / stale).unlink(missing_ok=True)
    try:
        models = {}
        for path in args.models:
            models.update(read_models(path))
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise ScanError(f"{args.netlist} holds no module {args.top}")
        sources = [Path(args.netlist).resolve()]
        for path in args.block:
            modules.update(read_netlist(path))
            sources.append(Path(path).resolve())

        for path in args.stub:
            block_modules = read_netlist(path)
            block_design = Design(block_modules, models)
            for name, module in block_modules.items():
                if not any(port.startswith("scan_out") for port in module.ports):
                    continue
                block_chains = trace(block_design, name)
                problems = check_structure(block_design, name, block_chains, None)
                if problems:
                    raise ScanError(f"partition {name}: " + "; ".join(problems))
                stub = out / f"stub_{name}.v"
                write_stub(block_design, name, block_chains, args.scan_enable, stub)
                modules.update(read_netlist(stub))
                sources.append(stub)
                for chain in block_chains:
                    print(f"{name} {chain['out']}: {len(chain['flops'])} flops on {chain['clocks'][0]}, "
                          f"replaced by one")

        design = Design(modules, models)
        chains = trace(design, args.top)
        problems = check_structure(design, args.top, chains, args.settings)

        with open(out / "chains.txt", "w") as handle:
            for chain in chains:
                handle.write(f"{chain['out']} {chain['in']} {' '.join(chain['clocks'])} "
                             f"parity {chain['parity']} length {len(chain['flops'])}\n")
                for name in chain["flops"]:
                    handle.write(f"  {name}\n")

        write_aliases(design, out / "aliases.v")
        write_bench(design, args.top, chains, args.scan_enable, out / "scan_tb.sv")
        files = out / "files.f"
        listed = [out / "scan_tb.sv"] + sources + [Path(path).resolve() for path in args.models]
        listed.append(out / "aliases.v")
        files.write_text("".join(f"{path}\n" for path in dict.fromkeys(listed)))
    except (ScanError, NetlistError, OSError) as error:
        print(f"scan check failed: {error}")
        return 1

    results, failure = {}, None
    if args.simulator:
        results, failure = simulate(args.simulator, files, out, args.timeout)
    else:
        failure = "no simulator given, bench written only"

    rows = [("chain", "from", "clock", "own flops", "partitions", "length", "inversions",
             "bits checked", "mismatches", "result")]
    for chain in chains:
        checked, mismatches = (results or {}).get(chain["out"], (0, None))
        good = mismatches == 0 and checked == len(chain["pattern"])
        own = sum("/" not in name for name in chain["flops"])
        partitions = sorted({name.split("/")[0] for name in chain["flops"] if "/" in name})
        rows.append((chain["out"], chain["in"], " ".join(chain["clocks"]) or "-", str(own),
                     " ".join(partitions) or "-", str(len(chain["flops"])), "odd" if chain["parity"] else "even",
                     str(checked), "-" if mismatches is None else str(mismatches), "pass" if good else "FAIL"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)
    report = [f"scan chains of {args.top} in {args.netlist}", "", table, ""]
    report += [f"problem: {problem}" for problem in problems]
    if failure:
        report.append(f"problem: {failure}")
    verdict = "FAIL" if problems or failure else "PASS"
    report.append(f"scan check {verdict}")
    text = "\n".join(report) + "\n"
    (out / "report.txt").write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
