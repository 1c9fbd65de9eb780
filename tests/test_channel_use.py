import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "channels"
SCRIPT = ROOT / "scripts" / "channels" / "channel_use.py"


def entry(direction, x, y, excess=1):
    return (f"violation type: {direction} congestion\n\tsrcs: net:a net:b\n"
            f"\tcomment: capacity:10 usage:{10 + excess} congestion:{excess}\n"
            f"\tbbox = ({x:.4f}, {y:.4f}) - ({x + 0.57:.4f}, {y + 0.57:.4f}) on Layer -\n")


# two gcells over their adjusted capacity in the north bus channel, above the partitions
NORTH = entry("Horizontal", 5.0, 22.6, 2) + entry("Vertical", 8.0, 22.6)


# the narrowed revision as routed: vertical nets through the 3 um channel
# between u_a and u_b, alternating M3 and M5, and six result nets east
def routed_nets(count=30, layers=("M3", "M5"), step=90):
    nets = []
    for index in range(count):
        x = 11050 + index * step
        layer = layers[index % len(layers)]
        nets.append(f"    - bus[{index}] ( u_a out[{index}] ) ( u_b in[{index}] ) + USE SIGNAL\n"
                    f"      + ROUTED {layer} ( {x} 1000 ) ( * 23000 ) ;")
    for index in range(6):
        y = 4000 + index * 1000
        nets.append(f"    - result[{index}] ( PIN result[{index}] ) ( u_b res[{index}] ) + USE SIGNAL\n"
                    f"      + ROUTED M3 ( 26000 1000 ) ( * {y} )\n      NEW M4 ( 26000 {y} ) ( 28000 * ) ;")
    return nets


def routed(nets, floorplan="narrow_good.def"):
    text = (CASES / floorplan).read_text()
    return text.replace("END DESIGN", f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n\nEND DESIGN")


def run(tmp_path, *, nets=None, congestion=NORTH, settings="set signal_layers M2-M5\nset route_adjustment 0.25\n",
        floorplan="narrow_good.def"):
    (tmp_path / "narrow_routed.def").write_text(routed(routed_nets() if nets is None else nets, floorplan))
    (tmp_path / "narrow.rpt").write_text(congestion)
    (tmp_path / "base.rpt").write_text(NORTH + entry("Horizontal", 2.0, 0.5))
    (tmp_path / "settings.tcl").write_text(settings)
    command = [sys.executable, str(SCRIPT), "--floorplan", str(CASES / "narrow_good.def"),
               "--routed", str(tmp_path / "narrow_routed.def"), "--congestion", str(tmp_path / "narrow.rpt"),
               "--base-routed", str(CASES / "base_routed.def"), "--base-congestion", str(tmp_path / "base.rpt"),
               "--tech", str(CASES / "tech.lef"), "--lef", str(CASES / "partitions.lef"),
               "--settings", str(tmp_path / "settings.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(output, channel, layer):
    for line in output.splitlines():
        words = line.split()
        if words[:2] == [channel, layer]:
            return words[2:]
    raise AssertionError(f"no row {channel} {layer} in\n{output}")


def test_prediction_that_held_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0 and "FAIL" not in output, output
    assert row(output, "u_a-u_b", "M3") == ["83", "83", "62", "20", "15", "68", "18%", "0"]
    assert row(output, "u_a-u_b", "M5") == ["63", "50", "37", "24", "15", "35", "30%", "0"]
    assert row(output, "u_b-east", "M4") == ["416", "416", "312", "6", "6", "410", "1%", "0"]
    assert ("PASS  u_a-u_b vertical (M3+M5): predicted 40 of 133 tracks, routed 30, global route over its adjusted "
            "capacity at 0 gcells (0 tracks), base 0 (0 tracks)") in output
    assert ("north bus channel horizontal: global route over its adjusted capacity at 1 gcells (2 tracks), "
            "base 1 (2 tracks), not a channel this check judges") in output
    assert ("south bus channel horizontal: global route over its adjusted capacity at 0 gcells (0 tracks), "
            "base 1 (1 tracks), not a channel this check judges") in output
    assert "2 congestion entries read, 3 tracks over the adjusted capacity in all; base 3 entries, 4 tracks" in output
    assert "4 passed, 0 failed" in output


@pytest.mark.parametrize("options, words", [
    ({"congestion": NORTH + entry("Vertical", 12.0, 10.0, 3)},
     "FAIL  u_a-u_b vertical (M3+M5): predicted 40 of 133 tracks, routed 30, global route over its adjusted "
     "capacity at 1 gcells (3 tracks)"),
    ({"nets": routed_nets(count=90, layers=("M3",), step=32)},
     "FAIL  u_a-u_b vertical (M3+M5): predicted 40 of 133 tracks, routed 90, global route over its adjusted "
     "capacity at 0 gcells (0 tracks), base 0 (0 tracks), routed over capacity on M3"),
    ({"congestion": NORTH + "violation type: Vertical congestion\n\tsrcs: net:a\n\tcomment: capacity:10 usage:11\n"},
     "FAIL  cannot run: "),
    ({"settings": "set signal_layers M2-M5\n"}, "sets no route_adjustment"),
    ({"nets": []}, "narrow_routed.def has no routed net on M2, M3, M4, M5"),
    ({"floorplan": "narrow_tight.def"}, "differ in their channels"),
])
def test_missed_or_unreadable_fails(tmp_path, options, words):
    code, output = run(tmp_path, **options)
    assert code == 1, output
    assert words in output, output
    assert re.search(r"^(\d+ passed, [1-9]\d* failed|FAIL  cannot run: .+)$", output, re.M), output
