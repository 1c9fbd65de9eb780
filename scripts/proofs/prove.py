#!/usr/bin/env python3
import argparse
import difflib
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
MEMORY_MODEL = "fakeram7_64x256"


def fail(message):
    print(f"error: {message}")
    sys.exit(2)


def load_case(cases_file, name):
    cases = tomllib.loads(Path(cases_file).read_text())["case"]
    for case in cases:
        if case["name"] == name:
            return case
    fail(f"no case {name} in {cases_file}")


def write_mutant(case, out):
    source = Path(case["file"]).read_text()
    text = source
    for old, new in case["patch"]:
        count = text.count(old)
        if count != 1:
            fail(f"{case['file']}: the text to change is found {count} times, not once: {old!r}")
        text = text.replace(old, new)
    module = case["module"]
    text, count = re.subn(rf"\bmodule\s+{module}\b", f"module {module}_mutant", text)
    if count != 1:
        fail(f"{case['file']}: module {module} not found")
    mutant = out / f"{module}_mutant.sv"
    mutant.write_text(text)
    diff = difflib.unified_diff(source.splitlines(True), text.splitlines(True),
                                case["file"], str(mutant))
    (out / "mutant.diff").write_text("".join(diff))
    return mutant


def write_memory_model(models, out):
    text = (Path(models) / f"{MEMORY_MODEL}.sv").read_text()
    text, count = re.subn(rf"\bmodule\s+{MEMORY_MODEL}\b", f"module {MEMORY_MODEL}_model", text)
    if count != 1:
        fail(f"no module {MEMORY_MODEL} in {models}")
    model = out / f"{MEMORY_MODEL}_model.sv"
    model.write_text(text)
    return model


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    return result.returncode


def yosys(script, out, name):
    path = out / f"{name}.ys"
    path.write_text(script)
    status = run(["yosys", "-q", "-l", str(out / f"{name}.log"), str(path)], out / f"{name}.out", timeout=600)
    if status != 0:
        fail(f"yosys {'timed out' if status is None else 'stopped'} in {name}, see {out / (name + '.log')}")


def pattern(name):
    # brackets are character classes in a selection
    return re.sub(r"[\[\]]", "?", name)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_side(case, side, rtl, libs, mutant, model, out):
    top = case["top"]
    module = case["module"]
    reader = "read_slang --ignore-timing --ignore-assertions"
    script = "".join(f"read_liberty -lib {lib}\n" for lib in libs)
    if case["instance"]:
        # the module is read first, so that the level above keeps it as a cell
        # and the one instance can take the mutant
        files = " ".join(rtl)
        if side == "gate":
            script += f"{reader} --top {module} --top {module}_mutant {files} {mutant}\n"
        else:
            script += f"{reader} --top {module} {files}\n"
        others = " ".join(file for file in rtl if Path(file).resolve() != Path(case["file"]).resolve())
        script += f"{reader} --top {top} {others}\n"
        if side == "gate":
            instance = f"{top}/{pattern(case['instance'])}"
            script += f"select -assert-count 1 {instance}\nchtype -set {module}_mutant {instance}\n"
            script += f"select -assert-count 1 {top}/t:{module}_mutant\n"
    elif side == "gate":
        top = f"{module}_mutant"
        script += f"{reader} --top {top} {' '.join(rtl)} {mutant}\n"
    else:
        script += f"{reader} --top {top} {' '.join(rtl)}\n"
    script += f"hierarchy -top {top}\nproc\nflatten\n"
    if case["memory"]:
        memory = f"{top}/{pattern(case['memory'])}"
        script += f"read_verilog -sv {model}\n"
        script += f"select -assert-count 1 {memory}\nchtype -set {MEMORY_MODEL}_model {memory}\n"
        script += f"hierarchy -top {top}\nproc\nflatten\n"
    for register in case.get("start_high", []):
        script += f"select -assert-count 1 {top}/w:{pattern(register)}\nsetattr -set init 1'1 {top}/w:{pattern(register)}\n"
    # macros other than the modelled one are cut: their pins become ports of both sides
    script += "expose -evert t:fakeram7_*\n"
    script += "opt_clean\nmemory -nomap\nmemory_map\nopt_clean\ndffunmap\n"
    script += f"rename {top} {side}\nwrite_json {out / side}.json\n"
    yosys(script, out, side)
    return ungate(out / f"{side}.json", side)


