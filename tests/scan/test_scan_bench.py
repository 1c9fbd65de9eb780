import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "scan" / "scan_bench.py"
sys.path.insert(0, str(SCRIPT.parent))

import scan_bench  # noqa: E402

SETTINGS = """set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {reg_clk scan_in[1] scan_out[1]}
}
"""


def make_value(name):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", "mk/checks.mk",
                             f"checks-print-{name}"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


@pytest.fixture(scope="module")
def simulator():
    command = os.environ.get("FOUR_STATE_SIM") or make_value("FOUR_STATE_SIM")
    if not command:
        pytest.fail("FOUR_STATE_SIM is not set, so the scan bench cannot run")
    return command


@pytest.fixture(scope="module")
def models():
    files = make_value("CELL_MODELS").split()
    assert files, "no cell models found in the kit"
    return files


def partition(cut=False, tied_enable=False, extra_flop=False, wrong_clock=False, swapped=False):
    """Two chains: four flops on clk, one behind a clock gate, and three on reg_clk."""
    second_in = "_cut_" if cut else "q1"
    enable = "1'b0" if tied_enable else "scan_en"
    lines = [
        "module tiny (clk, reg_clk, scan_en, data, scan_in, scan_out);",
        " input clk;", " input reg_clk;", " input scan_en;", " input data;",
        " input [1:0] scan_in;", " output [1:0] scan_out;",
        " wire s0, q0, n0, q1, q2, q3, q4, d0, gclk, r0, r1, r2, _cut_;",
        " TAPCELL_ASAP7_75t_R tap_0 ();",
        " BUFx2_ASAP7_75t_L in_buffer (.A(scan_in[0]), .Y(s0));",
        " AND2x2_ASAP7_75t_R logic_0 (.A(data), .B(q3), .Y(d0));",
        " SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(s0), .QN(q0));",
        " INVx1_ASAP7_75t_SL link_inverter (.A(q0), .Y(n0));",
        f" SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d0), .SE({enable}), .SI(n0), .QN(q1));",
        " ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gclk));",
    ]
    if extra_flop:
        lines.append(" SDFHx1_ASAP7_75t_R fx (.CLK(clk), .D(d0), .SE(scan_en), .SI(q1), .QN(q4));")
        second_in = "q4"
    lines += [
        f" SDFHx1_ASAP7_75t_L f2 (.CLK(gclk), .D(data), .SE(scan_en), .SI({second_in}), .QN(q2));",
        " SDFHx2_ASAP7_75t_SL f3 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q2), .QN(q3));",
        " SDFHx1_ASAP7_75t_R g0 (.CLK(reg_clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(r0));",
        f" SDFHx1_ASAP7_75t_R g1 (.CLK({'clk' if wrong_clock else 'reg_clk'}), .D(r0), .SE(scan_en), "
        ".SI(r0), .QN(r1));",
        " SDFHx1_ASAP7_75t_R g2 (.CLK(reg_clk), .D(r1), .SE(scan_en), .SI(r1), .QN(r2));",
    ]
    first_out, second_out = ("r2", "q3") if swapped else ("q3", "r2")
    lines += [f" BUFx4_ASAP7_75t_R out_buffer (.A({first_out}), .Y(scan_out[0]));",
              f" assign scan_out[1] = {second_out};", "endmodule", ""]
    return "\n".join(lines)


TOP = """module tiny_top (clk, reg_clk, scan_en, data, scan_in, scan_out);
 input clk;
 input reg_clk;
 input scan_en;
 input data;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire t0, t1, b0;
 SDFHx1_ASAP7_75t_R h0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[2]), .QN(t0));
 SDFHx1_ASAP7_75t_R h1 (.CLK(clk), .D(t0), .SE(scan_en), .SI(t0), .QN(t1));
 BUFx2_ASAP7_75t_R pass (.A(scan_in[0]), .Y(b0));
 tiny u_part (.clk(clk), .reg_clk(reg_clk), .scan_en(scan_en), .data(data),
    .scan_in({scan_in[1], b0}), .scan_out({scan_out[1], scan_out[0]}));
 assign scan_out[2] = t1;
endmodule
"""


