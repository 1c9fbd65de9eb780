import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "port_buffers"
SCRIPT = ROOT / "scripts" / "port_buffers" / "check_port_buffers.py"


GOOD = {"top": "good_top.v", "tracker": "good_tracker.v", "slice": "good_slice.v"}


def run(levels, **netlists):
    command = [sys.executable, str(SCRIPT), *levels]
    for level, name in {**GOOD, **netlists}.items():
        command += ["--netlist", f"{level}={CASES / name}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_good_top_and_partitions_pass():
    code, output = run(["top", "tracker", "slice"])
    assert code == 0 and "FAIL" not in output, output
    assert "PASS  top: 12 ports checked, 6 buffered at the top, 6 buffered inside a partition, 0 failing" in output
    assert "PASS  tracker: 7 ports checked, 7 buffered at the tracker, 0 buffered inside a partition" in output
    assert "PASS  slice: 4 ports checked, 4 buffered at the slice, 0 buffered inside a partition" in output
    assert "3 levels passed, 0 failed" in output


@pytest.mark.parametrize("netlists, line", [
    ({"top": "two_cells_top.v"},
     "FAIL  top/rst_n: meets 2 cells: input1 (BUFx2_ASAP7_75t_R), _006_ (AND2x2_ASAP7_75t_R)"),
    ({"top": "nand_top.v"},
     "FAIL  top/rst_n: meets input1 (NAND2xp33_ASAP7_75t_R) at pin A, which is no buffer or inverter"),
    ({"tracker": "flop_tracker.v"},
     "FAIL  top/ingest_data[1]: meets u_tracker/ingest_data[1], and inside ppe_tracker the port meets "
     "state[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) at pin SI"),
    ({"top": "tied_top.v"},
     "FAIL  top/result_data[0]: meets tie4 (TIELOx1_ASAP7_75t_L) at pin L, which is no buffer or inverter"),
    ({"top": "tied_top.v"}, "FAIL  top/scan_out[0]: tied to 1'b0"),
    ({"top": "unbalanced_top.v"}, "line 47: unbalanced parentheses in instance output5"),
    ({"top": "unknown_top.v"}, "instance u_spare of unknown module spare_logic"),
    ({"top": "empty.v"}, "the netlist is empty"),
    ({"top": "no_such_netlist.v"}, "no_such_netlist.v: no such file"),
    ({"tracker": "no_such_netlist.v"},
     "FAIL  top/ingest_valid: meets u_tracker (ppe_tracker), but cannot read"),
])
def test_bad_netlists_fail(netlists, line):
    code, output = run(["top"], **netlists)
    assert code == 1, output
    assert line in output, output
    assert "0 levels passed, 1 failed" in output, output


def test_unconnected_ports_fail_and_are_counted():
    code, output = run(["top"], top="unconnected_top.v")
    assert code == 1, output
    lines = output.splitlines()
    assert lines[0] == "FAIL  top/spare[21]: meets no cell", output
    assert sum(line.startswith("FAIL  top/spare[") for line in lines) == 20, output
    assert "      2 more failing ports in top" in lines, output
    assert "FAIL  top: 34 ports checked, 6 buffered at the top, 6 buffered inside a partition, 22 failing" in lines


def test_partition_fails_on_its_own():
    code, output = run(["tracker"], tracker="flop_tracker.v")
    assert code == 1, output
    assert "FAIL  tracker/ingest_data[1]: meets state[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) at pin SI" in output, output


def test_partition_ports_only_judges_partition_pins_alone():
    code, output = run(["top", "--partition-ports-only"], top="two_cells_top.v")
    assert code == 0, output
    assert "left to the sign-off command" in output, output
    code, output = run(["top", "--partition-ports-only"], tracker="flop_tracker.v")
    assert code == 1, output
    assert "FAIL  top/ingest_data[1]: meets u_tracker/ingest_data[1], and inside ppe_tracker the port meets " in output