def ungate(path, top):
    # a register on a gated clock is the same register on the free clock with the
    # gate's enable, so the proof keeps one clock
    design = json.loads(path.read_text())
    module = design["modules"][top]
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == CLOCK_GATE:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
            del cells[name]
    bits = max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)] + [1])
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] != "$dff":
            fail(f"{name}: a {cell['type']} on a gated clock is not handled")
        free, enable, test = gates[clock[0]]
        bits += 1
        cells[f"{name}$gate_enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [enable], "B": [test], "Y": [bits]}}
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [free]
        cell["connections"]["EN"] = [bits]
    design["modules"] = {top: module}
    path.write_text(json.dumps(design))
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def write_wrapper(case, ports, gate_ports, out):
    if ports != gate_ports:
        fail("the two sides have different ports")
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    if "clk" not in inputs or "rst_n" not in inputs:
        fail("the top has no clk or rst_n")
    lines = ["module proof_top ("]
    port_lines = ["  input clk", "  input reset_request"]
    for name in inputs:
        if name not in ("clk", "rst_n"):
            port_lines.append(f"  input [{ports[name][1] - 1}:0] {escape(name)}")
    port_lines.append("  output differ")
    lines.append(",\n".join(port_lines))
    lines.append(");")

    # "start" resets for the first three cycles only, "min3" also allows later
    # resets of three cycles or more (the interface rule for rst_n), and "none"
    # holds rst_n high
    lines.append("  reg started = 1'b0;")
    lines.append("  reg [1:0] low_cycles = 2'd0;")
    if case["reset"] == "none":
        lines.append("  wire in_reset = 1'b0;")
    else:
        request = "reset_request" if case["reset"] == "min3" else "1'b0"
        lines.append(f"  wire in_reset = !started || {request} || (low_cycles != 2'd0 && low_cycles != 2'd3);")
    lines.append("  wire rst_n = !in_reset;")
    lines.append("  always @(posedge clk) begin")
    lines.append("    started <= 1'b1;")
    lines.append("    low_cycles <= in_reset ? (low_cycles == 2'd3 ? 2'd3 : low_cycles + 2'd1) : 2'd0;")
    lines.append("  end")

    for side in ("gold", "gate"):
        for name in outputs:
            lines.append(f"  wire [{ports[name][1] - 1}:0] {escape(side + '.' + name)};")
        pins = [f".{escape(name)}({escape(name)})" for name in inputs]
        pins += [f".{escape(name)}({escape(side + '.' + name)})" for name in outputs]
        lines.append(f"  {side} u_{side} (\n    " + ",\n    ".join(pins) + "\n  );")
    mismatch = " || ".join(f"({escape('gold.' + name)} != {escape('gate.' + name)})" for name in outputs)
    watch = "!in_reset" if case["compare"] == "out_of_reset" else "1'b1"
    lines.append(f"  assign differ = {watch} && ({mismatch});")
    lines.append("endmodule")
    wrapper = out / "proof_top.v"
    wrapper.write_text("\n".join(lines) + "\n")
    return wrapper


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--cases", default=str(HERE / "cases.toml"))
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--models", default="models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    case = load_case(args.cases, args.case)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*"):
        if old.is_file():
            old.unlink()
    start = time.time()

    mutant = write_mutant(case, out)
    model = write_memory_model(args.models, out) if case["memory"] else None
    gold = read_side(case, "gold", args.rtl, args.lib, mutant, model, out)
    gate = read_side(case, "gate", args.rtl, args.lib, mutant, model, out)
    wrapper = write_wrapper(case, gold, gate, out)

    # both sides start from zeros, as in the sign-off command's own proofs, but
    # for the registers that a case starts at one
    yosys(f"read_json {out / 'gold'}.json\nread_json {out / 'gate'}.json\nread_verilog {wrapper}\n"
          "hierarchy -top proof_top\nproc\nflatten\nsetundef -init -zero\ndelete t:$scopeinfo\nopt_clean\n"
          "techmap\nopt -fast\ndffunmap\naigmap\nsetundef -undriven -zero\nsetundef -zero\nopt_clean\nstat\n"
          f"write_aiger -zinit -map {out / 'proof.map'} {out / 'proof.aig'}\n", out, "miter")

    prove = f"read_aiger {out / 'proof.aig'}; strash; dprove -v -A {case.get('depth', 40)} -E {case.get('conflicts', 2000)} -T {args.timeout}"
    status = run(["yosys-abc", "-c", prove], out / "dprove.log", timeout=args.timeout + 60)
    seconds = time.time() - start
    log = (out / "dprove.log").read_text()
    if status is None:
        verdict = "timed out"
    elif re.search(r"^Networks are equivalent", log, re.M):
        verdict = "equivalent"
    elif re.search(r"^Networks are not equivalent", log, re.M | re.I):
        verdict = "different"
    else:
        verdict = "undecided"
    frame = re.search(r"asserted in frame (\d+)", log)
    detail = f", counterexample in frame {frame.group(1)}" if frame and verdict == "different" else ""
    passed = verdict == case["expect"]
    summary = (f"{case['name']}: {verdict}{detail} ({case['change']}) after {seconds:.0f} s, "
               f"expected {case['expect']}, {'pass' if passed else 'FAIL'}")
    (out / "result.txt").write_text(summary + "\n")
    print(summary)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
