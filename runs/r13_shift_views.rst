Shift-mode constraints and the views read back
===============================================

On the layouts of 5e157d5 ``make handoff`` and ``make handoff-check`` passed, but
each top's shift-mode session of the read-back left 2,225 endpoints unconstrained at
every corner, and the check only noted them::

    PASS  views/top/partitions/slow/shift: ... 2225 endpoints unconstrained in shift
          mode behind clock gates, not judged here; ...

The endpoints were the top's own registers behind its seven clock gates (546, 545
and 544 in the three merge stages, 300 in ``u_distribute``) and the result and
release ports that they launch. The partitions' views were not affected.

Cause
-----

The shift-mode SDC of every level held the ``scan_en`` port at 1 by case analysis,
and ``scan_en`` reaches the ``SE`` pin of every scan flop, the ``SE`` (test enable)
pin of every clock gate and, at the top, the partitions' ``scan_en`` pins, through
buffers only. The kit's ``ICGx1_ASAP7_75t_R`` has three ``CLK`` to ``GCLK`` arcs:
one for both edges with no condition, one for the falling edge under ``ENA +
!ENA*SE`` and one for the falling edge under ``!ENA*!SE``. OpenSTA treats the
unconditional arc as the default and disables it wherever another arc's condition
holds, so with ``SE`` at 1 only the falling edge of ``clk`` reaches ``GCLK``.

A case of one gate and one scan flop in ``sta`` 3.1.0 with the kit's slow Liberty
shows it (``report_edges -from u_icg/CLK -to u_icg/GCLK`` with ``SE`` held at 1)::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.50:15.35
      v -> v 14.65:15.34
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 14.65:15.34
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.40:15.08

The flop then reports no clock, and ``check_setup`` counts its endpoints as
unconstrained. A 1 on ``ENA`` does the same, and a 0 on ``SE`` does not. The case
was run beside the project and is not kept in it. The sign-off command reads its own
copy of the kit's sequential Liberty, in which the ``ENA + !ENA*SE`` arc has no
condition, so its runs timed these registers all along, while a session on the kit's
own Liberty, such as the read-back or a chip integrator's, did not.

Fix
---

The shift-mode SDC of the slice, the tracker and the top now holds ``scan_en`` at 1
on the ``SE`` pin of every edge-triggered register (``all_registers``), and leaves
the port, the clock gates' ``SE`` pins and the partitions' ``scan_en`` pins free. No
constant reaches a gate, so ``clk`` passes every gate and each scan flop is timed on
its ``SI`` input as before. The ``scan_en`` tree is now timed in shift, to the gates'
``SE`` pins as clock-gating checks and to the partitions' pins, and the gates' ``ENA``
pins are timed too, which is pessimistic in shift.

With ``scan_en`` timed, the sign-off command's sdc check failed the top's budget of
0 ps on it in shift (``scan_en: [0, 0] ns against the mean clock arrival at SS (max
above 0)``), since it takes no budget of 0 against the mean on a timed input. The
top's shift-mode SDC now gives ``scan_en`` the scan ports' 3,000 ps of the shift
period. The functional and flow SDC are unchanged.

``make handoff-check`` now fails a session of either mode that leaves an endpoint
unconstrained. Judged again on the sessions of the old SDC (``check_views.py
--reports``), it failed the six shift sessions of the two tops::

    FAIL  views/top/partitions/slow/shift: check_setup: Warning: There are 2225
          unconstrained endpoints. /   result_beat[0] /   result_beat[1]
    17 passed, 6 failed

Results
-------

Unconstrained endpoints in the read-back (``check_setup`` of each session):

=====================================  ==========  =========
Sessions                               Old SDC     New SDC
=====================================  ==========  =========
base top, shift, slow/typical/fast     2,225 each  0
narrowed top, shift, slow/typical/fast 2,225 each  0
both tops, func, and own views         0           0
``make handoff-check``                 23 passed   23 passed
=====================================  ==========  =========

The read-back's worst shift slack of the base top at the slow corner went from 387.7
to 396.3 ps (setup) and from 55.7 to 42.7 ps (hold, now equal to the functional
mode's, since the registers behind the gates are timed). These are reported, not
judged.

Sign-off command, ``--only sdc,constrained,exceptions,slack``, worst slack in ns:

============  =====================  =====================  ==========================
Level         Old SDC                New SDC                Moved
============  =====================  =====================  ==========================
slice         4 passed               4 passed               timed endpoints 36,702 to
                                                            36,718 (the 16 gates' SE)
tracker       4 passed               4 passed               shift setup at FF 0.628 to
                                                            0.560; endpoints 23,310 to
                                                            23,568
base top      4 passed               4 passed (3,000 ps)    endpoints 13,676 to 13,688
narrowed top  4 passed               sdc failed (scan_en)   endpoints 13,676 to 13,688
============  =====================  =====================  ==========================

Every other figure (setup and hold slack of both modes at SS, TT and FF, exceptions,
max delays) is the same before and after. The tracker's new worst shift path at FF
runs from ``scan_en`` to the ``reg_clk`` gate ``u_regport.u_read_gate.u_icg``,
under the clock crossing bound of 1,000 ps, and was not timed before. Both tops
failed the sdc check on ``scan_en`` with its budget of 0 ps. The base top passed
all four checks once ``scan_en`` took 3,000 ps in shift, with the same slack as
before. The narrowed top's run with that budget had not ended when this record was
written.

Commands
--------

The layouts and views were those of the build of 5e157d5. Every layout stage hashes
all of a level's SDC files, the mode files included, although the flow reads only
the flow SDC, so ``make handoff`` was given ``-o`` on each level's ``final.gds`` and
LEF to copy the views without rebuilding them::

    make handoff PNR_THREADS=3 -o build/slice/final.gds -o build/tracker/final.gds \
      -o build/top/final.gds -o build/narrow/final.gds    # old SDC; wrote the tops' views
    make handoff-check HANDOFF_JOBS=3
    make handoff -o build/slice/final.gds ... -o build/slice/ppe_slice.lef ...   # new SDC
    make handoff-check HANDOFF_JOBS=3
    signoff run signoff/ppe_top.toml --only sdc,constrained,exceptions,slack --out build/so_new_top -j 3

and the same sign-off command for ``ppe_slice``, ``ppe_tracker`` and
``ppe_top_narrowed``, once from a work tree of 5e157d5 (``so_base_*``) and once from
the new SDC (``so_new_*``). ``HANDOFF_JOBS`` (default 4) sets how many read-back
sessions run side by side.

Not checked
-----------

The whole sign-off runs, ``make signoff`` and ``make scan`` were not run. The slice
and the tracker keep their ``scan_en`` budgets of 400 and 200 ps in shift, which the
top's 3,000 ps exceeds. The top's own shift timing covers their ``scan_en`` pins
through the setup arcs of their views, but their own sign-off assumes the shorter
budget.
