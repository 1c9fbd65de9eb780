#!/usr/bin/env python3
"""The hold ECO's list: every endpoint whose hold slack in any of the given
sign-off sessions (tables of signoff_endpoints.tcl: pin, kind, hold, setup in ns)
lies under the target, with the number of delay buffers to put in front of it,
one for each STEP ps or part of it that it lacks. An output port under the target
fails, since the ECO buffers pins; so do a missing or empty table and a bad line.

  eco_list.py --target PS --step PS --out LIST TABLE [TABLE ...]
"""
import argparse
import math
import sys
from pathlib import Path


class InputError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing table {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 4:
            raise InputError(f"{path}:{number} is not 'pin, kind, hold, setup'")
        try:
            hold = float(words[2]) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number} holds no hold slack") from None
        rows[words[0]] = (words[1], hold)
    if not rows:
        raise InputError(f"{path}: no endpoints")
    if all(abs(hold) > 1000.0 for _, hold in rows.values()):
        raise InputError(f"{path}: every hold slack is over 1 ns; the table is not in ns")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.step <= 0:
        print("hold eco: the step must be positive")
        return 1
    worst = {}
    try:
        for table in arguments.tables:
            for pin, (kind, hold) in read(table).items():
                if pin not in worst or hold < worst[pin][1]:
                    worst[pin] = (kind, hold)
    except InputError as error:
        print(f"hold eco: {error}")
        return 1
    under = sorted((hold, pin, kind) for pin, (kind, hold) in worst.items() if hold < arguments.target)
    ports = [pin for hold, pin, kind in under if kind == "port"]
    if ports:
        print(f"hold eco: output ports under {arguments.target:g} ps, which the ECO does not buffer: {' '.join(ports)}")
        return 1
    lines = []
    buffers = 0
    for hold, pin, kind in under:
        count = max(1, math.ceil((arguments.target - hold) / arguments.step))
        buffers += count
        lines.append(f"{pin}\t{count}\t{hold:.2f}")
    Path(arguments.out).write_text("".join(line + "\n" for line in lines))
    worst_text = f", the worst {under[0][0]:+.1f} ps at {under[0][1]}" if under else ""
    print(f"hold eco: {len(under)} of {len(worst)} endpoints under {arguments.target:g} ps{worst_text}; {buffers} buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
