#!/usr/bin/env python3
import sys
from pathlib import Path

TECH = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
END M1

{layers}
"""

LAYERS = {"M2": ("HORIZONTAL", 0.036, 0.018), "M3": ("VERTICAL", 0.036, 0.018),
          "M4": ("HORIZONTAL", 0.048, 0.024), "M5": ("VERTICAL", 0.048, 0.024)}

PARTITIONS = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 20 ;
END blk

END LIBRARY
"""

VIAS = """VIAS 1 ;
    - via4_5_strap + VIARULE M5_M4 + CUTSIZE 24 24  + LAYERS M4 V4 M5  + CUTSPACING 24 24  + ENCLOSURE 0 0 12 12  + ROWCOL 1 4  ;
END VIAS
"""


def tracks(width, height):
    lines = []
    for layer, (direction, pitch, _) in LAYERS.items():
        step = round(pitch * 1000)
        if direction == "VERTICAL":
            lines.append(f"TRACKS X {step // 2} DO {width * 1000 // step} STEP {step} LAYER {layer} ;")
        else:
            lines.append(f"TRACKS Y {step // 2} DO {height * 1000 // step} STEP {step} LAYER {layer} ;")
    return "\n".join(lines) + "\n"


def layout(die_width, east_x, *, with_tracks=True, straps=(), via=None, nets=None):
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN chip ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {die_width * 1000} 24000 ) ;", ""]
    if with_tracks:
        text.append(tracks(die_width, 24))
    text += [VIAS, "COMPONENTS 3 ;", "    - u_a blk + FIXED ( 1000 2000 ) N ;", f"    - u_b blk + FIXED ( {east_x} 2000 ) N ;",
             "    - u_buf BUFx2 + PLACED ( 12000 1000 ) N ;", "END COMPONENTS", ""]
    shapes = [f"      NEW {layer} {width} + SHAPE STRIPE ( {x} 1000 ) ( {x} 23000 )" for layer, width, x in straps]
    if via:
        shapes.append(f"      NEW M4 0 + SHAPE STRIPE ( 500 12000 ) {via}")
    text += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
             "      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 1000 ) ( " + str(die_width * 1000) + " 1000 )"]
    text += shapes
    text[-1] += " ;"
    text += ["END SPECIALNETS", ""]
    if nets is not None:
        text += [f"NETS {len(nets)} ;", *nets, "END NETS", ""]
    text.append("END DESIGN")
    return "\n".join(text) + "\n"


# base routing: 40 nets along the 5 um channel between u_a and u_b, some
# changing layer on the way, and 6 result nets out of the east channel
def base_nets():
    nets = []
    for index in range(40):
        x = 11500 + index * 100
        layer = "M3" if index % 2 == 0 else "M5"
        if index % 5 == 0:
            route = (f"      + ROUTED {layer} ( {x} 1000 ) ( * 12000 )\n      NEW M4 ( {x} 12000 ) ( {x + 50} * )\n"
                     f"      NEW M5 ( {x + 50} 12000 ) ( * 23000 ) ;")
        else:
            route = f"      + ROUTED {layer} ( {x} 1000 ) ( * 23000 ) ;"
        nets.append(f"    - bus[{index}] ( u_a out[{index}] ) ( u_b in[{index}] ) + USE SIGNAL\n{route}")
    for index in range(6):
        y = 4000 + index * 1000
        nets.append(f"    - result[{index}] ( PIN result[{index}] ) ( u_b res[{index}] ) + USE SIGNAL\n"
                    f"      + ROUTED M3 ( 27000 1000 ) ( * {y} )\n      NEW M4 ( 27000 {y} ) ( 30000 * ) ;")
    nets.append("    - local ( u_buf A ) ( u_a x ) + USE SIGNAL\n      + ROUTED M2 ( 12000 1000 ) ( 12500 * )\n"
                "      NEW M1 ( 12000 1000 ) VIA12 ;")
    return nets


CASES = {
    "base_floorplan.def": layout(30, 16000),
    "base_routed.def": layout(30, 16000, nets=base_nets()),
    "routed_no_nets.def": layout(30, 16000),
    "narrow_good.def": layout(28, 14000, straps=[("M5", 544, 12500)], via="via4_5_strap"),
    "narrow_strapped.def": layout(28, 14000, straps=[("M3", 2500, 12500), ("M5", 2500, 12500)]),
    "narrow_tight.def": layout(28, 11500),
    "narrow_no_tracks.def": layout(28, 14000, with_tracks=False),
    "narrow_bad_via.def": layout(28, 14000, via="via9_10_missing"),
}


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    layers = "\n".join(f"LAYER {name}\n  TYPE ROUTING ;\n  DIRECTION {direction} ;\n  PITCH {pitch} ;\n  WIDTH {width} ;\n"
                       f"  SPACING {width} ;\nEND {name}\n" for name, (direction, pitch, width) in LAYERS.items())
    (out / "tech.lef").write_text(TECH.format(layers=layers) + "END LIBRARY\n")
    (out / "partitions.lef").write_text(PARTITIONS)
    (out / "settings.tcl").write_text("set signal_layers M2-M5\n")
    for name, text in CASES.items():
        (out / name).write_text(text)


if __name__ == "__main__":
    main()
