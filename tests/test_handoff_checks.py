import importlib.util
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "handoff" / "check_views.py"
MANIFEST = ROOT / "scripts" / "handoff" / "manifest.py"
TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"

spec = importlib.util.spec_from_file_location("check_views", CHECK)
check_views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_views)

LAYER_MAP = """<?xml version="1.0" encoding="utf-8"?>
<technology>
 <reader-options>
  <lefdef>
   <layer-map>layer_map('M4 : 40/0';'M4.LABEL : 40/2';'M4.PIN : 40/251';'M6 : 60/0';'M6.LABEL : 60/2';'M6.PIN : 60/251';'DIEAREA : 235/0')</layer-map>
  </lefdef>
 </reader-options>
</technology>
"""


def run(script, *words, env=None):
    result = subprocess.run([sys.executable, str(script), *map(str, words)], capture_output=True, text=True,
                            timeout=300, env=env)
    return result.returncode, result.stdout + result.stderr


def lef_text(macro, size, pins, extra_port_line=""):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {macro}", "  CLASS BLOCK ;", f"  FOREIGN {macro} 0 0 ;", f"  SIZE {size[0]} BY {size[1]} ;"]
    for name, direction, use, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT {} {} {} {} ;".format(*rect)]
        if extra_port_line:
            lines.append(extra_port_line)
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"     RECT 0 0 {size[0]} {size[1]} ;", "  END", f"END {macro}", "", "END LIBRARY", ""]
    return "\n".join(lines)


# GDS against LEF

GDS_PINS = [("a", "INPUT", "SIGNAL", "M4", (0, 2.0, 0.1, 2.024)),
            ("y", "OUTPUT", "SIGNAL", "M4", (9.9, 3.0, 10.0, 3.024)),
            ("VDD", "INOUT", "POWER", "M6", (0, 6.0, 10.0, 6.288))]


def write_gds(path, die=(10.0, 8.0), shift=0.0, labels=None, tops=("ppe_slice",)):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(number, datatype) for name, (number, datatype) in
              {"M4": (40, 0), "M4.PIN": (40, 251), "M4.LABEL": (40, 2), "M6": (60, 0), "M6.LABEL": (60, 2),
               "DIEAREA": (235, 0)}.items()}
    for top in tops:
        cell = layout.create_cell(top)
        cell.shapes(layers["DIEAREA"]).insert(db.DBox(0, 0, *die))
        for name, _, use, layer, (x1, y1, x2, y2) in GDS_PINS:
            box = db.DBox(x1, y1 + shift, x2, y2 + shift)
            cell.shapes(layers[layer if use == "POWER" else layer + ".PIN"]).insert(box)
        for text, layer, (x, y) in labels if labels is not None else [("a", "M4", (0.05, 2.012)), ("y", "M4", (9.95, 3.012)),
                                                                       ("VDD", "M6", (5.0, 6.1))]:
            cell.shapes(layers[layer + ".LABEL"]).insert(db.DText(text, db.DTrans(db.DVector(x, y))))
    layout.write(str(path))


def gds_case(tmp_path, lef=None, **gds):
    folder = tmp_path / "handoff" / "slice"
    folder.mkdir(parents=True)
    (folder / "ppe_slice.lef").write_text(lef if lef is not None else lef_text("ppe_slice", (10.0, 8.0), GDS_PINS))
    if gds.pop("missing", False) is False:
        write_gds(folder / "ppe_slice.gds", **gds)
    (tmp_path / "map.lyt").write_text(LAYER_MAP)
    return run(CHECK, "--handoff", tmp_path / "handoff", "--only", "gds", "--levels", "slice",
               "--layer-map", tmp_path / "map.lyt")


def test_gds_matching_its_lef_passes(tmp_path):
    code, output = gds_case(tmp_path)
    assert code == 0, output
    assert "PASS  gds/slice: 10.0 x 8.0 um, 3 pins" in output, output


