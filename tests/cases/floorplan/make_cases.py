#!/usr/bin/env python3
import copy
import sys
from pathlib import Path

HERE = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
UNITS = 1000
MACRO = "fakeram7_64x256"
FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"


def um(value):
    return int(round(value * UNITS))


def base_slice():
    design = {"name": "ppe_slice", "die": (150.0, 200.0), "core": (1.0, 1.08, 148.0, 197.91),
              "components": [], "pins": [], "nets": {}}
    for bank in range(4):
        y = 2.0 + 49.0 * bank
        design["components"].append((f"u_bank{bank}.u_sram0.u_macro", MACRO, 1.0, y, "FN"))
        design["components"].append((f"u_bank{bank}.u_sram1.u_macro", MACRO, 148.0 - 33.25, y, "N"))
    design["pins"] += [("clk", "INPUT", "M5", 75.0, 0.0), ("rst_n", "INPUT", "M5", 70.0, 0.0),
                       ("scan_en", "INPUT", "M5", 60.0, 0.0), ("upd_row_valid", "INPUT", "M5", 80.0, 200.0),
                       ("upd_data[0]", "INPUT", "M5", 82.0, 200.0), ("rel_pulse[0]", "OUTPUT", "M5", 90.0, 200.0),
                       ("res_valid", "OUTPUT", "M5", 100.0, 0.0), ("VDD", "INOUT", "M6", 10.0, 100.0),
                       ("VSS", "INOUT", "M6", 12.0, 100.0)]
    design["nets"]["clk"] = [("PIN", "clk"), ("u_clkbuf", "A")]
    design["nets"]["clk_leaf"] = [("u_clkbuf", "Y")]
    design["components"].append(("u_clkbuf", BUFFER, 70.0, 100.17, "N"))
    design["nets"]["scan_en"] = [("PIN", "scan_en")]
    for chain in range(4):
        design["pins"] += [(f"scan_in[{chain}]", "INPUT", "M5", 40.0 + chain, 0.0),
                           (f"scan_out[{chain}]", "OUTPUT", "M5", 50.0 + chain, 0.0)]
        previous = f"scan_in[{chain}]"
        design["nets"][previous] = [("PIN", previous)]
        for stage in range(2):
            name = f"u_queue.data_q_reg[{chain}][{stage}]"
            design["components"].append((name, FLOP, 60.0 + 2.0 * stage, 60.21 + 10.8 * chain, "N"))
            design["nets"][previous].append((name, "SI"))
            design["nets"]["clk_leaf"].append((name, "CLK"))
            design["nets"]["scan_en"].append((name, "SE"))
            previous = f"{name}_qn"
            design["nets"][previous] = [(name, "QN")]
        design["nets"][previous].append(("PIN", f"scan_out[{chain}]"))
    return design


