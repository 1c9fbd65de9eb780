import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold" / "eco_list.py"


def run(tmp_path, *tables, target="15"):
    out = tmp_path / "list.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--target", target, "--step", "10", "--out", str(out),
                             *map(str, tables)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, out


def test_worst_session_and_counts(tmp_path):
    (tmp_path / "ff.tsv").write_text("a/D\tdata\t0.010800\t0.3\nb/D\tdata\t0.020000\t0.3\nu_tracker/reg_we\tblock\t-0.0070\t1.2\n")
    (tmp_path / "tt.tsv").write_text("a/D\tdata\t0.012000\t0.3\nb/D\tdata\t0.014900\t0.3\n")
    code, output, out = run(tmp_path, tmp_path / "ff.tsv", tmp_path / "tt.tsv")
    assert code == 0, output
    assert out.read_text() == "u_tracker/reg_we\t3\t-7.00\na/D\t1\t10.80\nb/D\t1\t14.90\n"
    assert "3 of 3 endpoints under 15 ps" in output and "5 buffers" in output, output


def test_nothing_under_target_writes_an_empty_list(tmp_path):
    (tmp_path / "ff.tsv").write_text("a/D\tdata\t0.020000\t0.3\n")
    code, output, out = run(tmp_path, tmp_path / "ff.tsv")
    assert code == 0 and out.read_text() == "", output


def test_port_under_target_fails(tmp_path):
    (tmp_path / "ff.tsv").write_text("ingest_ready\tport\t0.005000\t0.3\n")
    code, output, _ = run(tmp_path, tmp_path / "ff.tsv")
    assert code == 1 and "output ports under 15 ps" in output, output


def test_table_in_ps_fails(tmp_path):
    (tmp_path / "ff.tsv").write_text("a/D\tdata\t10.8\t300\nb/D\tdata\t35.9\t800\n")
    code, output, _ = run(tmp_path, tmp_path / "ff.tsv")
    assert code == 1 and "not in ns" in output, output


def test_missing_table_fails(tmp_path):
    code, output, _ = run(tmp_path, tmp_path / "none.tsv")
    assert code == 1 and "missing table" in output, output


def test_short_line_fails(tmp_path):
    (tmp_path / "ff.tsv").write_text("a/D\tdata\t0.01\n")
    code, output, _ = run(tmp_path, tmp_path / "ff.tsv")
    assert code == 1 and "is not 'pin, kind, hold, setup'" in output, output


def test_bad_slack_fails(tmp_path):
    (tmp_path / "ff.tsv").write_text("a/D\tdata\tlow\t0.3\n")
    code, output, _ = run(tmp_path, tmp_path / "ff.tsv")
    assert code == 1 and "holds no hold slack" in output, output
