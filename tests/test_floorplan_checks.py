import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
SLICE = ["--settings", str(CASES / "slice_settings.tcl")]
TOP = ["--settings", str(CASES / "top_settings.tcl"), "--lef", str(CASES / "ppe_slice.lef"), str(CASES / "ppe_tracker.lef")]


def run(level, placed, *extra, pending=CASES / "no_pending_list"):
    result = subprocess.run([sys.executable, str(SCRIPT), level, "--placed", str(CASES / placed), "--pending", str(pending), *extra],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), str(tmp_path)], check=True, timeout=60)
    made = sorted(path.name for path in tmp_path.iterdir())
    assert made == sorted(path.name for path in CASES.iterdir() if path.suffix in (".def", ".lef", ".tcl") or path.name == "pending")
    for name in made:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


@pytest.mark.parametrize("level, placed, extra", [
    ("slice", "slice_good.def", SLICE + ["--only", "placed", "macros", "keepouts", "pin_sides", "layers", "scan", "slvt"]),
    ("slice", "slice_floorplan_good.def", SLICE + ["--floorplan", str(CASES / "slice_floorplan_good.def"), "--only", "utilization"]),
    ("tracker", "tracker_good.def", SLICE + ["--only", "placed", "macros", "keepouts", "pin_sides", "layers", "scan", "slvt"]),
    ("top", "top_good.def", TOP),
])
def test_good_layouts_pass(level, placed, extra):
    code, output = run(level, placed, *extra)
    assert code == 0, output
    assert "FAIL" not in output


@pytest.mark.parametrize("level, placed, extra, check, words", [
    ("slice", "slice_floorplan_low.def", SLICE + ["--floorplan", str(CASES / "slice_floorplan_low.def")], "utilization", "40.0%"),
    ("slice", "slice_floorplan_good.def", ["--settings", str(CASES / "slice_settings_sparse.tcl"), "--floorplan",
                                           str(CASES / "slice_floorplan_good.def")], "utilization", "sizes the core for 45%"),
    ("slice", "slice_good.def", SLICE, "utilization", "no floorplan DEF"),
    ("slice", "slice_macro_facing.def", SLICE, "macros", "has its pins on W, wants E"),
    ("slice", "slice_bank_order.def", SLICE, "macros", "[1, 0, 2, 3]"),
    ("slice", "slice_pin_side.def", SLICE, "pin_sides", "res_valid on N"),
    ("slice", "slice_layer.def", SLICE, "layers", "upd_row_valid on M7"),
    ("slice", "slice_good.def", ["--settings", str(CASES / "slice_settings_high.tcl")], "layers", "routes signals up to M7"),
    ("slice", "slice_keepout.def", SLICE, "keepouts", "u_stray"),
    ("slice", "slice_scan_open.def", SLICE, "scan", "chain 3 forks or stops"),
    ("slice", "slice_slvt.def", SLICE, "slvt", "100.0%"),
    ("tracker", "tracker_scan_domain.def", SLICE, "scan", "chain 1 should hold only clk flops"),
    ("tracker", "tracker_scan_meta.def", SLICE, "scan", "synchronizer first stage"),
    ("tracker", "tracker_macro_place.def", SLICE, "macros", "outside the western third"),
    ("tracker", "tracker_pin_side.def", SLICE, "pin_sides", "row_left_row[0] on N"),
    ("top", "top_channel.def", TOP, "channels", "u_slice1 to u_slice2 20.00 um"),
    ("top", "top_channel.def", TOP + ["--revision", "narrowed"], "channels", "at most 10"),
    ("top", "top_scan_order.def", TOP, "partition_scan", "scan_in[9] does not reach u_slice1/scan_in[0]"),
])
def test_bad_layouts_fail(level, placed, extra, check, words):
    code, output = run(level, placed, *extra, "--only", check)
    assert code == 1, output
    failed = [line for line in output.splitlines() if line.startswith(f"FAIL  {check}:")]
    assert failed and words in failed[0], output


def test_missing_inputs_fail():
    code, output = run("slice", "no_such_layout.def", *SLICE)
    assert code == 1 and "FAIL  inputs: missing or empty input" in output
    code, output = run("slice", "slice_good.def", "--only", "layers")
    assert code == 1 and "no flow settings files were given" in output
    code, output = run("slice", "slice_good.def", *SLICE, "--only", "no_such_check")
    assert code == 1 and "no such check" in output


def test_pending_rows():
    code, output = run("slice", "slice_keepout.def", *SLICE, "--only", "keepouts", pending=CASES / "pending")
    assert code == 0 and "OPEN  keepouts" in output, output
    code, output = run("slice", "slice_good.def", *SLICE, "--only", "keepouts", pending=CASES / "pending")
    assert code == 1 and "must be removed" in output, output
