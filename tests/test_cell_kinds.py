import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "cells" / "cell_kinds.py"

SYNTH = """module blk(clk, scan_en, a, y);
  input clk;
  input scan_en;
  input a;
  output y;
  AND2x2_ASAP7_75t_R u_and (
    .A(a),
    .B(q),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R \\state[0]$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q)
  );
  DFFHQNx1_ASAP7_75t_R \\state[1]$_DFF_P_  (
    .CLK(clk),
    .D(q),
    .QN(q2)
  );
  BUFx2_ASAP7_75t_R _10_ (
    .A(q2),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_R _11_ (
    .L(lo)
  );
  fakeram7_64x256 u_macro (
    .clk(clk)
  );
endmodule
"""

# added cells by the stage that first holds them
FLOORPLAN = {"TAP_TAPCELL_ROW_0_1": "TAPCELL_ASAP7_75t_R", "PHY_EDGE_ROW_0_Left_2": "TAPCELL_ASAP7_75t_R",
             "PHY_EDGE_ROW_0_Right_3": "TAPCELL_ASAP7_75t_R"}
PLACE = {"input1": "BUFx2_ASAP7_75t_R", "input2": "BUFx2_ASAP7_75t_R", "output3": "BUFx2_ASAP7_75t_R",
         "rebuffer4": "BUFx4_ASAP7_75t_R", "rebuffer5": "INVx2_ASAP7_75t_R", "load_slew6": "BUFx2_ASAP7_75t_R",
         "u_and_7": "TIEHIx1_ASAP7_75t_R"}
CTS = {"clkbuf_0_clk": "BUFx12f_ASAP7_75t_SL", "clknet_0_clk_delay1": "BUFx2_ASAP7_75t_SL",
       "u_macro_clock": "BUFx8_ASAP7_75t_SL", "rebuffer8": "BUFx2_ASAP7_75t_R", "remap9": "AO21x1_ASAP7_75t_R",
       "hold10": "BUFx2_ASAP7_75t_R"}
ECO = {"hold11": "BUFx2_ASAP7_75t_R", "hold12": "BUFx4_ASAP7_75t_R", "hold13": "BUFx2_ASAP7_75t_R",
       "hold14": "BUFx2_ASAP7_75t_R", "hold15": "BUFx2_ASAP7_75t_R"}
FILL = {"FILLER_0_1": "FILLER_ASAP7_75t_R", "FILLER_0_2": "FILLERxp5_ASAP7_75t_R", "FILLER_0_3": "DECAPx2_ASAP7_75t_R"}
KEPT = {"u_and": "AND2x4_ASAP7_75t_R", "state\\[0\\]$_DFF_P_": "SDFHx1_ASAP7_75t_R",
        "state\\[1\\]$_DFF_P_": "SDFHx1_ASAP7_75t_R", "u_macro": "fakeram7_64x256"}

