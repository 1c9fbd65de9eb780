import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock"
SCRIPT = ROOT / "scripts" / "check_clock.py"


def run(case, pending=CASES / "no_pending_list", *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), "--tables", str(CASES / case), "--flat", str(CASES / case),
                             "--build", str(CASES / "layouts"), "--pending", str(pending), *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def lines(output, state, check):
    return [line for line in output.splitlines() if line.startswith(f"{state}  {check}:")]


def test_tables_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_tables.py"), str(tmp_path)], check=True, timeout=60)
    made = sorted(str(path.relative_to(tmp_path)) for path in tmp_path.rglob("*") if path.is_file())
    assert made == sorted(str(path.relative_to(CASES)) for path in CASES.rglob("*") if path.is_file() and path.parent != CASES)
    for name in made:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_good_tables_pass():
    code, output = run("good")
    assert code == 0 and "FAIL" not in output, output
    assert "12 passed, 0 failed" in output, output
    for layout in ("top", "narrow"):
        assert lines(output, "PASS", f"levels/{layout}/slow") and lines(output, "PASS", f"reg_clk/{layout}/fast"), output
    assert ("18 clk registers by level (ps): top 500 to 522, u_tracker 505 to 545, u_slice0 505 to 545, u_slice1 505 to 545, "
            "u_slice2 505 to 545, u_slice3 505 to 545; skew 45 ps") in lines(output, "PASS", "levels/top/slow")[0], output


# a flat table that can't be read fails both checks made on it
@pytest.mark.parametrize("case, check, words, failures", [
    ("late_slice", "levels/top/slow", "u_slice3 545 to 585; skew 85 ps; registers outside 480 to 560", 1),
    ("fast_skew", "levels/narrow/fast", "skew 130 ps over 100", 1),
    ("fast_insertion", "levels/narrow/fast", "skew 97 ps; insertion 622 ps over 600", 1),
    ("reg_clk_late", "reg_clk/top/slow", "insertion 612 ps (at most 600)", 1),
    ("tracker_window", "partition/tracker/slow", "between 210 and 262", 1),
    ("stale", "levels/narrow/slow", "cannot run: " + str(CASES / "layouts" / "tracker" / "eco.spef") + " changed after the flat run", 2),
    ("wrong_record", "levels/narrow/fast", "not the inputs of a flat run of the narrow", 2),
    ("missing_table", "levels/top/fast", "cannot run: missing arrival table", 2),
    ("missing_record", "reg_clk/narrow/fast", "cannot run: missing input record", 2),
    ("missing_slice", "levels/narrow/slow", "holds no clk register under u_slice2/", 2),
    ("garbled", "levels/top/slow", "is not 'pin, cell, clock, early, late'", 3),
    ("garbled", "partition/slice/slow", "holds no arrival times", 3),
])
def test_bad_tables_fail(case, check, words, failures):
    code, output = run(case)
    assert code == 1, output
    failed = lines(output, "FAIL", check)
    assert failed and words in failed[0], output
    assert f"{12 - failures} passed, {failures} failed" in output, output


def test_stale_tables_name_the_flat_run():
    code, output = run("stale")
    assert code == 1, output
    assert "make flat-timing LEVEL=narrow times it again" in output, output
    assert "make flat-timing LEVEL=top and LEVEL=narrow write them" in output, output


def test_changed_layout_makes_good_tables_stale(tmp_path):
    layouts = tmp_path / "layouts"
    subprocess.run([sys.executable, str(CASES / "make_tables.py"), str(tmp_path)], check=True, timeout=60)
    (layouts / "top" / "final.v").write_text("top netlist after an ECO\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--tables", str(tmp_path / "good"), "--flat", str(tmp_path / "good"),
                             "--build", str(layouts), "--pending", str(tmp_path / "no_pending_list")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout
    assert {line.split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL")} == {
        f"FAIL  {kind}/top/{corner}" for kind in ("levels", "reg_clk") for corner in ("slow", "fast")}, result.stdout


def test_missing_layout_fails(tmp_path):
    code, output = run("good", CASES / "no_pending_list", "--build", str(tmp_path))
    assert code == 1, output
    assert len(lines(output, "FAIL", "levels/top/slow")) == 1 and "missing layout file" in output, output


def test_other_stages_have_no_flat_tables():
    code, output = run("good", CASES / "no_pending_list", "--stage", "cts")
    assert code == 1, output
    assert "the flat tables time the final layouts, not cts" in lines(output, "FAIL", "levels/top/slow")[0], output


def test_pending_rows(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("clock/levels/top/slow   window missed at slice 3\nclock/levels/narrow/slow   window missed\n"
                       "clock/levels/slow   the earlier name\n")
    code, output = run("late_slice", pending)
    assert code == 1, output
    assert lines(output, "OPEN", "levels/top/slow"), output
    assert "passes, so its row in the pending list must be removed" in lines(output, "FAIL", "levels/narrow/slow")[0], output
    assert "note: the pending list holds clock/levels/slow, which no check here reports" in output, output
    assert "1 open on the pending list" in output and "10 passed, 1 failed" in output, output


# the record that the flat run writes is the one this check reads
def test_record_of_a_flat_run_is_matched(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_clock
    from flat_timing import input_record

    build = tmp_path / "build"
    for level in ("slice", "tracker", "narrow"):
        for name in ("final.v", "eco.spef"):
            (build / level).mkdir(parents=True, exist_ok=True)
            (build / level / name).write_text(f"{level} {name}\n")
    record = tmp_path / "narrow_slow.inputs"
    record.write_text(input_record("narrow", build))
    check_clock.Build(build).match(record, "narrow")
    with pytest.raises(check_clock.InputError, match="not the inputs of a flat run of the top"):
        check_clock.Build(build).match(record, "top")
    (build / "slice" / "eco.spef").write_text("slice eco.spef after a repair\n")
    with pytest.raises(check_clock.InputError, match="slice/eco.spef changed after the flat run"):
        check_clock.Build(build).match(record, "narrow")