def base_tracker():
    design = {"name": "ppe_tracker", "die": (120.0, 200.0), "core": (1.0, 1.08, 118.0, 197.91),
              "components": [], "pins": [], "nets": {}}
    design["components"] += [("u_stage.u_even.u_macro", MACRO, 118.0 - 33.25, 150.0, "N"),
                             ("u_stage.u_odd.u_macro", MACRO, 118.0 - 33.25, 100.0, "N"),
                             ("u_state.u_sram.u_macro", "fakeram7_256x32", 1.0, 80.0, "FN")]
    design["pins"] += [("clk", "INPUT", "M5", 60.0, 0.0), ("reg_clk", "INPUT", "M5", 30.0, 0.0),
                       ("rst_n", "INPUT", "M5", 62.0, 0.0), ("reg_rst_n", "INPUT", "M5", 32.0, 0.0),
                       ("scan_en", "INPUT", "M5", 64.0, 0.0), ("ingest_valid", "INPUT", "M4", 0.0, 40.0),
                       ("survivor_valid", "OUTPUT", "M4", 0.0, 30.0), ("reg_req", "INPUT", "M5", 20.0, 0.0),
                       ("upd_valid", "OUTPUT", "M5", 100.0, 200.0), ("rel_pulse[0]", "INPUT", "M5", 40.0, 200.0),
                       ("rebuilt_left", "INPUT", "M5", 50.0, 0.0), ("row_left", "INPUT", "M5", 52.0, 0.0),
                       ("row_left_row[0]", "INPUT", "M5", 54.0, 0.0),
                       ("VDD", "INOUT", "M6", 10.0, 100.0), ("VSS", "INOUT", "M6", 12.0, 100.0)]
    design["nets"]["clk"] = [("PIN", "clk")]
    design["nets"]["reg_clk"] = [("PIN", "reg_clk")]
    design["nets"]["scan_en"] = [("PIN", "scan_en")]
    for chain in range(5):
        clock = "reg_clk" if chain == 4 else "clk"
        design["pins"] += [(f"scan_in[{chain}]", "INPUT", "M5", 70.0 + chain, 0.0),
                           (f"scan_out[{chain}]", "OUTPUT", "M5", 80.0 + chain, 0.0)]
        previous = f"scan_in[{chain}]"
        design["nets"][previous] = [("PIN", previous)]
        for stage in range(2):
            name = f"u_part{chain}.state_q_reg[{stage}]"
            design["components"].append((name, FLOP, 40.0 + 2.0 * stage, 60.21 + 10.8 * chain, "N"))
            design["nets"][previous].append((name, "SI"))
            design["nets"][clock].append((name, "CLK"))
            design["nets"]["scan_en"].append((name, "SE"))
            previous = f"{name}_qn"
            design["nets"][previous] = [(name, "QN")]
        design["nets"][previous].append(("PIN", f"scan_out[{chain}]"))
    return design


def base_top():
    design = {"name": "ppe_top", "die": (660.0, 265.0), "core": (0.0, 0.0, 660.0, 264.87),
              "components": [], "pins": [], "nets": {}}
    x = 0.0
    for name, master, width in [("u_tracker", "ppe_tracker", 118.0)] + [(f"u_slice{s}", "ppe_slice", 118.0) for s in range(4)]:
        design["components"].append((name, master, x, 16.0, "N"))
        x += width + 15.0
    design["pins"] += [("clk", "INPUT", "M4", 5.0, 0.0), ("rst_n", "INPUT", "M4", 8.0, 0.0),
                       ("reg_clk", "INPUT", "M4", 60.0, 0.0), ("reg_req", "INPUT", "M4", 70.0, 0.0),
                       ("scan_en", "INPUT", "M4", 100.0, 0.0), ("ingest_valid", "INPUT", "M5", 0.0, 150.0),
                       ("survivor_valid", "OUTPUT", "M5", 0.0, 140.0), ("result_valid", "OUTPUT", "M4", 660.0, 40.0),
                       ("result_data[0]", "OUTPUT", "M6", 660.0, 42.0)]
    design["nets"]["clk"] = [("PIN", "clk")]
    design["nets"]["scan_en"] = [("PIN", "scan_en")]
    for chain in range(21):
        part, inner = ("u_tracker", chain) if chain < 5 else (f"u_slice{(chain - 5) // 4}", (chain - 5) % 4)
        design["pins"] += [(f"scan_in[{chain}]", "INPUT", "M4", 100.0 + chain, 0.0),
                           (f"scan_out[{chain}]", "OUTPUT", "M4", 140.0 + chain, 0.0)]
        design["nets"][f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (part, f"scan_in[{inner}]")]
        design["nets"][f"scan_out[{chain}]"] = [(part, f"scan_out[{inner}]"), ("PIN", f"scan_out[{chain}]")]
    for chain in range(21, 25):
        design["pins"] += [(f"scan_in[{chain}]", "INPUT", "M4", 110.0 + chain, 0.0),
                           (f"scan_out[{chain}]", "OUTPUT", "M4", 160.0 + chain, 0.0)]
        name = f"u_update.stage_q_reg[{chain}]"
        design["components"].append((name, FLOP, 200.0 + chain, 5.13, "N"))
        design["nets"][f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (name, "SI")]
        design["nets"]["clk"].append((name, "CLK"))
        design["nets"]["scan_en"].append((name, "SE"))
        design["nets"][f"{name}_qn"] = [(name, "QN"), ("PIN", f"scan_out[{chain}]")]
    return design


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name else name