@pytest.mark.parametrize("settings, words", [
    ({"die": (10.0, 9.0)}, "GDS extent (0,0;10,9) is not the LEF size 10.0 x 8.0"),
    ({"shift": 0.5}, "3 LEF pin shapes with no GDS shape on their layer, VDD on M6 at 0 6, a on M4 at 0 2, y on M4 at 9.9 3"),
    ({"labels": [("a", "M4", (0.05, 2.012)), ("VDD", "M6", (5.0, 6.1))]}, "1 LEF pins with no GDS label on their layer, y"),
    ({"labels": [("a", "M6", (0.05, 2.012)), ("y", "M4", (9.95, 3.012)), ("VDD", "M6", (5.0, 6.1))]},
     "1 LEF pins with no GDS label on their layer, a"),
    ({"labels": [("a", "M4", (3.0, 2.012)), ("y", "M4", (9.95, 3.012)), ("VDD", "M6", (5.0, 6.1))]},
     "1 LEF pins with no GDS label on their layer, a"),
    ({"labels": [("a", "M4", (0.05, 2.012)), ("y", "M4", (9.95, 3.012)), ("VDD", "M6", (5.0, 6.1)), ("b", "M4", (5, 5))]},
     "1 GDS labels that name no LEF pin, b"),
    ({"tops": ("ppe_slice", "stray")}, "cannot run: "),
    ({"tops": ("ppe_tracker",)}, "not ppe_slice alone"),
    ({"missing": True}, "cannot run: missing"),
])
def test_gds_against_a_bad_view_fails(tmp_path, settings, words):
    code, output = gds_case(tmp_path, **settings)
    assert code == 1, output
    assert "FAIL  gds/slice" in output and words in output, output


def test_gds_check_refuses_an_unread_lef_line(tmp_path):
    code, output = gds_case(tmp_path, lef=lef_text("ppe_slice", (10.0, 8.0), GDS_PINS, "        POLYGON 0 0 1 0 1 1 ;"))
    assert code == 1, output
    assert "is not read in a pin port" in output, output


def test_gds_check_without_a_layer_map_fails(tmp_path):
    folder = tmp_path / "handoff" / "slice"
    folder.mkdir(parents=True)
    env = {key: value for key, value in os.environ.items() if key != "KIT_LAYER_MAP"}
    code, output = run(CHECK, "--handoff", tmp_path / "handoff", "--only", "gds", "--levels", "slice", env=env)
    assert code == 1 and "FAIL  gds/layers: cannot run: KIT_LAYER_MAP is not set" in output, output


# wrapper netlist

def wrapper_for(tmp_path, pins):
    path = tmp_path / "top.lef"
    path.write_text(lef_text("ppe_top", (10, 10), pins))
    return check_views.wrapper_netlist("ppe_top", check_views.read_lef(path)["ppe_top"])


def pin(name, direction="INPUT", use="SIGNAL"):
    return (name, direction, use, "M4", (0, 1, 0.1, 1.024))


def test_wrapper_has_every_signal_pin(tmp_path):
    text = wrapper_for(tmp_path, [pin("clk"), pin("data[1]"), pin("data[0]"), pin("ready", "OUTPUT"),
                                  pin("VDD", "INOUT", "POWER"), pin("VSS", "INOUT", "GROUND")])
    assert text.startswith("module engine_wrapper (clk, data, ready);\n"), text
    assert "  input [1:0] data;\n" in text and "  output ready;\n" in text, text
    assert "  ppe_top u_engine (\n    .clk(clk),\n    .data(data),\n    .ready(ready));\n" in text, text
    assert "VDD" not in text and "VSS" not in text, text


@pytest.mark.parametrize("pins, words", [
    ([pin("data[0]"), pin("data[2]")], "bus data has gaps"),
    ([pin("data[0]"), pin("data[1]", "OUTPUT")], "does not match the other bits of data"),
    ([pin("data"), pin("data[0]")], "does not match the other bits of data"),
    ([pin("io", "INOUT")], "direction 'INOUT'"),
    ([pin("VDD", "INOUT", "POWER")], "has no signal pin"),
])
def test_wrapper_refuses_odd_pins(tmp_path, pins, words):
    with pytest.raises(check_views.InputError, match=words):
        wrapper_for(tmp_path, pins)


# timing sessions, judged from their reports

