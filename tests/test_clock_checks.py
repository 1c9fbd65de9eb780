import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock"
SCRIPT = ROOT / "scripts" / "check_clock.py"


def run(case, pending=CASES / "no_pending_list"):
    result = subprocess.run([sys.executable, str(SCRIPT), "--tables", str(CASES / case), "--pending", str(pending)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_tables_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_tables.py"), str(tmp_path)], check=True, timeout=60)
    made = sorted(str(path.relative_to(tmp_path)) for path in tmp_path.rglob("*.tsv"))
    assert made == sorted(str(path.relative_to(CASES)) for path in CASES.rglob("*.tsv"))
    for name in made:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_good_tables_pass():
    code, output = run("good")
    assert code == 0 and "FAIL" not in output, output


@pytest.mark.parametrize("case, check, words", [
    ("late_slice", "levels/slow", "outside 480 to 560"),
    ("fast_skew", "levels/fast", "skew 147 ps over 100"),
    ("tracker_window", "partition/tracker/slow", "between 210 and 262"),
    ("missing_top", "levels/fast", "missing arrival table"),
    ("garbled", "partition/slice/slow", "is not 'pin, cell, clock, early, late'"),
])
def test_bad_tables_fail(case, check, words):
    code, output = run(case)
    assert code == 1, output
    failed = [line for line in output.splitlines() if line.startswith(f"FAIL  {check}:")]
    assert failed and words in failed[0], output
