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

ANNOTATION = "Found {bare} unannotated drivers.\n _14985_/L\nFound 2 partially unannotated drivers.\n ingest_beat[0]\n  u_tracker/hold4563/A\n"


def paths(side, slacks):
    text = ""
    for index, slack in enumerate(slacks):
        text += PATH.format(start=f"u_merge{index}.head$_DFF_P_", end=f"u_slice{index}/u_bank.d_read[{index}]$_DFF_P_",
                            side=side, arrival=400.0 + index, slack=slack, state="MET" if slack >= 0 else "VIOLATED")
    return text


def corner(out, name, setup=(12.5, 30.0), hold=(40.0, 3.5), bare=11, summary=None):
    setup_tns = sum(value for value in setup if value < 0)
    hold_tns = sum(value for value in hold if value < 0)
    (out / f"{name}.summary").write_text(summary if summary is not None else
                                        f"worst slack max {min(setup):.1f}\nworst slack min {min(hold):.1f}\n"
                                        f"tns max {setup_tns:.1f}\ntns min {hold_tns:.1f}\n")
    (out / f"{name}.setup.rpt").write_text(paths("max", setup))
    (out / f"{name}.hold.rpt").write_text(paths("min", hold))
    (out / f"{name}.annotation.rpt").write_text(ANNOTATION.format(bare=bare))
    (out / f"{name}.seconds").write_text("170\n")


CASES = {
    "good": {},
    "setup": {"slow": {"setup": (30.0, -21.4, 5.0)}},
    "hold": {"fast": {"hold": (7.0, -3.2)}},
    "bare": {"slow": {"bare": 1007}},
    "garbled": {"fast": {"summary": "worst slack max 12.5\nworst slack min nan ps\ntns max 0.0\ntns min 0.0\n"}},
    "empty": {"slow": {"summary": ""}},
    "missing": {"fast": None},
}


def main():
    out = Path(sys.argv[1])
    for case, changes in CASES.items():
        folder = out / case
        folder.mkdir(parents=True, exist_ok=True)
        for name in ("slow", "fast"):
            if name in changes and changes[name] is None:
                continue
            corner(folder, f"top_{name}", **changes.get(name, {}))


if __name__ == "__main__":
    main()