PARTITION_PINS = {
    "ppe_tracker": [pin("clk"), pin("a"), pin("reg_rst_n"), pin("y", "OUTPUT"), pin("VDD", "INOUT", "POWER")],
    "ppe_slice": [pin("clk"), pin("d"), pin("q", "OUTPUT"), pin("VSS", "INOUT", "GROUND")],
    "ppe_top": [pin("clk"), pin("rst_n"), pin("i"), pin("o", "OUTPUT")],
}
ARCS = {
    "ppe_tracker": ["pin\tppe_tracker\tclk\tinput", "pin\tppe_tracker\ta\tinput", "pin\tppe_tracker\treg_rst_n\tinput",
                    "pin\tppe_tracker\ty\toutput", "arc\tppe_tracker\t-\tclk\tmin clock tree path",
                    "arc\tppe_tracker\tclk\ta\tsetup", "arc\tppe_tracker\tclk\ta\thold",
                    "arc\tppe_tracker\tclk\ty\tReg Clk to Q"],
    "ppe_slice": ["pin\tppe_slice\tclk\tinput", "pin\tppe_slice\td\tinput", "pin\tppe_slice\tq\toutput",
                  "arc\tppe_slice\tclk\td\tsetup", "arc\tppe_slice\tclk\td\thold", "arc\tppe_slice\tclk\tq\tReg Clk to Q"],
    "ppe_top": ["pin\tppe_top\tclk\tinput", "pin\tppe_top\trst_n\tinput", "pin\tppe_top\ti\tinput",
                "pin\tppe_top\to\toutput", "arc\tppe_top\tclk\ti\tsetup", "arc\tppe_top\tclk\ti\thold",
                "arc\tppe_top\tclk\to\tReg Clk to Q"],
}
ASYNC_SDC = {
    "ppe_tracker": "set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]\n"
                   "set_false_path -hold -from [get_ports reg_rst_n]\n",
    "ppe_slice": "set_load 4 [all_outputs]\n",
    "ppe_top": "set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]\nset_false_path -hold -from [get_ports rst_n]\n",
}
KIT_LEF = lef_text("FILLER_X", (0.054, 0.27), []).replace("CLASS BLOCK", "CLASS CORE SPACER")
REPORTS = {
    "log": "[WARNING ORD-2011] LEF master FILLER_X has no liberty cell.\nviews: read back\n",
    "setup_check.rpt": "",
    "max.rpt": "Startpoint: a\nEndpoint: b\n   12.0   slack (MET)\n",
    "min.rpt": "Startpoint: a\nEndpoint: b\n    3.0   slack (MET)\n",
    "summary": "worst slack max 12.0\nworst slack min 3.0\n",
}


def timing_case(tmp_path, change=None):
    handoff, out = tmp_path / "handoff", tmp_path / "out"
    for level, module in (("tracker", "ppe_tracker"), ("slice", "ppe_slice"), ("top", "ppe_top")):
        (handoff / level).mkdir(parents=True)
        (handoff / level / f"{module}.lef").write_text(lef_text(module, (10, 10), PARTITION_PINS[module]))
        (handoff / level / f"{module}.sdc").write_text(ASYNC_SDC[module])
    out.mkdir()
    sessions = {
        "top_slow_func": ("ppe_tracker\t1\t1\nppe_slice\t4\t1\nFILLER_X\t90\t0\n", ARCS["ppe_tracker"] + ARCS["ppe_slice"]),
        "top_slow_shift": ("ppe_tracker\t1\t1\nppe_slice\t4\t1\n", ARCS["ppe_tracker"] + ARCS["ppe_slice"]),
        "top_slow_wrapper": ("ppe_top\t1\t1\n", ARCS["ppe_top"]),
    }
    for session, (masters, arcs) in sessions.items():
        files = dict(REPORTS, masters=masters, arcs="\n".join(arcs) + "\n")
        if session != "top_slow_wrapper":
            files["annotation.rpt"] = "Found 1 unannotated drivers.\n tie/L\nFound 0 partially unannotated drivers.\n"
            files["bare"] = "tie/L\t0\n"
        for suffix, text in files.items():
            (out / f"{session}.{suffix}").write_text(text)
    (tmp_path / "kit.lef").write_text(KIT_LEF)
    if change:
        change(handoff, out)
    env = dict(os.environ, KIT_CELL_LEFS=str(tmp_path / "kit.lef"), KIT_MACRO_LEFS=str(tmp_path / "kit.lef"))
    return run(CHECK, "--handoff", handoff, "--out", out, "--only", "timing", "--tops", "top", "--corners", "slow",
               "--reports", env=env)


