import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "latency" / "latency.py"
sys.path.insert(0, str(SCRIPT.parent))

import latency  # noqa: E402

# the end of a passing run on the RTL
PASSING = """FIGURE ingest_beats_per_kcycle 1000
latency: 61344 beats without contention, worst 10 edges; 4096 beats with a bank conflict, worst 11 edges
FIGURE ingest_to_write_cycles 10
BENCH PASS
- /work/main/tb/ppe_tb.sv:193: Verilog $finish
- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28
"""


def test_passing_log_gives_its_figure():
    assert latency.judge(PASSING, 0) == (10, [])


def test_log_without_figure_fails():
    text = PASSING.replace("FIGURE ingest_to_write_cycles 10\n", "")
    worst, problems = latency.judge(text, 0)
    assert worst is None
    assert any("0 FIGURE ingest_to_write_cycles lines" in problem for problem in problems)


def test_latency_miss_fails():
    text = PASSING.replace("latency:", "MISMATCH workload cycle 70012 step 41: beat 17 without contention took 13 "
                           "edges from its transfer to its macro writes\nlatency:")
    text = text.replace("worst 10 edges;", "worst 13 edges;").replace("cycles 10", "cycles 13")
    text = text.replace("BENCH PASS", "BENCH FAIL")
    worst, problems = latency.judge(text, 0)
    assert worst == 13
    assert any(problem.startswith("MISMATCH") for problem in problems)
    assert any("above 12" in problem for problem in problems)
    assert any("BENCH PASS" in problem for problem in problems)


def test_figure_above_limit_fails_on_its_own():
    worst, problems = latency.judge(PASSING.replace("cycles 10", "cycles 13"), 0)
    assert worst == 13
    assert problems == ["worst latency 13 edges, above 12"]


def test_cut_log_fails():
    text = PASSING.split("FIGURE ingest_to_write_cycles")[0]
    _, problems = latency.judge(text, 0)
    assert any("BENCH PASS" in problem for problem in problems)
    assert any("FIGURE" in problem for problem in problems)


def test_simulator_exit_fails():
    _, problems = latency.judge(PASSING, 1)
    assert problems == ["simulator exit 1"]


def test_unparsed_figure_fails():
    _, problems = latency.judge(PASSING.replace("cycles 10", "cycles ten"), 0)
    assert any("unparsed" in problem for problem in problems)


def test_two_figures_fail():
    text = PASSING.replace("BENCH PASS", "FIGURE ingest_to_write_cycles 9\nBENCH PASS")
    _, problems = latency.judge(text, 0)
    assert any("2 FIGURE" in problem for problem in problems)


def test_partition_module_clash_is_renamed(tmp_path):
    top = tmp_path / "top.v"
    top.write_text("module chip (a, y);\n input a;\n output y;\n block u_block (.a(a), .y(y));\nendmodule\n"
                   "module shared (a);\n input a;\nendmodule\n")
    block = tmp_path / "block.v"
    block.write_text("module block (a, y);\n input a;\n output y;\n shared u_shared (.a(a));\n"
                     " FILLER_ASAP7_75t_SL FILLER_0_1 ();\n BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(y));\nendmodule\n"
                     "module shared (a);\n input a;\nendmodule\n")
    out = tmp_path / "out"
    out.mkdir()
    prepared, notes = latency.prepare_netlists([top, block], out)
    assert "module shared" in prepared[0].read_text()
    text = prepared[1].read_text()
    assert "module block__shared" in text and "block__shared u_shared" in text
    assert "FILLER" not in text and "BUFx2_ASAP7_75t_R u_buffer" in text
    assert any("renamed shared" in note for note in notes)


def test_partition_top_clash_fails(tmp_path):
    top = tmp_path / "top.v"
    top.write_text("module chip (a);\n input a;\n block u_block (.a(a));\nendmodule\nmodule block (a);\n input a;\nendmodule\n")
    block = tmp_path / "block.v"
    block.write_text("module block (a);\n input a;\nendmodule\n")
    with pytest.raises(latency.LatencyError, match="top module"):
        latency.prepare_netlists([top, block], tmp_path)


def test_flavour_wrapper_and_missing_model(tmp_path):
    cells = tmp_path / "cells.v"
    cells.write_text("module BUFx2_ASAP7_75t_R (Y, A);\n output Y;\n input A;\n assign Y = A;\nendmodule\n")
    macros = tmp_path / "macro.sv"
    macros.write_text("module fakeram (input logic clk);\nendmodule\n")
    netlist = tmp_path / "net.v"
    netlist.write_text("module chip (a, y);\n input a;\n output y;\n BUFx2_ASAP7_75t_SL u_buffer (.A(a), .Y(y));\n"
                       " fakeram u_macro (.clk(a));\nendmodule\n")
    aliases = tmp_path / "aliases.v"
    latency.write_aliases([netlist], [cells], [macros], aliases)
    text = aliases.read_text()
    assert "module BUFx2_ASAP7_75t_SL (Y, A);" in text and "BUFx2_ASAP7_75t_R model (.Y(Y), .A(A));" in text
    assert "fakeram" not in text

    netlist.write_text(netlist.read_text().replace("BUFx2_ASAP7_75t_SL", "HB1xp67_ASAP7_75t_SL"))
    with pytest.raises(latency.LatencyError, match="no model for cell HB1xp67_ASAP7_75t_SL"):
        latency.write_aliases([netlist], [cells], [macros], aliases)


