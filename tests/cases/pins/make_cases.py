#!/usr/bin/env python3
import sys
from pathlib import Path

HEIGHT = 50000

# name, edge, layer, along the edge (dbu)
PINS = [
    ("ingest_valid", "west", "M4", 30000),
    ("ingest_data[0]", "west", "M4", 30480),
    ("clk", "south", "M5", 4000),
    ("reg_clk", "south", "M5", 12500),
    ("result_valid", "east", "M4", 6000),
    ("result_data[0]", "east", "M6", 6640),
    ("result_data[1]", "east", "M4", 7000),
]


def pin(name, edge, layer, position, width, orient="N"):
    if edge == "west":
        box, place = "( -42 -12 ) ( 42 12 )", (42, position)
    elif edge == "east":
        box, place = "( -42 -12 ) ( 42 12 )", (width - 42, position)
    else:
        box, place = "( -12 -42 ) ( 12 42 )", (position, 42)
    return (f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
            f"        + LAYER {layer} {box}\n        + FIXED ( {place[0]} {place[1]} ) {orient} ;\n")


def layout(width, pins, *, pin_section=True):
    text = ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN ppe_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {width} {HEIGHT} ) ;\n\n")
    if pin_section:
        text += f"PINS {len(pins) + 1} ;\n"
        text += ("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n"
                 "        + LAYER M9 ( -800 -20000 ) ( 800 20000 )\n        + FIXED ( 50000 25000 ) N ;\n")
        text += "".join(pins) + "END PINS\n\n"
    return text + "END DESIGN\n"


def pins(width, *, moved=None, skip=None, stay=None, orient=None):
    lines = []
    for name, edge, layer, position in PINS:
        if name == skip:
            continue
        if name == moved:
            position += 1440
        lines.append(pin(name, edge, layer, position, 100000 if name == stay else width,
                         orient if name == orient_name(orient) else "N"))
    return lines


def orient_name(orient):
    return "reg_clk" if orient else None


CASES = {
    "base.def": layout(100000, pins(100000)),
    "narrow_good.def": layout(80000, pins(80000)),
    "narrow_west_moved.def": layout(80000, pins(80000, moved="ingest_data[0]")),
    "narrow_east_stayed.def": layout(80000, pins(80000, stay="result_data[1]")),
    "narrow_missing_pin.def": layout(80000, pins(80000, skip="result_valid")),
    "narrow_wrong_width.def": layout(85000, pins(85000)),
    "narrow_turned_pin.def": layout(80000, pins(80000, orient="S")),
    "narrow_no_pins.def": layout(80000, pins(80000), pin_section=False),
    "narrow_unplaced_pin.def": layout(80000, [line.replace("+ FIXED", "+ UNPLACED").split(" ( ")[0] + " ;\n"
                                              if "clk + NET clk " in line else line for line in pins(80000)]),
}


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, text in CASES.items():
        (out / name).write_text(text)


if __name__ == "__main__":
    main()