def test_good_sessions_pass(tmp_path):
    code, output = timing_case(tmp_path)
    assert code == 0, output
    assert ("PASS  views/top/partitions/slow/func: asynchronous inputs without setup and hold arcs ppe_tracker/reg_rst_n; "
            "1 unloaded drivers without parasitics; worst slack 12.0 ps setup, 3.0 ps hold (not judged here)") in output, output
    assert "PASS  views/top/own/slow: asynchronous inputs without setup and hold arcs ppe_top/rst_n;" in output, output
    assert "3 passed, 0 failed" in output, output


def edit(name, old, new):
    def change(handoff, out):
        path = out / name if (out / name).exists() else handoff / name
        text = path.read_text()
        assert old in text, (name, old)
        path.write_text(text.replace(old, new))
    return change


def drop(name):
    return lambda handoff, out: (out / name).unlink()


@pytest.mark.parametrize("change, words", [
    (edit("top_slow_func.log", "views: read back", "[ERROR ORD-0001] cannot open\nviews: read back"),
     "FAIL  views/top/partitions/slow/func: log: [ERROR ORD-0001] cannot open"),
    (edit("top_slow_func.log", "views: read back", "[WARNING STA-0363] pin 'u_tracker/x' not found.\nviews: read back"),
     "FAIL  views/top/partitions/slow/func: log: [WARNING STA-0363]"),
    (edit("top_slow_func.log", "views: read back", ""), "FAIL  views/top/partitions/slow/func: cannot run: "),
    (edit("top_slow_func.masters", "ppe_slice\t4\t1", "ppe_slice\t4\t0"),
     "FAIL  views/top/partitions/slow/func: 4 instances of ppe_slice are not linked to a timing view"),
    (edit("top_slow_func.masters", "FILLER_X\t90\t0", "INV_X\t9\t0"),
     "FAIL  views/top/partitions/slow/func: 9 instances of INV_X are not linked to a timing view"),
    (edit("top_slow_func.arcs", "arc\tppe_slice\tclk\td\thold\n", ""),
     "FAIL  views/top/partitions/slow/func: ppe_slice: 1 pins without arcs, d (input)"),
    (edit("top_slow_func.arcs", "arc\tppe_slice\tclk\tq\tReg Clk to Q\n", ""),
     "FAIL  views/top/partitions/slow/func: ppe_slice: 1 pins without arcs, q (output)"),
    (edit("top_slow_func.arcs", "pin\tppe_slice\td\tinput\n", "cell\tppe_slice\t2\n"),
     "2 timing views define ppe_slice, not one"),
    (edit("top_slow_func.arcs", "pin\tppe_slice\td\tinput\n", "pin\tppe_slice\n"), "FAIL  views/top/partitions/slow/func: cannot run: "),
    (edit("slice/ppe_slice.lef", "  PIN d\n", "  PIN e\n    DIRECTION INPUT ;\n  END e\n  PIN d\n"),
     "ppe_slice: LEF and Liberty pins differ (LEF only ['e'], Liberty only [])"),
    (edit("tracker/ppe_tracker.sdc", "set_false_path -hold -from [get_ports reg_rst_n]\n", ""),
     "ppe_tracker: 1 pins without arcs, reg_rst_n (input)"),
    (edit("top_slow_func.setup_check.rpt", "", "Warning: There are 3 unconstrained endpoints.\n  u_x/D\n"),
     "FAIL  views/top/partitions/slow/func: check_setup: Warning: There are 3 unconstrained endpoints."),
    (edit("top_slow_shift.setup_check.rpt", "", "Warning: There are 2225 unconstrained endpoints.\n  result_beat[0]\n"),
     "FAIL  views/top/partitions/slow/shift: check_setup: Warning: There are 2225 unconstrained endpoints."),
    (edit("top_slow_func.max.rpt", "   12.0   slack (MET)", "No paths found."),
     "FAIL  views/top/partitions/slow/func: report_checks -path_delay max finds no path"),
    (edit("top_slow_func.bare", "tie/L\t0", "u_x/Y\t3"),
     "FAIL  views/top/partitions/slow/func: 1 loaded drivers without parasitics, u_x/Y"),
    (edit("top_slow_func.annotation.rpt", "Found 0 partially", "Found 2 partially"),
     "FAIL  views/top/partitions/slow/func: 2 drivers partly annotated"),
    (edit("top_slow_func.annotation.rpt", "Found 1 unannotated drivers.", "Found 2 unannotated drivers."),
     "FAIL  views/top/partitions/slow/func: cannot run: "),
    (edit("top_slow_func.annotation.rpt", "Found 1 unannotated drivers.", ""),
     "holds no annotation counts"),
    (drop("top_slow_shift.summary"), "FAIL  views/top/partitions/slow/shift: cannot run: missing"),
    (drop("top_slow_shift.setup_check.rpt"), "FAIL  views/top/partitions/slow/shift: cannot run: missing"),
    (edit("top/ppe_top.sdc", "set_false_path -hold -from [get_ports rst_n]\n", ""),
     "FAIL  views/top/own/slow: ppe_top: 1 pins without arcs, rst_n (input)"),
    (edit("top/ppe_top.lef", "ppe_top", "ppe_other"),
     "FAIL  views/top/own/slow: cannot run: the LEF view does not define its macro 'ppe_top'"),
])
def test_bad_sessions_fail(tmp_path, change, words):
    code, output = timing_case(tmp_path, change)
    assert code == 1, output
    assert words in output, output