def write_def(design, path, utilization_cells=0):
    die_x, die_y = design["die"]
    x0, y0, x1, y1 = design["core"]
    columns, rows = int(round((x1 - x0) / 0.054)), int(round((y1 - y0) / 0.27))
    lines = ["# generated by tests/cases/floorplan/make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', f"DESIGN {design['name']} ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {um(die_x)} {um(die_y)} ) ;",
             f"ROW ROW_0 asap7sc7p5t {um(x0)} {um(y0)} N DO {columns} BY {rows} STEP 54 270 ;"]
    components = list(design["components"])
    for index in range(utilization_cells):
        components.append((f"u_fill_logic_{index}", FLOP, x0 + 1.35 * (index % 20), y0 + 0.27 * (index // 20), "N"))
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        status = "FIXED" if master.startswith(("fakeram", "ppe_")) else "PLACED"
        lines.append(f"- {escape(name)} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(design['pins'])} ;")
    for name, direction, layer, x, y in design["pins"]:
        use = {"VDD": "POWER", "VSS": "GROUND"}.get(name, "SIGNAL")
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
                     f"  + PORT + LAYER {layer} ( -20 -20 ) ( 20 20 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(design['nets'])} ;")
    for net, connections in design["nets"].items():
        pins = " ".join(f"( {instance if instance == 'PIN' else escape(instance)} {pin} )" for instance, pin in connections)
        lines.append(f"- {escape(net)} {pins} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def write_block_lef(path, name, width, height):
    path.write_text(f"# generated by tests/cases/floorplan/make_cases.py\nVERSION 5.8 ;\nMACRO {name}\n  CLASS BLOCK ;\n"
                    f"  SIZE {width} BY {height} ;\n  PIN clk\n    DIRECTION INPUT ;\n    USE CLOCK ;\n    PORT\n"
                    f"      LAYER M4 ;\n      RECT {width / 2} 0 {width / 2 + 0.1} 0.1 ;\n    END\n  END clk\nEND {name}\nEND LIBRARY\n")


def settings(path, top_layer, halo, utilization=0.53):
    path.write_text(f"# generated by tests/cases/floorplan/make_cases.py\nset utilization {utilization}\n"
                    f"set signal_layers M2-{top_layer}\nset halo {halo}\n")


def main():
    slice_design, tracker, top = base_slice(), base_tracker(), base_top()
    write_def(slice_design, HERE / "slice_good.def")
    write_def(tracker, HERE / "tracker_good.def")
    write_def(top, HERE / "top_good.def")
    write_block_lef(HERE / "ppe_tracker.lef", "ppe_tracker", 118.0, 232.0)
    write_block_lef(HERE / "ppe_slice.lef", "ppe_slice", 118.0, 232.0)
    settings(HERE / "slice_settings.tcl", "M6", 2.0)
    settings(HERE / "top_settings.tcl", "M7", 2.0)
    settings(HERE / "slice_settings_high.tcl", "M7", 2.0)
    settings(HERE / "slice_settings_sparse.tcl", "M6", 2.0, utilization=0.45)
    (HERE / "pending").write_text("# generated by tests/cases/floorplan/make_cases.py\n"
                                  "floorplan/slice/keepouts  one buffer stands in a keep-out\n")

    # floorplans: 53% of the core fits the slice target, 40% misses it
    small = {"name": "ppe_slice", "die": (30.0, 30.0), "core": (1.0, 1.08, 28.0, 28.08),
             "components": [], "pins": [], "nets": {}}
    core_area = 27.0 * 27.0
    write_def(small, HERE / "slice_floorplan_good.def", utilization_cells=round(0.53 * core_area / 0.3645))
    write_def(small, HERE / "slice_floorplan_low.def", utilization_cells=round(0.40 * core_area / 0.3645))

    # a west macro turned with its pins to the core edge
    bad = copy.deepcopy(slice_design)
    bad["components"][0] = bad["components"][0][:4] + ("N",)
    write_def(bad, HERE / "slice_macro_facing.def")

    # two banks swapped between rows
    bad = copy.deepcopy(slice_design)
    swapped = {0: 1, 1: 0}
    renamed = []
    for name, master, x, y, orient in bad["components"]:
        for old, new in swapped.items():
            if name.startswith(f"u_bank{old}."):
                name = f"u_bank{new}." + name.split(".", 1)[1]
                break
        renamed.append((name, master, x, y, orient))
    bad["components"] = renamed
    write_def(bad, HERE / "slice_bank_order.def")

    # result pin on the north edge
    bad = copy.deepcopy(slice_design)
    bad["pins"] = [("res_valid", "OUTPUT", "M5", 100.0, 200.0) if pin[0] == "res_valid" else pin for pin in bad["pins"]]
    write_def(bad, HERE / "slice_pin_side.def")

    # an update pin on M7, above the partition's layers
    bad = copy.deepcopy(slice_design)
    bad["pins"] = [("upd_row_valid", "INPUT", "M7", 80.0, 200.0) if pin[0] == "upd_row_valid" else pin for pin in bad["pins"]]
    write_def(bad, HERE / "slice_layer.def")

    # a logic cell inside a macro's keep-out
    bad = copy.deepcopy(slice_design)
    bad["components"].append(("u_stray", BUFFER, 1.0 + 33.25 + 0.5, 20.25, "N"))
    write_def(bad, HERE / "slice_keepout.def")

    # chain 3 left open at its end
    bad = copy.deepcopy(slice_design)
    bad["nets"]["u_queue.data_q_reg[3][1]_qn"].remove(("PIN", "scan_out[3]"))
    write_def(bad, HERE / "slice_scan_open.def")

    # most cells in SLVT
    bad = copy.deepcopy(slice_design)
    bad["components"] = [(name, master.replace("_R", "_SL") if master.endswith("_R") else master, x, y, orient)
                         for name, master, x, y, orient in bad["components"]]
    write_def(bad, HERE / "slice_slvt.def")

    # a reg_clk flop on a clk chain
    bad = copy.deepcopy(tracker)
    flop = "u_part1.state_q_reg[0]"
    bad["nets"]["clk"].remove((flop, "CLK"))
    bad["nets"]["reg_clk"].append((flop, "CLK"))
    write_def(bad, HERE / "tracker_scan_domain.def")

    # a chain that ends on a synchronizer first stage
    bad = copy.deepcopy(tracker)
    old, new = "u_part4.state_q_reg[1]", "u_regs.u_ack_sync.meta$_DFF_P_"
    bad["components"] = [(new if name == old else name, *rest) for name, *rest in bad["components"]]
    bad["nets"] = {net.replace(old, new): [(new if instance == old else instance, pin) for instance, pin in connections]
                   for net, connections in bad["nets"].items()}
    write_def(bad, HERE / "tracker_scan_meta.def")

    # status macro moved to the east side
    bad = copy.deepcopy(tracker)
    bad["components"][2] = ("u_state.u_sram.u_macro", "fakeram7_256x32", 80.0, 20.0, "FN")
    write_def(bad, HERE / "tracker_macro_place.def")

    # a row-left pin on the north edge, away from the result merge
    bad = copy.deepcopy(tracker)
    bad["pins"] = [("row_left_row[0]", "INPUT", "M5", 54.0, 200.0) if pin[0] == "row_left_row[0]" else pin
                   for pin in bad["pins"]]
    write_def(bad, HERE / "tracker_pin_side.def")

    # a 20 um channel between two slices
    bad = copy.deepcopy(top)
    bad["components"] = [(name, master, x + 5.0 if name in ("u_slice2", "u_slice3") else x, y, orient)
                         for name, master, x, y, orient in bad["components"]]
    write_def(bad, HERE / "top_channel.def")

    # slice 1's chains fed from the wrong top pins
    bad = copy.deepcopy(top)
    bad["nets"]["scan_in[9]"], bad["nets"]["scan_in[13]"] = (
        [("PIN", "scan_in[9]"), ("u_slice2", "scan_in[0]")], [("PIN", "scan_in[13]"), ("u_slice1", "scan_in[0]")])
    write_def(bad, HERE / "top_scan_order.def")


if __name__ == "__main__":
    main()
