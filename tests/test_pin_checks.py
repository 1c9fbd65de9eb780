import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "pins"
SCRIPT = ROOT / "scripts" / "pins" / "pins.py"


def run(*words):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, words)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), str(tmp_path)], check=True, timeout=60)
    made = sorted(path.name for path in tmp_path.iterdir())
    assert made == sorted(path.name for path in CASES.iterdir() if path.suffix == ".def")
    for name in made:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_good_revision_passes():
    code, output = run("compare", CASES / "base.def", CASES / "narrow_good.def", "--shift", "20")
    assert code == 0 and "FAIL" not in output, output
    assert "PASS  pins: 3 east, 2 south, 2 west; die 100.000 and 80.000 um wide" in output, output


def test_table_gives_edges_and_positions(tmp_path):
    code, output = run("table", CASES / "base.def", tmp_path / "pins.tsv")
    assert code == 0, output
    lines = (tmp_path / "pins.tsv").read_text().splitlines()
    assert lines[0] == "# die 100.000 50.000"
    assert "result_data[0]\teast\tM6\t99.916\t6.628\t100.000\t6.652" in lines
    assert "clk\tsouth\tM5\t3.988\t0.000\t4.012\t0.084" in lines
    assert not any(line.startswith("VDD") for line in lines)


@pytest.mark.parametrize("narrow, shift, words", [
    ("narrow_west_moved.def", 20, "FAIL  ingest_data[0] (west) is at ('M4', 0.0, 31.908, 0.084, 31.932), expected"),
    ("narrow_east_stayed.def", 20, "FAIL  result_data[1] moved from the east edge to the inside edge"),
    ("narrow_missing_pin.def", 20, "FAIL  pins differ: ['result_valid']"),
    ("narrow_wrong_width.def", 20, "FAIL  the die narrows by 15.000 um, not 20.000"),
    ("narrow_good.def", 15, "FAIL  the die narrows by 20.000 um, not 15.000"),
    ("narrow_turned_pin.def", 20, "FAIL  cannot run: " + str(CASES / "narrow_turned_pin.def") + ": pin reg_clk has orientation S"),
    ("narrow_unplaced_pin.def", 20, "pin clk is not one placed shape"),
    ("narrow_no_pins.def", 20, "has no units, die area or pin section"),
    ("missing.def", 20, "missing layout"),
])
def test_bad_revisions_fail(narrow, shift, words):
    code, output = run("compare", CASES / "base.def", CASES / narrow, "--shift", shift)
    assert code == 1, output
    assert words in output, output