def run(tmp_path, text, simulator, models, name="tiny", extra=()):
    netlist = tmp_path / f"{name}.v"
    netlist.write_text(text)
    settings = tmp_path / "setup.tcl"
    settings.write_text(SETTINGS)
    out = tmp_path / "out"
    shutil.rmtree(out, ignore_errors=True)
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--top", name, "--models", *models,
               "--out", str(out), "--simulator", simulator, *extra]
    if name == "tiny":
        command += ["--settings", str(settings)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr, out


def chain_rows(report):
    rows = {}
    for line in report.splitlines():
        fields = line.split()
        if fields and fields[0].startswith("scan_out["):
            rows[fields[0]] = fields
    return rows


def test_good_partition_passes(tmp_path, simulator, models):
    status, report, _ = run(tmp_path, partition(), simulator, models)
    assert status == 0, report
    rows = chain_rows(report)
    assert rows["scan_out[0]"][2:7] == ["clk", "4", "-", "4", "odd"], report
    assert rows["scan_out[1]"][2:7] == ["reg_clk", "3", "-", "3", "odd"], report
    assert "scan check PASS" in report


def test_cut_link_fails(tmp_path, simulator, models):
    status, report, _ = run(tmp_path, partition(cut=True), simulator, models)
    assert status != 0
    assert "scan_out[0] is cut: net _cut_ has no driver" in report


def test_flop_out_of_shift_fails_in_simulation(tmp_path, simulator, models):
    status, report, out = run(tmp_path, partition(tied_enable=True), simulator, models)
    assert status != 0
    assert "mismatch scan_out[0]" in (out / "sim.log").read_text()
    assert chain_rows(report)["scan_out[0]"][-1] == "FAIL"
    assert chain_rows(report)["scan_out[1]"][-1] == "pass"


def test_longer_chain_than_traced_fails_in_simulation(tmp_path, simulator, models):
    status, report, out = run(tmp_path, partition(), simulator, models)
    assert status == 0, report

    # the bench written for four flops now shifts through five
    longer = tmp_path / "longer.v"
    longer.write_text(partition(extra_flop=True))
    files = out / "files.f"
    files.write_text(files.read_text().replace(str(tmp_path / "tiny.v"), str(longer)))
    results, failure = scan_bench.simulate(simulator, files, out, 600)
    assert failure is not None
    assert results["scan_out[0]"][1] > 0
    assert results["scan_out[1]"][1] == 0


def test_wrong_clock_fails(tmp_path, simulator, models):
    status, report, _ = run(tmp_path, partition(wrong_clock=True), simulator, models)
    assert status != 0
    assert "scan_out[1] mixes clocks clk reg_clk" in report


def test_swapped_outputs_fail(tmp_path, simulator, models):
    status, report, _ = run(tmp_path, partition(swapped=True), simulator, models)
    assert status != 0
    assert "scan_out[0] starts at scan_in[1]" in report


def test_partition_as_stand_in_and_in_place(tmp_path, simulator, models):
    block = tmp_path / "tiny.v"
    block.write_text(partition())

    status, report, _ = run(tmp_path, TOP, simulator, models, name="tiny_top", extra=["--stub", str(block)])
    assert status == 0, report
    rows = chain_rows(report)
    assert [rows[f"scan_out[{index}]"][5] for index in range(3)] == ["1", "1", "2"], report
    assert rows["scan_out[0]"][4] == "u_part"

    status, report, _ = run(tmp_path, TOP, simulator, models, name="tiny_top", extra=["--block", str(block)])
    assert status == 0, report
    rows = chain_rows(report)
    assert [rows[f"scan_out[{index}]"][5] for index in range(3)] == ["4", "3", "2"], report
