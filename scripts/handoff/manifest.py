#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
COLUMNS = ("file", "sha256", "level", "view", "corner", "source", "commit")


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(root):
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True, timeout=60).stdout.strip()
        status = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], capture_output=True, text=True,
                                check=True, timeout=60).stdout
    except (OSError, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot read the commit of {root}: {error}") from None
    if not head:
        raise InputError(f"git gives no commit for {root}")
    return f"{head}-dirty" if status.strip() else head


# Each hand-off file of a level, named after its module: its source, the view
# and the corner or mode that it holds. The kit has one extraction model, so
# one SPEF serves every corner.
def views(module, layout, constraints):
    table = {
        f"{module}.gds": (layout / "final.gds", "gds", "-"),
        f"{module}.lef": (layout / f"{module}.lef", "lef", "-"),
        f"{module}.v": (layout / "final.v", "netlist", "-"),
        f"{module}.def": (layout / "final.def", "def", "-"),
        f"{module}.odb": (layout / "final.odb", "database", "-"),
        f"{module}.spef": (layout / "eco.spef", "spef", ",".join(CORNERS)),
        f"{module}.sdc": (constraints / f"{module}.sdc", "sdc", "shared"),
    }
    for corner in CORNERS:
        table[f"{module}_{corner}.lib"] = (layout / f"{module}_{corner}.lib", "liberty", corner)
        table[f"{module}_{corner}.insertion"] = (layout / f"{module}_{corner}.insertion", "insertion", corner)
    for mode in MODES:
        table[f"{module}_{mode}.sdc"] = (constraints / f"{module}_{mode}.sdc", "sdc", mode)
    return table


def parse_levels(entries):
    levels = []
    for entry in entries:
        level, _, module = entry.partition("=")
        if not level or not module or "/" in level:
            raise InputError(f"'{entry}' is not LEVEL=MODULE")
        levels.append((level, module))
    return levels


def collect(arguments):
    for level, module in parse_levels(arguments.levels):
        table = views(module, Path(arguments.build) / level, Path(arguments.constraints))
        missing = [str(source) for source, _, _ in table.values() if not source.is_file()]
        if missing:
            raise InputError(f"the {level} level lacks {', '.join(missing)}")
        folder = Path(arguments.handoff) / level
        staging = folder.with_name(level + ".new")
        shutil.rmtree(staging, ignore_errors=True)
        staging.mkdir(parents=True)
        for name, (source, _, _) in sorted(table.items()):
            shutil.copyfile(source, staging / name)
        shutil.rmtree(folder, ignore_errors=True)
        staging.rename(folder)
        print(f"handoff: {len(table)} files of {module} in {folder}")
    return 0


def rows_of(level, module, handoff, build, constraints, revision):
    folder = handoff / level
    if not folder.is_dir():
        raise InputError(f"missing hand-off folder {folder}")
    table = views(module, build / level, constraints)
    found = sorted(path.name for path in folder.iterdir())
    missing = sorted(set(table) - set(found))
    extra = sorted(set(found) - set(table))
    if missing:
        raise InputError(f"{folder} lacks {', '.join(missing)}")
    if extra:
        raise InputError(f"{folder} holds files that are no hand-off view: {', '.join(extra)}")
    rows = []
    for name in found:
        source, view, corner = table[name]
        digest = sha256(folder / name)
        if not source.is_file() or sha256(source) != digest:
            raise InputError(f"{folder / name} is not the same as {source}; make handoff copies it again")
        rows.append((f"{level}/{name}", digest, level, view, corner, str(source), revision))
    return rows


def write(arguments):
    handoff = Path(arguments.handoff)
    revision = commit(arguments.root)
    rows = []
    levels = parse_levels(arguments.levels)
    for level, module in levels:
        rows += rows_of(level, module, handoff, Path(arguments.build), Path(arguments.constraints), revision)
    out = handoff / "MANIFEST.tsv"
    out.write_text("\t".join(COLUMNS) + "\n" + "".join("\t".join(row) + "\n" for row in rows))
    print(f"manifest: {len(rows)} files of {len(levels)} levels at {revision} in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="hand-off views of each level, and their manifest")
    parser.add_argument("command", choices=("collect", "write"),
                        help="collect copies each level's views, write lists them with their hashes and commit")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=MODULE")
    parser.add_argument("--build", default="build", help="layout folders, one a level")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--root", default=str(ROOT), help="work tree whose commit is named")
    arguments = parser.parse_args()
    try:
        return collect(arguments) if arguments.command == "collect" else write(arguments)
    except (InputError, OSError) as error:
        print(f"FAIL  {arguments.command}: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