def test_a_session_without_the_kit_settings_fails(tmp_path):
    env = {key: value for key, value in os.environ.items() if not key.startswith("KIT_")}
    code, output = run(CHECK, "--handoff", tmp_path, "--out", tmp_path / "out", "--only", "timing", "--corners", "slow", env=env)
    assert code == 1 and "FAIL  views/kit: cannot run: KIT_CELL_LEFS is not set" in output, output


# one real session: a top's own views around the generated wrapper

LIBERTY = """library (ppe_top_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_voltage : 0.7;
  cell (ppe_top) {
    pin (clk) { direction : input; clock : true; capacitance : 1; }
    pin (rst_n) {
      direction : input;
      capacitance : 1;
      timing () { related_pin : "clk"; timing_type : setup_rising;
        rise_constraint (scalar) { values ("-300"); } fall_constraint (scalar) { values ("-300"); } }
    }
    pin (i) {
      direction : input;
      capacitance : 1;
      timing () { related_pin : "clk"; timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); } fall_constraint (scalar) { values ("20"); } }
      HOLD
    }
    pin (o) {
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge;
        cell_rise (scalar) { values ("50"); } cell_fall (scalar) { values ("50"); }
        rise_transition (scalar) { values ("10"); } fall_transition (scalar) { values ("10"); } }
    }
  }
}
"""
HOLD = """timing () { related_pin : "clk"; timing_type : hold_rising;
        rise_constraint (scalar) { values ("5"); } fall_constraint (scalar) { values ("5"); } }"""


def session_case(tmp_path, liberty):
    folder = tmp_path / "handoff" / "top"
    folder.mkdir(parents=True)
    pins = [("clk", "INPUT", "SIGNAL", "M4", (0, 1, 0.1, 1.024)), ("rst_n", "INPUT", "SIGNAL", "M4", (0, 2, 0.1, 2.024)),
            ("i", "INPUT", "SIGNAL", "M4", (0, 3, 0.1, 3.024)), ("o", "OUTPUT", "SIGNAL", "M4", (9.9, 3, 10, 3.024))]
    (folder / "ppe_top.lef").write_text(lef_text("ppe_top", (10.0, 10.0), pins))
    (folder / "ppe_top_slow.lib").write_text(liberty)
    (folder / "ppe_top_func.sdc").write_text("create_clock -name clk -period 1000 [get_ports clk]\nset scan_budget 300\n")
    (folder / "ppe_top.sdc").write_text(ASYNC_SDC["ppe_top"])
    (tmp_path / "kit.lef").write_text(KIT_LEF)
    env = dict(os.environ, KIT_TECH_LEF=str(TECH_LEF), KIT_CELL_LEFS=str(tmp_path / "kit.lef"),
               KIT_MACRO_LEFS=str(tmp_path / "kit.lef"))
    return run(CHECK, "--handoff", tmp_path / "handoff", "--out", tmp_path / "out", "--only", "timing", "--views", "own",
               "--tops", "top", "--corners", "slow", env=env)


