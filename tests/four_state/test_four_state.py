import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def four_state(level, out, replace=None):
    command = ["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", "mk/checks.mk",
               f"four-state-{level}", f"FOUR_STATE_OUT={out}"]
    if replace is not None:
        command.append(f"FOUR_STATE_REPLACE={replace}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def without_reset(tmp_path, name, assignment):
    """A copy of an RTL file whose reset branch no longer clears one flop."""
    text = (ROOT / "rtl" / name).read_text()
    branch = text.index("if (!rst_n")
    line = f"      {assignment}\n"
    start = text.index(line, branch)
    assert text.index("end else begin", branch) > start, f"{assignment} is not in the reset branch of {name}"
    copy = tmp_path / name
    copy.write_text(text[:start] + text[start + len(line):])
    return copy


def test_slice(tmp_path):
    status, output = four_state("slice", tmp_path / "good")
    assert status == 0, output
    assert "four-state check of slice PASS" in output

    bad = without_reset(tmp_path, "ppe_slice_result.sv", "res_valid <= 1'b0;")
    status, output = four_state("slice", tmp_path / "bad", bad)
    assert status != 0
    assert "res_valid is unknown" in output, output


def test_tracker(tmp_path):
    status, output = four_state("tracker", tmp_path / "good")
    assert status == 0, output
    assert "four-state check of tracker PASS" in output

    bad = without_reset(tmp_path, "ppe_tracker_regport.sv", "ack_held <= 1'b0;")
    status, output = four_state("tracker", tmp_path / "bad", bad)
    assert status != 0
    assert "reg_ack is unknown" in output, output


def test_top(tmp_path):
    status, output = four_state("top", tmp_path / "good")
    assert status == 0, output
    assert "four-state check of top PASS" in output

    bad = without_reset(tmp_path, "ppe_tracker_regport.sv", "ack_held <= 1'b0;")
    status, output = four_state("top", tmp_path / "bad", bad)
    assert status != 0
    assert "reg_ack is unknown" in output, output