# scan_en reaches the flops through its port buffer and the placer's
# rebuffer4; hold10 and hold12 serve a scan input, hold11 a data input, hold13
# the output port through its buffer, hold14 a macro pin, hold15 a scan input
# and logic
NETS = [
    "- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;",
    "- clknet_0_clk ( clkbuf_0_clk Y ) ( clknet_0_clk_delay1 A ) ( u_macro_clock A ) + USE CLOCK ;",
    "- clknet_0_clk_delay1_net ( clknet_0_clk_delay1 Y ) ( state\\[0\\]$_DFF_P_ CLK )\n"
    "      ( state\\[1\\]$_DFF_P_ CLK ) + USE CLOCK ;",
    "- u_macro_clock_net ( u_macro_clock Y ) ( u_macro clk ) + USE CLOCK ;",
    "- scan_en ( PIN scan_en ) ( input1 A ) + USE SIGNAL ;",
    "- net1 ( input1 Y ) ( rebuffer4 A ) + USE SIGNAL ;",
    "- net4 ( rebuffer4 Y ) ( state\\[0\\]$_DFF_P_ SE ) ( state\\[1\\]$_DFF_P_ SE ) + USE SIGNAL\n"
    "      + ROUTED M2 ( 100 200 ) ( 300 * ) ;",
    "- a ( PIN a ) ( input2 A ) + USE SIGNAL ;",
    "- net2 ( input2 Y ) ( rebuffer5 A ) + USE SIGNAL ;",
    "- net5 ( rebuffer5 Y ) ( load_slew6 A ) + USE SIGNAL ;",
    "- net6 ( load_slew6 Y ) ( remap9 A1 ) + USE SIGNAL ;",
    "- n9 ( remap9 Y ) ( rebuffer8 A ) + USE SIGNAL ;",
    "- n8 ( rebuffer8 Y ) ( u_and A ) + USE SIGNAL ;",
    "- n1 ( u_and Y ) ( hold11 A ) + USE SIGNAL ;",
    "- n11 ( hold11 Y ) ( state\\[0\\]$_DFF_P_ D ) + USE SIGNAL ;",
    "- q ( state\\[0\\]$_DFF_P_ QN ) ( u_and B ) ( hold10 A ) ( hold15 A ) + USE SIGNAL ;",
    "- n10 ( hold10 Y ) ( hold12 A ) + USE SIGNAL ;",
    "- n12 ( hold12 Y ) ( state\\[1\\]$_DFF_P_ SI ) + USE SIGNAL ;",
    "- n15 ( hold15 Y ) ( state\\[0\\]$_DFF_P_ SI ) ( remap9 A2 ) + USE SIGNAL ;",
    "- q2 ( state\\[1\\]$_DFF_P_ QN ) ( hold13 A ) ( hold14 A ) + USE SIGNAL ;",
    "- n13 ( hold13 Y ) ( output3 A ) + USE SIGNAL ;",
    "- n14 ( hold14 Y ) ( u_macro wd_in\\[0\\] ) + USE SIGNAL ;",
    "- y ( output3 Y ) ( PIN y ) + USE SIGNAL ;",
    "- hi ( u_and_7 H ) ( state\\[1\\]$_DFF_P_ D ) + USE SIGNAL ;",
]

LOGS = {
    "floorplan": "[INFO TAP-0004] Inserted 2 endcaps.\n[INFO TAP-0005] Inserted 1 tapcells.\n",
    "place": "[INFO RSZ-0027] Inserted 2 BUFx2_ASAP7_75t_R input buffers.\n"
             "[INFO RSZ-0028] Inserted 1 BUFx2_ASAP7_75t_R output buffers.\n"
             "[INFO RSZ-0038] Inserted 1 buffers in 1 nets.\n",
    "tree": "[INFO CTS-0018]     Created 1 clock buffers.\n"
            "clock: u_macro buffered beside clkbuf_0_clk, its register 3.0 um away\n"
            "clock: pass 1 delayed 1 early leaves of clk by BUFx2_ASAP7_75t_SL, now 201.0 to 240.0 ps\n",
    "cts": "[INFO RSZ-0059] Removed 1 buffers.\n[INFO RSZ-0040] Inserted 1 buffers.\n"
           "[INFO RSZ-0032] Inserted 1 hold buffers.\n",
    "eco": "[INFO RSZ-0032] Inserted 5 hold buffers.\n",
    "final": "[INFO DPL-0001] Placed 2 filler instances.\n",
}


def components(cells):
    lines = [f"COMPONENTS {len(cells)} ;"]
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in cells.items()]
    return "\n".join(lines) + "\nEND COMPONENTS\n"


def design(cells, nets=None):
    text = "VERSION 5.8 ;\nDESIGN blk ;\nUNITS DISTANCE MICRONS 1000 ;\n" + components(cells)
    if nets is not None:
        text += f"NETS {len(nets)} ;\n" + "\n".join("    " + net for net in nets) + "\nEND NETS\n"
    return text + "END DESIGN\n"


def make_build(folder, *, final_extra=None, summary=21, nets=NETS, synth=SYNTH, drop=(), empty=(), bare=()):
    level = folder / "slice"
    level.mkdir(parents=True)
    (level / "synth.v").write_text(synth)
    stages = {"floorplan": FLOORPLAN, "place": {**FLOORPLAN, **PLACE}, "cts": {**FLOORPLAN, **PLACE, **CTS}}
    for stage, added in stages.items():
        (level / f"{stage}.def").write_text(design({**KEPT, **added}))
    final = {**KEPT, **FLOORPLAN, **PLACE, **CTS, **ECO, **FILL, **(final_extra or {})}
    (level / "final.def").write_text(design(final, nets))
    (level / "eco_summary.txt").write_text(f"cells {summary}\nslvt_cells 0\n")
    for stage, text in LOGS.items():
        (level / f"{stage}.log").write_text(text)
    for name in drop:
        (level / name).unlink()
    for name in empty:
        (level / name).write_text(design({}))
    for name in bare:
        (level / name).write_text("VERSION 5.8 ;\nDESIGN blk ;\nEND DESIGN\n")
    return folder


