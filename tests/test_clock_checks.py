import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock"
SCRIPT = ROOT / "scripts" / "check_clock.py"


def run(case, pending=CASES / "no_pending_list", *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), "--tables", str(CASES / case), "--flat", str(CASES / case),
                             "--build", str(CASES / "layouts"), "--pending", str(pending), *extra],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def lines(output, state, check):
    return [line for line in output.splitlines() if line.startswith(f"{state}  {check}:")]


def test_tables_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_tables.py"), str(tmp_path)], check=True, timeout=60)
    made = sorted(str(path.relative_to(tmp_path)) for path in tmp_path.rglob("*") if path.is_file())
    assert made == sorted(str(path.relative_to(CASES)) for path in CASES.rglob("*") if path.is_file() and path.parent != CASES)
    for name in made:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_good_tables_pass():
    code, output = run("good")
    assert code == 0 and "FAIL" not in output, output
    assert "18 passed, 0 failed" in output, output
    for layout in ("top", "narrow"):
        for check in ("insertion", "skew", "window"):
            assert lines(output, "PASS", f"{check}/{layout}/slow"), output
        assert lines(output, "PASS", f"reg_clk/{layout}/fast") and not lines(output, "PASS", f"window/{layout}/fast"), output
    assert ("18 clk registers by level, nominal arrivals without the derates (ps): top 505 to 525, u_tracker 510 to 540, "
            "u_slice0 510 to 540, u_slice1 510 to 540, u_slice2 510 to 540, u_slice3 510 to 540; window 480 to 560") \
        in lines(output, "PASS", "window/top/slow")[0], output
    assert "latest late arrival with the derates 567.0 ps at u_tracker/u_q.data_reg[2]/CLK" in lines(output, "PASS", "insertion/top/slow")[0]
    assert ("skew 67.2 ps with the derates, common path pessimism removed: u_tracker/u_q.data_reg[2]/CLK late against "
            "u_update.stage_reg[0]/CLK early, parting at clkbuf_0_clk/Y (20.0 ps removed)") in lines(output, "PASS", "skew/top/slow")[0]
    assert "4 clk registers between 215 and 240 ps, nominal arrivals" in lines(output, "PASS", "window/partition/slice/slow")[0]
    assert "skew 34.5 ps with the derates" in lines(output, "PASS", "skew/partition/tracker/fast")[0], output
    assert ("note: tracker/slow clk: with the derates insertion 254.1 ps, skew 50.6 ps with the common path pessimism removed; "
            "nominal 210.0 to 242.0 ps (32.0 ps apart)") in output, output


# each bad table fails its own item and no other; a flat table that can't be
# read fails every item made on it
@pytest.mark.parametrize("case, check, words, failures", [
    ("late_slice", "window/top/slow", "u_slice3 532 to 562; window 480 to 560; outside at u_slice3", 1),
    ("derated_skew", "skew/top/slow", "skew 108.0 ps with the derates, common path pessimism removed", 1),
    ("fast_skew", "skew/narrow/fast", "skew 144.5 ps with the derates", 1),
    ("fast_insertion", "insertion/narrow/fast", "latest late arrival with the derates 603.8 ps", 1),
    ("reg_clk_late", "reg_clk/top/slow", "latest late arrival with the derates 609.0 ps at u_tracker/u_regport.creq_reg[1]/CLK", 1),
    ("tracker_window", "window/partition/tracker/slow", "between 210 and 262", 1),
    ("slice_skew", "skew/partition/slice/fast", "skew 111.0 ps with the derates", 1),
    ("stale", "window/narrow/slow", "cannot run: " + str(CASES / "layouts" / "tracker" / "eco.spef") + " changed after the flat run", 4),
    ("wrong_record", "skew/narrow/fast", "not the inputs of a flat run of the narrow", 3),
    ("missing_table", "insertion/top/fast", "cannot run: missing arrival table", 3),
    ("missing_record", "reg_clk/narrow/fast", "cannot run: missing input record", 3),
    ("missing_slice", "insertion/narrow/slow", "holds no clk register under u_slice2/", 4),
    ("orphan", "skew/top/fast", "u_slice1/u_q.data_reg[0]/CLK hangs from u_slice1/clkbuf_0_clk/Y, which is not in the clk tree", 3),
    ("garbled", "window/top/slow", "top_slow.arrivals.tsv:46 is not 'pin, parent, cell, clock, edge, kind, early, late, "
     "nominal_early, nominal_late'", 5),
    ("garbled", "window/partition/slice/slow", "holds no arrival times", 5),
    ("old_format", "insertion/narrow/slow", "narrow_slow.arrivals.tsv:2 comes before the column line", 4),
])
def test_bad_tables_fail(case, check, words, failures):
    code, output = run(case)
    assert code == 1, output
    failed = lines(output, "FAIL", check)
    assert failed and words in failed[0], output
    assert f"{18 - failures} passed, {failures} failed" in output, output


