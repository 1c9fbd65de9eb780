import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat"
SCRIPT = ROOT / "scripts" / "flat_timing" / "flat_timing.py"

spec = importlib.util.spec_from_file_location("flat_timing", SCRIPT)
flat_timing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_timing)

GATE = """module ppe_clock_gate (clk, en, gclk);
 input clk;
 input en;
 output gclk;
 ICGx1_ASAP7_75t_R cell (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
endmodule
"""


def netlist(top, body, *extra):
    return "".join(extra) + f"module {top} (clk);\n input clk;\n{body}endmodule\n"


def run(case):
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "top", "--out", str(CASES / case), "--reports"],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_reports_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), str(tmp_path)], check=True, timeout=60)
    made = sorted(str(path.relative_to(tmp_path)) for path in tmp_path.rglob("*") if path.is_file())
    assert made == sorted(str(path.relative_to(CASES)) for path in CASES.rglob("*") if path.is_file() and path.parent != CASES)
    for name in made:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_good_reports_pass():
    code, output = run("good")
    assert code == 0 and "FAIL" not in output, output
    assert "PASS  flat/top/slow/hold: worst slack 3.5 ps" in output, output
    assert f"PASS  flat/top/fast/arrivals: 2 register clock pins of 3 clock tree pins in {CASES / 'good' / 'top_fast'}.arrivals.tsv" in output, output
    assert "6 passed, 0 failed" in output, output


def test_open_outputs_are_left_out():
    code, output = run("open_outputs")
    assert code == 0 and "FAIL" not in output, output


@pytest.mark.parametrize("case, words", [
    ("setup", "FAIL  flat/top/slow/setup: worst slack -21.4 ps, total -21.4 ps; worst path u_merge1.head$_DFF_P_"),
    ("hold", "FAIL  flat/top/fast/hold: worst slack -3.2 ps"),
    ("bare", "FAIL  flat/top/slow: 1007 drivers have no parasitics and 0 miss some of their loads"),
    ("partial", "FAIL  flat/top/fast: 11 drivers have no parasitics and 3211 miss some of their loads"),
    ("garbled", "FAIL  flat/top/fast: cannot run: "),
    ("empty", "FAIL  flat/top/slow: cannot run: missing timing summary"),
    ("missing", "FAIL  flat/top/fast: cannot run: missing timing summary"),
    ("no_arrivals", "FAIL  flat/top/slow/arrivals: cannot run: missing arrival table"),
    ("empty_arrivals", "FAIL  flat/top/fast/arrivals: cannot run: missing arrival table"),
    ("garbled_arrivals", "FAIL  flat/top/fast/arrivals: cannot run: " + str(CASES / "garbled_arrivals" / "top_fast.arrivals.tsv:6")
     + " is not 'pin, parent, cell, clock, edge, kind, early, late, nominal_early, nominal_late'"),
    ("no_record", "FAIL  flat/top/slow/arrivals: cannot run: missing input record"),
    ("no_open_list", "FAIL  flat/top/fast: cannot run: missing list of open outputs"),
    ("stray_open", "FAIL  flat/top/slow: cannot run: " + str(CASES / "stray_open" / "top_slow") + ".open_outputs names drivers"),
])
def test_bad_reports_fail(case, words):
    code, output = run(case)
    assert code == 1, output
    assert words in output, output