def test_a_wrapped_top_reads_back(tmp_path):
    code, output = session_case(tmp_path, LIBERTY.replace("HOLD", HOLD))
    assert code == 0, output
    assert "PASS  views/top/own/slow: asynchronous inputs without setup and hold arcs ppe_top/rst_n; worst slack" in output, output
    wrapper = (tmp_path / "out" / "top_wrapper.v").read_text()
    assert "ppe_top u_engine (" in wrapper, wrapper


def test_a_wrapped_top_without_a_hold_arc_fails(tmp_path):
    code, output = session_case(tmp_path, LIBERTY.replace("HOLD", ""))
    assert code == 1, output
    assert "FAIL  views/top/own/slow: ppe_top: 1 pins without arcs, i (input)" in output, output


def test_a_wrapped_top_without_its_liberty_fails(tmp_path):
    code, output = session_case(tmp_path, "")
    assert code == 1, output
    assert "FAIL  views/top/own/slow: cannot run: missing" in output, output


# collection and manifest

def layout_tree(tmp_path):
    build, constraints = tmp_path / "build", tmp_path / "constraints"
    (build / "slice").mkdir(parents=True)
    constraints.mkdir()
    for name in ("final.gds", "final.v", "final.def", "final.odb", "eco.spef", "ppe_slice.lef"):
        (build / "slice" / name).write_text(f"{name} of the slice\n")
    for corner in ("slow", "typical", "fast"):
        (build / "slice" / f"ppe_slice_{corner}.lib").write_text(f"library {corner}\n")
        (build / "slice" / f"ppe_slice_{corner}.insertion").write_text("clk 200.0 240.0\n")
    for name in ("ppe_slice.sdc", "ppe_slice_func.sdc", "ppe_slice_shift.sdc"):
        (constraints / name).write_text(f"# {name}\n")
    subprocess.run(["git", "init", "-q", str(tmp_path)], check=True)
    (tmp_path / ".gitignore").write_text("build/\nhandoff/\n")
    subprocess.run(["git", "-C", str(tmp_path), "add", "-A"], check=True)
    subprocess.run(["git", "-C", str(tmp_path), "-c", "user.name=ci", "-c", "user.email=ci@localhost", "commit", "-q",
                    "-m", "views"], check=True)
    return ["--build", build, "--constraints", constraints, "--handoff", tmp_path / "handoff", "--root", tmp_path]


def head(tmp_path):
    return subprocess.run(["git", "-C", str(tmp_path), "rev-parse", "HEAD"], capture_output=True, text=True,
                          check=True).stdout.strip()


def test_manifest_lists_every_view(tmp_path):
    options = layout_tree(tmp_path)
    assert run(MANIFEST, "collect", "slice=ppe_slice", *options)[0] == 0
    code, output = run(MANIFEST, "write", "slice=ppe_slice", *options)
    assert code == 0, output
    rows = [line.split("\t") for line in (tmp_path / "handoff" / "MANIFEST.tsv").read_text().splitlines()]
    assert rows[0] == ["file", "sha256", "level", "view", "corner", "source", "commit"]
    assert len(rows) == 16 and {row[6] for row in rows[1:]} == {head(tmp_path)}, rows
    spef = next(row for row in rows if row[0] == "slice/ppe_slice.spef")
    assert spef[2:5] == ["slice", "spef", "slow,typical,fast"], spef
    assert next(row for row in rows if row[0] == "slice/ppe_slice_fast.lib")[3:5] == ["liberty", "fast"]
    code, output = run(CHECK, "--handoff", tmp_path / "handoff", "--only", "manifest", "--levels", "slice")
    assert code == 0 and "PASS  manifest: 15 files" in output, output


