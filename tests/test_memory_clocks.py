import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "clock" / "memory_clocks.py"

GOOD = ("u_stage.g_macro[0].u_sram.u_macro\t150.0\t140.0,146.0,152.0\t148.0,149.0\n"
        "u_status.u_sram.u_macro\t120.5\t130.0\t125.0,127.0,129.0\n")


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "tracker", "--out", str(folder), "--tables"],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def write(folder, slow, fast):
    (folder / "tracker_slow.tsv").write_text(slow)
    (folder / "tracker_fast.tsv").write_text(fast)


def test_good_tables_give_the_medians(tmp_path):
    write(tmp_path, GOOD, GOOD)
    code, output = run(tmp_path)
    assert code == 0, output
    row = [line for line in output.splitlines() if line.startswith("tracker  slow  u_stage")][0].split()
    assert row[3:] == ["150.0", "146.0", "+4.0", "3", "148.5", "+1.5", "2"], output
    row = [line for line in output.splitlines() if line.startswith("tracker  fast  u_status")][0].split()
    assert row[3:] == ["120.5", "130.0", "-9.5", "1", "127.0", "-6.5", "3"], output


def test_missing_table_fails(tmp_path):
    (tmp_path / "tracker_slow.tsv").write_text(GOOD)
    code, output = run(tmp_path)
    assert code == 1 and "missing memory clock table" in output, output


def test_empty_table_fails(tmp_path):
    write(tmp_path, GOOD, "")
    code, output = run(tmp_path)
    assert code == 1 and "missing memory clock table" in output, output


def test_macro_without_read_registers_fails(tmp_path):
    write(tmp_path, GOOD, "u_status.u_sram.u_macro\t120.5\t130.0\t\n")
    code, output = run(tmp_path)
    assert code == 1 and "holds no arrival list" in output, output


def test_garbled_line_fails(tmp_path):
    write(tmp_path, GOOD, "u_status.u_sram.u_macro\tlate\t130.0\t125.0\n")
    code, output = run(tmp_path)
    assert code == 1 and "holds no clock arrival" in output, output


def test_short_line_fails(tmp_path):
    write(tmp_path, GOOD, "u_status.u_sram.u_macro\t120.5\t130.0\n")
    code, output = run(tmp_path)
    assert code == 1 and "is not 'macro, clock, write arrivals, read arrivals'" in output, output


def test_blank_line_fails(tmp_path):
    write(tmp_path, GOOD, "\n")
    code, output = run(tmp_path)
    assert code == 1 and "is not 'macro" in output, output


def test_path_without_layout_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "slice", "--path", "u_macro", "--build", str(tmp_path / "none"),
                             "--out", str(tmp_path / "out")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1 and "missing layout file" in result.stdout, result.stdout + result.stderr


def test_path_takes_one_level(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "slice", "tracker", "--path", "u_macro",
                             "--out", str(tmp_path)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1 and "--path takes one level" in result.stdout, result.stdout + result.stderr