def test_missing_layouts_fail(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "narrow", "--build", str(tmp_path)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout
    assert "FAIL  flat/narrow: cannot run: missing netlist" in result.stdout, result.stdout


def test_distinct_modules_are_read_in_place(tmp_path):
    paths = {"slice": tmp_path / "slice.v", "tracker": tmp_path / "tracker.v", "top": tmp_path / "top.v"}
    paths["slice"].write_text(netlist("ppe_slice", ""))
    paths["tracker"].write_text(netlist("ppe_tracker", ""))
    paths["top"].write_text(netlist("ppe_top", " ppe_slice u_slice0 (.clk(clk));\n"))
    resolved, renamed = flat_timing.resolve_modules(paths, "top", tmp_path)
    assert resolved == paths and renamed == []


def test_shared_wrapper_is_renamed_in_each_partition(tmp_path):
    paths = {"slice": tmp_path / "slice.v", "tracker": tmp_path / "tracker.v", "top": tmp_path / "top.v"}
    paths["slice"].write_text(netlist("ppe_slice", " ppe_clock_gate u_gate (.clk(clk), .en(1'b1), .gclk());\n", GATE))
    paths["tracker"].write_text(netlist("ppe_tracker", " ppe_clock_gate u_gate0 (.clk(clk));\n ppe_clock_gate u_gate1 (.clk(clk));\n", GATE))
    paths["top"].write_text(netlist("ppe_top", " ppe_clock_gate u_gate (.clk(clk));\n", GATE))
    out = tmp_path / "out"
    out.mkdir()
    resolved, renamed = flat_timing.resolve_modules(paths, "top", out)
    assert resolved["top"] == paths["top"]
    slice_text, tracker_text = resolved["slice"].read_text(), resolved["tracker"].read_text()
    assert "module slice__ppe_clock_gate (" in slice_text and " slice__ppe_clock_gate u_gate (" in slice_text
    assert "module tracker__ppe_clock_gate (" in tracker_text and tracker_text.count(" tracker__ppe_clock_gate u_gate") == 2
    assert "ppe_clock_gate" not in slice_text.replace("slice__ppe_clock_gate", "")
    assert renamed == ["ppe_clock_gate in the slice netlist as slice__ppe_clock_gate (1 instances)",
                       "ppe_clock_gate in the tracker netlist as tracker__ppe_clock_gate (2 instances)"]
    assert flat_timing.modules(resolved["slice"]) == ["slice__ppe_clock_gate", "ppe_slice"]


@pytest.mark.parametrize("top_text, words", [
    (netlist("ppe_top", "", "module ppe_slice (clk);\n input clk;\nendmodule\n"), "ppe_slice is defined in the netlists of slice and top"),
    (netlist("ppe_core", ""), "does not define ppe_top"),
    ("", "defines no module"),
])
def test_unlinkable_netlists_fail(tmp_path, top_text, words):
    paths = {"slice": tmp_path / "slice.v", "tracker": tmp_path / "tracker.v", "top": tmp_path / "top.v"}
    paths["slice"].write_text(netlist("ppe_slice", ""))
    paths["tracker"].write_text(netlist("ppe_tracker", ""))
    paths["top"].write_text(top_text)
    with pytest.raises(flat_timing.InputError, match=words):
        flat_timing.resolve_modules(paths, "top", tmp_path)


def stitch(tmp_path, partition, instance="u_slice0"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_timing" / "stitch.py"), "--top", str(CASES / "stitch" / "top.spef"),
                             "--partition", instance, str(CASES / "stitch" / partition), "--out", str(tmp_path / "boundary.spef")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_nets_across_a_pin_are_joined(tmp_path):
    code, output = stitch(tmp_path, "slice.spef")
    assert code == 0, output
    assert "stitched 1 nets; 1 partition pins reached by no net of the top (u_slice0:y)" in output
    text = (tmp_path / "boundary.spef").read_text()
    net = text[text.index("*D_NET"):].splitlines()
    assert net[0] == "*D_NET n1 0.0615"
    assert "*I u_slice0/b0:A I *D BUFx2_ASAP7_75t_R" in net and not any(line.startswith("*P") for line in net)
    assert "5 u_slice0/a:1 u_slice0:y 0.001" in net
    assert net[net.index("*RES"):] == ["*RES", "1 d0:Y u_slice0:a 1000", "2 u_slice0:a u_slice0/a:1 1000",
                                       "3 u_slice0/a:1 u_slice0/b0:A 1000", "*END"]


@pytest.mark.parametrize("partition, instance, words", [
    ("slice_in_ff.spef", "u_slice0", "has '*C_UNIT 1 FF' where"),
    ("slice_stray_node.spef", "u_slice0", "node stray of net a is neither a pin nor a port"),
    ("slice.spef", "u_slice1", "reaches a partition pin"),
    ("missing.spef", "u_slice0", "missing parasitics"),
])
def test_unjoinable_parasitics_fail(tmp_path, partition, instance, words):
    code, output = stitch(tmp_path, partition, instance)
    assert code == 1, output
    assert "FAIL  cannot stitch: " in output and words in output, output


def signed_build(tmp_path):
    build = tmp_path / "build"
    files = {"slice/ppe_slice_slow.lib": "library (ppe_slice) {}\n", "tracker/ppe_tracker_slow.lib": "library (ppe_tracker) {}\n",
             "slice/final.odb": "slice database", "slice/eco.spef": "slice parasitics",
             "tracker/final.odb": "tracker database", "tracker/eco.spef": "tracker parasitics", "top/route.odb": "top database"}
    for name, text in files.items():
        (build / name).parent.mkdir(parents=True, exist_ok=True)
        (build / name).write_text(text)

    def sign(signature, names):
        (build / signature).write_text("".join(f"{flat_timing.digest(build / name)}  {build / name}\n" for name in names) + "8 slow fast\n")

    sign("top/eco.sig", ["top/route.odb", "tracker/ppe_tracker_slow.lib", "slice/ppe_slice_slow.lib"])
    sign("slice/abstract.sig", ["slice/final.odb", "slice/eco.spef"])
    sign("tracker/abstract.sig", ["tracker/final.odb", "tracker/eco.spef"])
    return build


def test_matching_builds_pass(tmp_path):
    flat_timing.check_builds("top", signed_build(tmp_path))


@pytest.mark.parametrize("changed, words", [
    ("slice/ppe_slice_slow.lib", "slice/ppe_slice_slow.lib changed after"),
    ("tracker/eco.spef", "tracker/eco.spef changed after"),
    ("top/eco.sig", "signs no partition file"),
])
def test_mixed_builds_fail(tmp_path, changed, words):
    build = signed_build(tmp_path)
    (build / changed).write_text("rebuilt\n")
    with pytest.raises(flat_timing.InputError, match=words):
        flat_timing.check_builds("top", build)


def test_unsigned_build_fails(tmp_path):
    build = signed_build(tmp_path)
    (build / "slice" / "abstract.sig").unlink()
    with pytest.raises(flat_timing.InputError, match="missing stage signature"):
        flat_timing.check_builds("top", build)