def test_missing_netlist_fails_the_run(tmp_path):
    cells = tmp_path / "cells.v"
    cells.write_text("module BUFx2_ASAP7_75t_R (Y, A);\n output Y;\n input A;\n assign Y = A;\nendmodule\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--out", str(tmp_path / "out"), "--cells", str(cells),
                             "--netlist", "synth", str(tmp_path / "absent_top.v"), str(tmp_path / "absent_slice.v")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL  synth: no figure" in result.stdout
    assert "missing netlist" in result.stdout


def test_design_without_netlists_fails(tmp_path):
    cells = tmp_path / "cells.v"
    cells.write_text("module BUFx2_ASAP7_75t_R (Y, A);\n output Y;\n input A;\n assign Y = A;\nendmodule\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--out", str(tmp_path / "out"), "--cells", str(cells),
                             "--netlist", "synth"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "missing the netlists of synth" in result.stdout


def test_kit_file_with_modelled_registers_is_left_out(tmp_path):
    sequential = tmp_path / "own.v"
    sequential.write_text("module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);\n output reg QN;\n input D, CLK;\n"
                          " always @(posedge CLK) QN <= ~D;\nendmodule\n")
    kit_sequential = tmp_path / "seq.v"
    kit_sequential.write_text("module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);\nendmodule\n"
                              "module DHLx1_ASAP7_75t_R (Q, D, CLK);\nendmodule\n")
    kit_simple = tmp_path / "simple.v"
    kit_simple.write_text("module BUFx2_ASAP7_75t_R (Y, A);\n output Y;\n input A;\n assign Y = A;\nendmodule\n")
    cells, notes = latency.with_sequential_models([kit_simple, kit_sequential], sequential)
    assert cells == [kit_simple, sequential]
    assert len(notes) == 1 and "seq.v" in notes[0] and "DFFHQNx1_ASAP7_75t_R" in notes[0]

    # a cell of the left-out file that the project does not model stops the run
    netlist = tmp_path / "net.v"
    netlist.write_text("module chip (d, clk, q);\n input d, clk;\n output q;\n"
                       " DFFHQNx1_ASAP7_75t_L u_flop (.QN(q), .D(d), .CLK(clk));\n"
                       " DHLx1_ASAP7_75t_R u_latch (.Q(), .D(d), .CLK(clk));\nendmodule\n")
    with pytest.raises(latency.LatencyError, match="no model for cell DHLx1_ASAP7_75t_R"):
        latency.write_aliases([netlist], cells, [], tmp_path / "aliases.v")

    netlist.write_text(netlist.read_text().replace(" DHLx1_ASAP7_75t_R u_latch (.Q(), .D(d), .CLK(clk));\n", ""))
    latency.write_aliases([netlist], cells, [], tmp_path / "aliases.v")
    assert "DFFHQNx1_ASAP7_75t_R model (.QN(QN), .D(D), .CLK(CLK));" in (tmp_path / "aliases.v").read_text()


def test_missing_register_models_fail(tmp_path):
    with pytest.raises(latency.LatencyError, match="missing"):
        latency.with_sequential_models([], tmp_path / "absent.v")


def test_register_models_cover_the_kit_sequential_cells_in_use():
    models = latency.read_models(latency.SEQUENTIAL)
    for name in ("DFFHQNx1_ASAP7_75t_R", "DFFHQNx2_ASAP7_75t_R", "DFFHQNx3_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R",
                 "SDFHx2_ASAP7_75t_R", "SDFHx3_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"):
        assert name in models
    assert list(models["ICGx1_ASAP7_75t_R"]["pins"]) == ["GCLK", "ENA", "SE", "CLK"]


# a register behind the clock gate takes the value that its source held before the edge
GATED_BENCH = """module bench;
  logic clk = 1'b0;
  always #0.5 clk = ~clk;
  logic [7:0] count = 8'd0;
  always @(posedge clk) count <= count + 8'd1;

  wire gate_clk;
  wire [7:0] first_n, second_n;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gate_clk), .ENA(1'b1), .SE(1'b0), .CLK(clk));
  for (genvar i = 0; i < 8; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_R u_first (.QN(first_n[i]), .D(count[i]), .CLK(clk));
    SDFHx1_ASAP7_75t_R u_second (.QN(second_n[i]), .D(~first_n[i]), .SE(1'b0), .SI(1'b0), .CLK(gate_clk));
  end

  int errors = 0;
  always @(negedge clk) begin
    if ($time > 3000 && 8'(~second_n) != 8'(count - 8'd2)) errors++;
    if ($time > 20000) begin
      if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL %0d", errors);
      $finish;
    end
  end
endmodule
"""


def run_gated_bench(tmp_path, models):
    bench = tmp_path / "bench.sv"
    bench.write_text(GATED_BENCH)
    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "--top-module", "bench", "-Mdir", str(tmp_path / "obj"), str(bench),
                            str(models)], capture_output=True, text=True, timeout=600)
    assert build.returncode == 0, build.stdout + build.stderr
    run = subprocess.run([str(tmp_path / "obj" / "Vbench")], capture_output=True, text=True, timeout=60)
    return run.stdout


def test_register_models_hold_across_the_clock_gate(tmp_path):
    assert "BENCH PASS" in run_gated_bench(tmp_path, latency.SEQUENTIAL)


def test_blocking_register_models_fail_the_gated_bench(tmp_path):
    models = tmp_path / "blocking.v"
    models.write_text(latency.SEQUENTIAL.read_text().replace("QN <= ", "QN = "))
    assert "BENCH FAIL" in run_gated_bench(tmp_path, models)
