import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold" / "through_summary.py"
HEADER = "buffer\tcell\tslack\tendpoint\tbuffers_on_path\tbuffer_delay\twithout\n"


def run(*tables):
    result = subprocess.run([sys.executable, str(SCRIPT), "--margin", "17", *map(str, tables)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_worse_mode_decides(tmp_path):
    (tmp_path / "func.tsv").write_text(HEADER + "hold1\tBUFx2\t20.00\tu_tracker/reg_wdata[1]\t1\t12.00\t8.00\n"
                                       "hold2\tBUFx2\tuntimed\t-\t0\t0\t-\n"
                                       "hold3\tBUFx2\t40.00\tr$_DFF_P_/D\t1\t10.00\t30.00\n")
    (tmp_path / "shift.tsv").write_text(HEADER + "hold1\tBUFx2\t10.00\tu_tracker/reg_wdata[1]\t1\t12.00\t-2.00\n"
                                        "hold2\tBUFx2\tuntimed\t-\t0\t0\t-\n"
                                        "hold3\tBUFx2\t40.00\tr$_DFF_P_/D\t1\t10.00\t30.00\n")
    code, output = run(tmp_path / "func.tsv", tmp_path / "shift.tsv")
    assert code == 0, output
    assert "needed   u_tracker pin          1" in output, output
    assert "spare    top register           1" in output, output
    assert "total: needed 1, spare 1, untimed 1; 3 buffers" in output, output


def test_missing_table_fails(tmp_path):
    code, output = run(tmp_path / "none.tsv")
    assert code == 1 and "missing table" in output, output


def test_bad_header_fails(tmp_path):
    (tmp_path / "t.tsv").write_text("buffer\tslack\nhold1\t3\n")
    code, output = run(tmp_path / "t.tsv")
    assert code == 1 and "header is not" in output, output


def test_bad_figure_fails(tmp_path):
    (tmp_path / "t.tsv").write_text(HEADER + "hold1\tBUFx2\t20.00\tx/D\t1\t12.00\tlots\n")
    code, output = run(tmp_path / "t.tsv")
    assert code == 1 and "no slack without buffers" in output, output


def test_short_line_fails(tmp_path):
    (tmp_path / "t.tsv").write_text(HEADER + "hold1\tBUFx2\t20.00\n")
    code, output = run(tmp_path / "t.tsv")
    assert code == 1 and "short or long line" in output, output