def test_stale_tables_name_the_flat_run():
    code, output = run("stale")
    assert code == 1, output
    assert "make flat-timing LEVEL=narrow times it again" in output, output
    assert "make flat-timing LEVEL=top and LEVEL=narrow write them" in output, output


def test_changed_layout_makes_good_tables_stale(tmp_path):
    layouts = tmp_path / "layouts"
    subprocess.run([sys.executable, str(CASES / "make_tables.py"), str(tmp_path)], check=True, timeout=60)
    (layouts / "top" / "final.v").write_text("top netlist after an ECO\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--tables", str(tmp_path / "good"), "--flat", str(tmp_path / "good"),
                             "--build", str(layouts), "--pending", str(tmp_path / "no_pending_list")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout
    assert {line.split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL")} == {
        f"FAIL  {kind}/top/{corner}" for kind in ("insertion", "skew", "reg_clk") for corner in ("slow", "fast")} | {
        "FAIL  window/top/slow"}, result.stdout


def test_missing_layout_fails(tmp_path):
    code, output = run("good", CASES / "no_pending_list", "--build", str(tmp_path))
    assert code == 1, output
    assert len(lines(output, "FAIL", "skew/top/slow")) == 1 and "missing layout file" in output, output


def test_other_stages_have_no_flat_tables():
    code, output = run("good", CASES / "no_pending_list", "--stage", "cts")
    assert code == 1, output
    assert "the flat tables time the final layouts, not cts" in lines(output, "FAIL", "window/top/slow")[0], output


# a row waives its own item alone: the window's row leaves the skew judged
def test_pending_rows(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("clock/window/top/slow   window missed at slice 3\nclock/window/narrow/slow   window missed\n"
                       "clock/levels/top/slow   the earlier name\n")
    code, output = run("late_slice", pending)
    assert code == 1, output
    assert lines(output, "OPEN", "window/top/slow"), output
    assert "passes, so its row in the pending list must be removed" in lines(output, "FAIL", "window/narrow/slow")[0], output
    assert "note: the pending list holds clock/levels/top/slow, which no check here reports" in output, output
    assert "1 open on the pending list" in output and "16 passed, 1 failed" in output, output

    pending.write_text("clock/window/top/slow   window missed\n")
    code, output = run("derated_skew", pending)
    assert code == 1, output
    assert "skew 108.0 ps" in lines(output, "FAIL", "skew/top/slow")[0] and not lines(output, "OPEN", "skew/top/slow"), output


# the record that the flat run writes is the one this check reads
def test_record_of_a_flat_run_is_matched(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_clock
    from flat_timing import input_record

    build = tmp_path / "build"
    for level in ("slice", "tracker", "narrow"):
        for name in ("final.v", "eco.spef"):
            (build / level).mkdir(parents=True, exist_ok=True)
            (build / level / name).write_text(f"{level} {name}\n")
    record = tmp_path / "narrow_slow.inputs"
    record.write_text(input_record("narrow", build))
    check_clock.Build(build).match(record, "narrow")
    with pytest.raises(check_clock.InputError, match="not the inputs of a flat run of the top"):
        check_clock.Build(build).match(record, "top")
    (build / "slice" / "eco.spef").write_text("slice eco.spef after a repair\n")
    with pytest.raises(check_clock.InputError, match="slice/eco.spef changed after the flat run"):
        check_clock.Build(build).match(record, "narrow")


sys.path.insert(0, str(ROOT / "scripts" / "clock"))
from clock_tree import HEADER, Pin, Tree, TreeError, read_tree  # noqa: E402


def node(name, parent, early, late, kind="node", cell="BUFx4_ASAP7_75t_R", clock="clk", edge="rise"):
    return Pin(name, parent, cell, clock, edge, kind, early, late, (early + late) / 2, (early + late) / 2)


def register(name, parent, early, late, cell="SDFHx1_ASAP7_75t_R", **extra):
    return node(name, parent, early, late, "register", cell, **extra)


def every_register(pin):
    return not pin.cell.startswith("fakeram")


def brute_skew(tree):
    def path(name):
        found = []
        while name != "-":
            found.append(name)
            name = tree.nodes[name].parent
        return found

    worst = None
    for first in tree.registers:
        above = set(path(first.pin)[1:])
        for second in tree.registers:
            if first is second:
                continue
            common = next((name for name in path(second.pin)[1:] if name in above), None)
            credit = tree.nodes[common].late - tree.nodes[common].early if common else 0.0
            value = first.late - second.early - credit
            if worst is None or value > worst[0]:
                worst = (value, first.pin, second.pin, common or "-")
    return worst


# the worst pair parts low in the tree: its late register's own leaf shares
# the deep buffer b with the earliest register, so the credit is b's
def test_pair_takes_the_credit_of_its_deepest_common_pin():
    pins = [node("clk", "-", 0, 0), node("a", "clk", 95, 105), node("b", "a", 190, 210), node("c", "a", 140, 160),
            register("r1", "b", 300, 330), register("r2", "b", 250, 275), register("r3", "c", 265, 280),
            register("m", "b", 100, 400, cell="fakeram7_64x256")]
    tree = Tree(pins, "clk", every_register)
    pair = tree.skew()
    assert (round(pair.skew, 6), pair.late_pin, pair.early_pin, pair.common) == (60.0, "r1", "r2", "b")
    assert pair.credit == 20
    assert tree.insertion() == (330, "r1") and tree.nominal() == (262.5, 315.0)
    assert brute_skew(tree)[:3] == (60.0, "r1", "r2")


# a pair across the trunk takes the trunk's smaller credit and wins
def test_pair_across_the_trunk():
    pins = [node("clk", "-", 0, 0), node("a", "clk", 95, 105), node("b", "a", 190, 210), node("c", "a", 140, 160),
            register("r1", "b", 300, 330), register("r2", "b", 290, 310), register("r3", "c", 240, 250)]
    pair = Tree(pins, "clk", every_register).skew()
    assert (round(pair.skew, 6), pair.late_pin, pair.early_pin, pair.common, pair.credit) == (80.0, "r1", "r3", "a", 10)


# two sources: their registers share no pin, so nothing is removed
def test_registers_of_separate_sources():
    pins = [node("clk", "-", 0, 0), node("alt", "-", 0, 0), node("a", "clk", 95, 105), node("b", "alt", 95, 105),
            register("r1", "a", 200, 220), register("r2", "b", 150, 160)]
    pair = Tree(pins, "clk", every_register).skew()
    assert (pair.skew, pair.late_pin, pair.early_pin, pair.common) == (70, "r1", "r2", "-")


def test_single_register_has_no_skew():
    assert Tree([node("clk", "-", 0, 0), register("r1", "clk", 10, 12)], "clk", every_register).skew() is None


@pytest.mark.parametrize("seed", range(40))
def test_tree_walk_matches_every_pair(seed):
    import random

    rng = random.Random(seed)
    pins, inner = [node("clk", "-", 0, 0)], ["clk"]
    for index in range(rng.randint(1, 12)):
        parent = rng.choice(inner)
        base = float(rng.randint(10, 300))
        pins.append(node(f"b{index}", parent, base - rng.randint(0, 20), base + rng.randint(0, 20)))
        inner.append(f"b{index}")
    for index in range(rng.randint(2, 25)):
        base = float(rng.randint(200, 600))
        pins.append(register(f"r{index}", rng.choice(inner), base - rng.randint(0, 40), base + rng.randint(0, 40)))
    tree = Tree(pins, "clk", every_register)
    pair, expected = tree.skew(), brute_skew(tree)
    assert round(pair.skew, 9) == round(expected[0], 9), (pair, expected)
    late, early = tree.nodes[pair.late_pin], tree.nodes[pair.early_pin]
    credit = tree.nodes[pair.common].late - tree.nodes[pair.common].early if pair.common != "-" else 0.0
    assert round(late.late - early.early - credit, 9) == round(pair.skew, 9)


@pytest.mark.parametrize("pins, words", [
    ([node("clk", "-", 0, 0), register("r1", "lost", 10, 12)], "r1 hangs from lost, which is not in the clk tree"),
    ([node("clk", "-", 0, 0), register("r1", "clk", 10, 12), node("x", "r1", 12, 13)], "register clock pin r1 of clk drives x"),
    ([node("clk", "-", 0, 0), register("r1", "clk", 1, 2), node("x", "y", 1, 2), node("y", "x", 1, 2)],
     "2 clk pins are not reached from its source"),
    ([node("clk", "-", 0, 0), register("r1", "clk", 10, 12, edge="fall")], "1 clk registers take the falling edge"),
    ([node("clk", "-", 0, 0), register("m", "clk", 10, 12, cell="fakeram7_64x256")], "no clk register in the table"),
    ([node("clk", "-", 0, 0, clock="reg_clk")], "no clk pin in the table"),
])
def test_unusable_trees_fail(pins, words):
    with pytest.raises(TreeError, match=words):
        Tree(pins, "clk", every_register)


ROW = "r1\tclk\tSDFHx1_ASAP7_75t_R\tclk\trise\tregister\t10.0\t12.0\t11.0\t11.0\n"


@pytest.mark.parametrize("text, words", [
    ("", "missing arrival table"),
    (ROW, ":1 comes before the column line"),
    ("# pin\tcell\tclock\tearly\tlate\n", "has no column line"),
    (f"{HEADER}\n{ROW.replace('rise', 'up')}", ":2 has edge 'up' and kind 'register'"),
    (f"{HEADER}\n{ROW.replace('register', 'sink')}", ":2 has edge 'rise' and kind 'sink'"),
    (f"{HEADER}\n{ROW}{ROW}", ":3 lists r1 of clk a second time"),
    (f"{HEADER}\n{ROW.replace('12.0', '')}", ":2 holds no arrival times"),
    (f"{HEADER}\n{ROW.replace(chr(9) + '12.0', '')}", ":2 is not 'pin, parent, cell"),
])
def test_unreadable_tables_fail(tmp_path, text, words):
    path = tmp_path / "tracker_slow.tsv"
    path.write_text(text)
    with pytest.raises(TreeError, match=words):
        read_tree(path)


def test_table_is_read(tmp_path):
    path = tmp_path / "tracker_slow.tsv"
    path.write_text(f"# generated by a test\n{HEADER}\nclk\t-\t-\tclk\trise\tnode\t0\t0\t0\t0\n{ROW}")
    pins = read_tree(path)
    assert pins[1] == Pin("r1", "clk", "SDFHx1_ASAP7_75t_R", "clk", "rise", "register", 10.0, 12.0, 11.0, 11.0)


# the walk of scripts/clock/clock_tree.tcl in the timer, on a small netlist of
# the kit's cells: a buffer, two inverters, a clock gate and three registers
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBS = [KIT / name for name in ("asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")]
TREE = """module ppe_tree (clk, d, en, q);
 input clk, d, en;
 output q;
 wire n0, n1, n2, n3, n4, q0, q1;
 BUFx2_ASAP7_75t_R root (.A(clk), .Y(n0));
 BUFx2_ASAP7_75t_R leaf (.A(n0), .Y(n1));
 INVx1_ASAP7_75t_R flip0 (.A(n0), .Y(n2));
 INVx1_ASAP7_75t_R flip1 (.A(n2), .Y(n3));
 ICGx1_ASAP7_75t_R gate (.CLK(n1), .ENA(en), .SE(1'b0), .GCLK(n4));
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(n1), .D(d), .QN(q0));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(n3), .D(q0), .QN(q1));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(n4), .D(q1), .QN(q));
{extra}endmodule
"""


def walk(tmp_path, extra=""):
    (tmp_path / "tree.v").write_text(TREE.format(extra=extra))
    (tmp_path / "walk.tcl").write_text(
        "".join(f"read_liberty {lib}\n" for lib in LIBS) + f"read_verilog {tmp_path / 'tree.v'}\nlink_design ppe_tree\n"
        "create_clock -name clk -period 1000 [get_ports clk]\nset_propagated_clock [all_clocks]\n"
        "set_timing_derate -early 0.95\nset_timing_derate -late 1.05\n"
        f"source {ROOT / 'scripts' / 'clock' / 'clock_tree.tcl'}\nwrite_clock_tree {tmp_path / 'tree.tsv'}\n")
    result = subprocess.run(["sta", "-no_init", "-exit", str(tmp_path / "walk.tcl")], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_timer_writes_the_tree(tmp_path):
    code, output = walk(tmp_path)
    assert code == 0, output
    pins = {pin.pin: pin for pin in read_tree(tmp_path / "tree.tsv")}
    assert {name: (pin.parent, pin.edge, pin.kind) for name, pin in pins.items()} == {
        "clk": ("-", "rise", "node"), "root/A": ("clk", "rise", "node"), "root/Y": ("root/A", "rise", "node"),
        "leaf/A": ("root/Y", "rise", "node"), "leaf/Y": ("leaf/A", "rise", "node"),
        "flip0/A": ("root/Y", "rise", "node"), "flip0/Y": ("flip0/A", "fall", "node"),
        "flip1/A": ("flip0/Y", "fall", "node"), "flip1/Y": ("flip1/A", "rise", "node"),
        "gate/CLK": ("leaf/Y", "rise", "node"), "gate/GCLK": ("gate/CLK", "rise", "node"),
        "r0/CLK": ("leaf/Y", "rise", "register"), "r1/CLK": ("flip1/Y", "rise", "register"),
        "r2/CLK": ("gate/GCLK", "rise", "register")}
    # without wires the port's own load has no delay
    for pin in pins.values():
        if pin.pin not in ("clk", "root/A"):
            assert pin.early < pin.nominal_early <= pin.nominal_late < pin.late, pin
    tree = Tree(list(pins.values()), "clk", every_register)
    assert tree.skew()[:3] == brute_skew(tree)[:3] and tree.skew().common in ("root/Y", "leaf/Y")


@pytest.mark.parametrize("extra, words", [
    (" AND2x2_ASAP7_75t_R join (.A(n0), .B(n1), .Y(n5));\n DFFHQNx1_ASAP7_75t_R r3 (.CLK(n5), .D(d), .QN());\n",
     "clock clk reaches join/Y from"),
    (" XOR2xp5_ASAP7_75t_R mix (.A(n1), .B(en), .Y(n5));\n DFFHQNx1_ASAP7_75t_R r3 (.CLK(n5), .D(d), .QN());\n",
     "clock clk passes mix/A to mix/Y with arcs"),
])
def test_timer_refuses_trees_it_cannot_hold(tmp_path, extra, words):
    code, output = walk(tmp_path, extra)
    assert code != 0 and words in output, output
    assert not (tmp_path / "tree.tsv").exists()
