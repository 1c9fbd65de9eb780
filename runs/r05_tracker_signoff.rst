Tracker whole sign-off run
==========================

``signoff run signoff/ppe_tracker.toml`` ran whole on the routed tracker of commit
5e6346f (about 12 minutes). Eighteen checks passed, among them slack in both modes at
every corner, clocks, electrical, routing, DRC, LVS, bench, coverage, constraints,
exceptions and the SDC.

::

    PASS  slack        36 of 36 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    ERROR gatesim      10 of 11 items passed
            error final/build: ... ERROR: Cannot add cell `\u_stage.g_macro[0].u_sram.u_macro_clock'
            because a signal with the same name was already created ...
    FAIL  parasitics   0 of 3 items passed
            fail SS: 3 of 24779 loaded nets have no or partial parasitics ...
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=rebuild of ppe_tb does not pass on the RTL
            as Yosys reads it ... register 0x01 stayed at 00000008, waiting for 00000018
    figures: setup_slack_ns=0.034624 hold_slack_ns=0.001047 synth_cells=19416

Diagnosis
---------

The clock stage disconnects each SRAM's clock pin before the tree is built and hangs it
on the register tree afterwards. The net it creates for that pin takes the name of the
SRAM instance plus ``_clock``, which is also the name of an instance in the written
netlist. The netlist reader stops on the clash, so gatesim, equiv, rtl, structure,
crossings, power and ir did not run, and the three nets lost their parasitics. The
slice's whole run earlier in the day showed the same fault on its eight SRAMs. The fix
is a net name that no instance uses, in ``flow/cts.tcl``.

The mutant failure is separate: the rebuild run passes in both simulators but not on
the RTL as the mutant tool reads it, so one construct in the tracker RTL means
different things to the two readers. It is being traced in the tracker's status unit.

``record`` failed because ``runs/signoff.csv`` has no rows yet.

Not run: the top's whole sign-off, and the slice's whole run on its current layout.
