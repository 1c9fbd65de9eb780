#!/usr/bin/env python3
import sys
from pathlib import Path

PATH = """Startpoint: {start} (rising edge-triggered flip-flop clocked by clk)
Endpoint: {end} (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: {side}

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk (rise edge)
                            {arrival:.1f}   data arrival time
-------------------------------------------------------------------------
                            {slack:.1f}   slack ({state})

"""

ANNOTATION = "Found {bare} unannotated drivers.\n _14985_/L\nFound {partial} partially unannotated drivers.\n ingest_beat[0]\n  u_tracker/hold4563/A\n"


def paths(side, slacks):
    text = ""
    for index, slack in enumerate(slacks):
        text += PATH.format(start=f"u_merge{index}.head$_DFF_P_", end=f"u_slice{index}/u_bank.d_read[{index}]$_DFF_P_",
                            side=side, arrival=400.0 + index, slack=slack, state="MET" if slack >= 0 else "VIOLATED")
    return text


def corner(out, name, setup=(12.5, 30.0), hold=(40.0, 3.5), bare=11, partial=0, summary=None):
    setup_tns = sum(value for value in setup if value < 0)
    hold_tns = sum(value for value in hold if value < 0)
    (out / f"{name}.summary").write_text(summary if summary is not None else
                                        f"worst slack max {min(setup):.1f}\nworst slack min {min(hold):.1f}\n"
                                        f"tns max {setup_tns:.1f}\ntns min {hold_tns:.1f}\n")
    (out / f"{name}.setup.rpt").write_text(paths("max", setup))
    (out / f"{name}.hold.rpt").write_text(paths("min", hold))
    (out / f"{name}.annotation.rpt").write_text(ANNOTATION.format(bare=bare, partial=partial))
    (out / f"{name}.seconds").write_text("170\n")


CASES = {
    "good": {},
    "setup": {"slow": {"setup": (30.0, -21.4, 5.0)}},
    "hold": {"fast": {"hold": (7.0, -3.2)}},
    "bare": {"slow": {"bare": 1007}},
    "partial": {"fast": {"partial": 3211}},
    "garbled": {"fast": {"summary": "worst slack max 12.5\nworst slack min nan ps\ntns max 0.0\ntns min 0.0\n"}},
    "empty": {"slow": {"summary": ""}},
    "missing": {"fast": None},
}


HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 {cap}
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

# a top net from d0 to the slice's pin a, and the slice's wire from a to b0,
# which couples to the wire of its port y
TOP_SPEF = """*NAME_MAP
*1 n1
*2 d0
*3 u_slice0

*D_NET *1 0.0105
*CONN
*I *2:Y O *D BUFx2_ASAP7_75t_R
*I *3:a I *D ppe_slice
*CAP
1 *2:Y 0.0005
2 *3:a 0.0100
*RES
1 *2:Y *3:a 1000
*END
"""

SLICE_SPEF = """*NAME_MAP
*1 a
*2 b0
*3 y

*PORTS
a I
y O

*D_NET *1 0.051
*CONN
*P a I
*I *2:A I *D BUFx2_ASAP7_75t_R
*CAP
1 a 0.025
2 *1:1 0.025
3 *1:1 y 0.001
4 *2:A 0
*RES
1 a *1:1 1000
2 *1:1 *2:A 1000
*END

*D_NET *3 0.002
*CONN
*I *2:Y O *D BUFx2_ASAP7_75t_R
*P y O
*CAP
1 *2:Y 0.001
2 y 0.001
*RES
1 *2:Y y 10
*END
"""


def spefs(out):
    folder = out / "stitch"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "top.spef").write_text(HEADER.format(design="ppe_top", cap="PF") + TOP_SPEF)
    (folder / "slice.spef").write_text(HEADER.format(design="ppe_slice", cap="PF") + SLICE_SPEF)
    (folder / "slice_in_ff.spef").write_text(HEADER.format(design="ppe_slice", cap="FF") + SLICE_SPEF)
    (folder / "slice_stray_node.spef").write_text(HEADER.format(design="ppe_slice", cap="PF")
                                                  + SLICE_SPEF.replace("2 *1:1 0.025", "2 stray 0.025"))


def main():
    out = Path(sys.argv[1])
    spefs(out)
    for case, changes in CASES.items():
        folder = out / case
        folder.mkdir(parents=True, exist_ok=True)
        for name in ("slow", "fast"):
            if name in changes and changes[name] is None:
                continue
            corner(folder, f"top_{name}", **changes.get(name, {}))


if __name__ == "__main__":
    main()
