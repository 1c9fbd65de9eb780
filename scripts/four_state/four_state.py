#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
BENCHES = {
    "top": ["engine_port_driver.sv", "tb_top.sv"],
    "tracker": ["engine_port_driver.sv", "tb_tracker.sv"],
    "slice": ["tb_slice.sv"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--files", nargs="+", action="extend", default=[], required=True,
                        help="RTL, memory and cell models, in compile order")
    parser.add_argument("--replace", nargs="+", action="extend", default=[],
                        help="a file that takes the place of the listed file of the same name")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    replacements = {Path(path).name: Path(path).resolve() for path in args.replace}
    files = []
    for path in args.files:
        resolved = Path(path).resolve()
        files.append(replacements.pop(resolved.name, resolved))
    if replacements:
        print(f"four-state check failed: {', '.join(sorted(replacements))} replaces no listed file")
        return 1
    files += [HERE / name for name in BENCHES[args.level]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print(f"four-state check failed: missing {' '.join(missing)}")
        return 1
    listing = out / "files.f"
    listing.write_text("".join(f"{path}\n" for path in dict.fromkeys(files)))

    log = out / "sim.log"
    command = shlex.split(args.simulator) + ["-f", str(listing), "--top", "tb"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"four-state check failed: simulator ran longer than {args.timeout} s")
        return 1
    except OSError as error:
        print(f"four-state check failed: simulator did not start: {error}")
        return 1

    text = log.read_text()
    for line in text.splitlines():
        if re.match(r"^([\d.]+ ns: |checked |status |fault |results |updates |ERROR|Error|error)", line):
            print(line)
    passed = status == 0 and re.search(r"^four-state check passed$", text, re.MULTILINE)
    print(f"four-state check of {args.level} {'PASS' if passed else 'FAIL'} (simulator exit {status}, log {log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