def run(build):
    result = subprocess.run([sys.executable, str(SCRIPT), "slice", "--build", str(build)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(output, label):
    for line in output.splitlines():
        if line.strip().startswith(label):
            return re.split(r"\s{2,}", line.strip())[1:]
    raise AssertionError(f"no row {label!r} in\n{output}")


def test_good_build_passes(tmp_path):
    code, output = run(make_build(tmp_path))
    assert code == 0 and "FAIL" not in output, output
    assert "slice: 5 cells at synthesis, 18 added, 2 removed, 21 routed; 1 macros or partitions apart" in output
    assert row(output, "taps") == ["1", "1", "0", "0", "0", "0", "1"]
    assert row(output, "end caps") == ["2", "2", "0", "0", "0", "0", "2"]
    assert row(output, "fill (counted apart)") == ["2", "0", "0", "0", "0", "2", "2"]
    assert row(output, "decaps") == ["1", "0", "0", "0", "0", "1", "-"]
    assert row(output, "port buffers") == ["3", "0", "3", "0", "0", "0", "3"]
    assert row(output, "clock tree: builder buffers") == ["1", "0", "0", "1", "0", "0", "1"]
    assert row(output, "clock tree: flow delay and pad cells") == ["1", "0", "0", "1", "0", "0", "1"]
    assert row(output, "clock tree: memory clock buffers") == ["1", "0", "0", "1", "0", "0", "1"]
    assert row(output, "scan enable tree") == ["1", "0", "1", "0", "0", "0", "-"]
    assert row(output, "electrical repair (slew, cap, fanout)") == ["2", "0", "2", "0", "0", "0", "1"]
    assert row(output, "setup repair: buffers") == ["1", "0", "0", "1", "0", "0", "1"]
    assert row(output, "setup repair: rebuilt or cloned logic") == ["1", "0", "0", "1", "0", "0", "-"]
    assert row(output, "hold buffers") == ["6", "0", "0", "1", "5", "0", "6"]
    assert row(output, "tie cells") == ["1", "0", "1", "0", "0", "0", "-"]
    assert row(output, "not classified") == ["0", "0", "0", "0", "0", "0", "-"]
    assert ("hold buffers by the pins they serve: scan inputs alone 2, scan and data inputs 1, "
            "data inputs and logic 1, output ports 1, macro or partition pins 1") in output
    assert ("added cells driving a clock net: clock tree: flow delay and pad cells 1, clock tree: memory clock buffers 1, "
            "clock tree: builder buffers 1") in output
    assert ("synthesis cells removed: 2 (1 buffers or inverters, 1 tie cells); resized: 1 (placement 1, "
            "tree+repair 0, routed repair 0); flops swapped to their scan twins 2") in output
    assert "PASS  slice: 5 synthesis cells - 2 removed + 18 added = 21, and the routed repair's summary counts 21" in output
    assert "2 passed, 0 failed" in output


@pytest.mark.parametrize("options, words", [
    ({"final_extra": {"mystery1": "BUFx2_ASAP7_75t_R"}, "summary": 22},
     "FAIL  slice: 1 added cells have no kind, such as mystery1"),
    ({"summary": 20}, "FAIL  slice: 5 synthesis cells - 2 removed + 18 added = 21, and the routed repair's summary counts 20"),
    ({"drop": ["final.def"]}, "FAIL  slice: cannot run: missing file"),
    ({"drop": ["cts.log"]}, "FAIL  slice: cannot run: missing file"),
    ({"nets": None}, "has no NETS section"),
    ({"empty": ["cts.def"]}, "cts.def places no component"),
    ({"bare": ["place.def"]}, "place.def has no COMPONENTS section"),
    ({"synth": "module blk(a);\n  input a;\nendmodule\n"}, "has no cell instances"),
])
def test_bad_inputs_fail(tmp_path, options, words):
    code, output = run(make_build(tmp_path, **options))
    assert code == 1, output
    assert words in output, output
    assert re.search(r"^\d+ passed, [1-9]\d* failed$", output, re.M), output
