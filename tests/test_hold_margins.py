import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold" / "hold_margins.py"

FLOW = "a/SI\tscan\t12.0\t400.0\nb/D\tdata\t30.0\t200.0\nc/wd_in[0]\tmacro\t25.0\t300.0\nout\tport\t60.0\t500.0\n"
SIGNOFF = ("slack\tmin\thold\t0\t0.0100\ta/SI\tz/QN\n"
           "slack\tmin\thold\t0\t0.0260\tb/D\tin_port\n"
           "slack\tmax\tsetup\t0\t0.2000\tb/D\tin_port\n")


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def signoff_folder(tmp_path, text):
    folder = tmp_path / "so"
    for mode in ("func", "shift"):
        (folder / "timing" / mode / "FF").mkdir(parents=True)
        (folder / "timing" / mode / "FF" / "sta.tsv").write_text(text)
    return folder


def test_classes_and_drift(tmp_path):
    table = tmp_path / "flow.tsv"
    table.write_text(FLOW)
    folder = signoff_folder(tmp_path, SIGNOFF)
    result = run("classes", table, folder)
    assert result.returncode == 0, result.stderr
    assert "scan" in result.stdout and "port" in result.stdout
    result = run("drift", table, folder)
    assert result.returncode == 0, result.stderr
    scan = [line for line in result.stdout.splitlines() if line.startswith("scan ")][0]
    assert scan.split()[2] == "-2.0"
    data = [line for line in result.stdout.splitlines() if line.startswith("data ")][0]
    assert data.split()[2] == "-4.0"


def test_fails_on_unparsed_line(tmp_path):
    table = tmp_path / "flow.tsv"
    table.write_text(FLOW + "broken line\n")
    result = run("classes", table)
    assert result.returncode == 1
    assert "unparsed" in result.stderr


def test_fails_on_missing_table_and_empty_signoff(tmp_path):
    assert run("classes", tmp_path / "missing.tsv").returncode == 1
    folder = signoff_folder(tmp_path, "sdc\tcreate_clock\n")
    result = run("classes", folder)
    assert result.returncode == 1
    assert "no hold slack rows" in result.stderr


def test_fails_without_common_endpoints(tmp_path):
    first = tmp_path / "first.tsv"
    first.write_text("a/SI\tscan\t12.0\t400.0\n")
    second = tmp_path / "second.tsv"
    second.write_text("b/SI\tscan\t12.0\t400.0\n")
    result = run("drift", first, second)
    assert result.returncode == 1
    assert "share no endpoint" in result.stderr