def test_manifest_marks_a_dirty_tree(tmp_path):
    options = layout_tree(tmp_path)
    (tmp_path / "constraints" / "ppe_slice.sdc").write_text("# changed\n")
    run(MANIFEST, "collect", "slice=ppe_slice", *options)
    code, output = run(MANIFEST, "write", "slice=ppe_slice", *options)
    assert code == 0 and f"at {head(tmp_path)}-dirty" in output, output


def test_collect_fails_on_a_missing_view(tmp_path):
    options = layout_tree(tmp_path)
    (tmp_path / "build" / "slice" / "ppe_slice_typical.lib").unlink()
    code, output = run(MANIFEST, "collect", "slice=ppe_slice", *options)
    assert code == 1 and "FAIL  collect: cannot run: the slice level lacks" in output and "ppe_slice_typical.lib" in output, output
    assert not (tmp_path / "handoff" / "slice").exists()


@pytest.mark.parametrize("change, words", [
    (lambda tmp: (tmp / "handoff" / "slice" / "ppe_slice.v").write_text("edited\n"), "is not the same as"),
    (lambda tmp: (tmp / "handoff" / "slice" / "notes.txt").write_text("x\n"), "holds files that are no hand-off view: notes.txt"),
    (lambda tmp: (tmp / "handoff" / "slice" / "ppe_slice.gds").unlink(), "lacks ppe_slice.gds"),
])
def test_write_fails_on_a_changed_handoff(tmp_path, change, words):
    options = layout_tree(tmp_path)
    run(MANIFEST, "collect", "slice=ppe_slice", *options)
    change(tmp_path)
    code, output = run(MANIFEST, "write", "slice=ppe_slice", *options)
    assert code == 1 and words in output, output


@pytest.mark.parametrize("change, words", [
    (lambda tmp: (tmp / "handoff" / "slice" / "ppe_slice.v").write_text("edited\n"), "slice/ppe_slice.v does not match its hash"),
    (lambda tmp: (tmp / "build" / "slice" / "final.v").write_text("rebuilt\n"), "slice/ppe_slice.v is older than"),
    (lambda tmp: (tmp / "handoff" / "slice" / "extra.lib").write_text("x\n"), "slice/extra.lib is not in the manifest"),
    (lambda tmp: (tmp / "handoff" / "MANIFEST.tsv").unlink(), "FAIL  manifest: cannot run: missing"),
])
def test_manifest_check_fails_on_a_stale_handoff(tmp_path, change, words):
    options = layout_tree(tmp_path)
    run(MANIFEST, "collect", "slice=ppe_slice", *options)
    run(MANIFEST, "write", "slice=ppe_slice", *options)
    change(tmp_path)
    code, output = run(CHECK, "--handoff", tmp_path / "handoff", "--only", "manifest", "--levels", "slice")
    assert code == 1 and words in output, output


def test_manifest_check_fails_on_a_missing_level(tmp_path):
    options = layout_tree(tmp_path)
    run(MANIFEST, "collect", "slice=ppe_slice", *options)
    run(MANIFEST, "write", "slice=ppe_slice", *options)
    code, output = run(CHECK, "--handoff", tmp_path / "handoff", "--only", "manifest", "--levels", "slice", "tracker")
    assert code == 1 and "the manifest holds no tracker level" in output, output


def setup_check(tmp_path, text):
    prefix = tmp_path / "case"
    Path(f"{prefix}.setup_check.rpt").write_text(text)
    for side in ("max", "min"):
        Path(f"{prefix}.{side}.rpt").write_text("  12.0   slack (MET)\n")
    return prefix


UNCONSTRAINED_TEXT = "Warning: There are 2 unconstrained endpoints.\n  u_a$_DFF_P_/D\n  result_data[0]\n"


@pytest.mark.parametrize("text, words", [
    (UNCONSTRAINED_TEXT, "2 unconstrained endpoints"),
    ("Warning: There is 1 clock without a period.\n", "clock without a period"),
])
def test_setup_warnings_fail(tmp_path, text, words):
    problems = check_views.judge_reports(setup_check(tmp_path, text))
    assert problems and words in problems[0]
