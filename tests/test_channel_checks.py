import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "channels"
SCRIPT = ROOT / "scripts" / "channels" / "channels.py"


def run(floorplan, routed="base_routed.def"):
    result = subprocess.run([sys.executable, str(SCRIPT), "--floorplan", str(CASES / floorplan),
                             "--base-floorplan", str(CASES / "base_floorplan.def"), "--routed", str(CASES / routed),
                             "--tech", str(CASES / "tech.lef"), "--lef", str(CASES / "partitions.lef"),
                             "--settings", str(CASES / "settings.tcl")], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), str(tmp_path)], check=True, timeout=60)
    made = sorted(path.name for path in tmp_path.iterdir())
    assert made == sorted(path.name for path in CASES.iterdir() if path.name != "make_cases.py")
    for name in made:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_good_floorplan_passes():
    code, output = run("narrow_good.def")
    assert code == 0 and "FAIL" not in output, output
    assert "PASS  u_a-u_b vertical (M3+M5): capacity 133 of 146 tracks (base 242), demand 40 nets" in output, output
    assert "PASS  u_b-east horizontal (M2+M4): capacity 971 of 971 tracks (base 971), demand 6 nets" in output, output


@pytest.mark.parametrize("floorplan, routed, words", [
    ("narrow_strapped.def", "base_routed.def", "FAIL  u_a-u_b vertical (M3+M5): capacity 22 of 146 tracks"),
    ("narrow_tight.def", "base_routed.def", "FAIL  u_a-u_b vertical (M3+M5): capacity 24 of 24 tracks (base 242), demand 40 nets"),
    ("narrow_no_tracks.def", "base_routed.def", "no tracks found"),
    ("narrow_bad_via.def", "base_routed.def", "special via via9_10_missing is not defined"),
    ("narrow_good.def", "routed_no_nets.def", "has no NETS section"),
    ("narrow_good.def", "missing.def", "missing file"),
])
def test_bad_inputs_fail(floorplan, routed, words):
    code, output = run(floorplan, routed)
    assert code == 1, output
    assert words in output, output
