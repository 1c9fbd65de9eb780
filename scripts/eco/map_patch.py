#!/usr/bin/env python3
"""Synthesize the ECO patch onto the spare kinds until the spares can hold it.

Each round prices a kind that runs short higher and one that is left over
lower, as the mapping minimizes area once the clock is met. The command that
synthesizes comes from the make include, through ECO_SYNTH.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import assign  # noqa: E402
import spare_library  # noqa: E402

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_R\s", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=16)
    arguments = parser.parse_args()

    command = os.environ.get("ECO_SYNTH")
    if not command:
        sys.exit("map_patch: ECO_SYNTH is not set")
    spares, _ = assign.read_spares(arguments.def_file)
    capacity = Counter({kind: len(names) for kind, names in spares.items()})
    kinds = [kind for kind in capacity if kind != assign.SPARE_FLOP]
    price = {kind: 1.0 for kind in kinds}
    out = Path(arguments.out)
    log = []
    for round_number in range(1, arguments.rounds + 1):
        folder = out / f"round{round_number}"
        folder.mkdir(parents=True, exist_ok=True)
        cells = [f"{assign.FLOP}_ASAP7_75t_R=1"] + [f"{kind}_ASAP7_75t_R={price[kind]:.3f}" for kind in kinds]
        sys.argv = ["spare_library", "--libs", *arguments.libs, "--price", *cells, "--out", str(folder / "lib")]
        libs = subprocess.run([sys.executable, spare_library.__file__, *sys.argv[1:]], check=True,
                              capture_output=True, text=True).stdout.split()
        environment = dict(os.environ, ECO_OUT=str(folder), ECO_NETLIST=str(folder / "patch.v"),
                           SYNTH_LIBS=" ".join(libs), ECO_CELLS=" ".join(cell.split("=")[0] for cell in cells))
        with open(folder / "synth.log", "w") as handle:
            result = subprocess.run(shlex.split(command), env=environment, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            sys.exit(f"map_patch: synthesis failed in round {round_number}, see {folder / 'synth.log'}")
        demand = Counter(CELL.findall((folder / "patch.v").read_text()))
        demand.pop(assign.FLOP, None)
        short, free = assign.shortages(demand, capacity)
        line = (f"round {round_number}: {sum(demand.values())} gates, short {dict(short) or 'none'}, prices "
                + ", ".join(f"{kind} {price[kind]:.2f}" for kind in sorted(kinds)))
        log.append(line)
        print(line)
        if not short:
            (out / "patch.v").write_text((folder / "patch.v").read_text())
            (out / "map.log").write_text("\n".join(log) + "\n")
            return
        for kind in kinds:
            if short[kind]:
                price[kind] *= 1.0 + min(1.0, short[kind] / max(1, capacity[kind]))
            elif free[kind] > 0 and demand[kind] > 0:
                price[kind] = max(0.5, price[kind] * 0.9)
    (out / "map.log").write_text("\n".join(log) + "\n")
    sys.exit(f"map_patch: the spares cannot hold the patch after {arguments.rounds} rounds")


if __name__ == "__main__":
    main()
