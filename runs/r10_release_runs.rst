Sign-off runs for release 1.0
=============================

``make signoff`` was run from a clean clone of b6fc39b with an empty build folder.
It rebuilt every level to GDS, with layouts byte-identical (same DEF) to those of the
project's own build of the same files, and ran the sign-off command on each level one
after another (the recipe meant to run two at a time ran them in turn; 5fcb3eb mends
it). The clone stood outside the project's folder, so its runs could not compare the
lock, which they report as not applicable.

========================  ======================================================
Step of b6fc39b           Result
========================  ======================================================
layouts                   pass, every level to GDS and the hand-off views
ppe_slice                 SIGNOFF PASS, 27 passed
ppe_tracker               SIGNOFF FAIL: coverage could not compile
ppe_top, base revision    every check passed up to DRC but ir, then stopped
ppe_top, narrowed         not started
========================  ======================================================

Tracker coverage
----------------

The tracker's configuration took its unit bench as a second bench for the first time,
and the coverage build of that bench failed to compile::

    ERROR coverage     1 of 2 items passed
            error run: make exited with 2: Vbench___024root__72.cpp:2834:82: error:
            '__Vfork_2__sync' was not declared in this scope

The simulator split the bench's long initial sequence into functions and declared
the join of the core reset step's fork in one of them and used it in the next. The
step now runs its reset in a process of its own, started by a flag (b505c2e); the
coverage build compiles and the bench passes. The tracker's whole run of b505c2e, on
the same layout, gave SIGNOFF PASS (28 passed).

Static drop of the base top
---------------------------

::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.581 % (at most 1.5), 11.1 mV at rebuffer4614 (278.829, 256.5)

The worst drops were all in the north bus channel, up to 11.1 mV, against 2 to 4 mV in
the south channel. The grid's M8 pairs stood at a 21.6 um pitch from 5.08 um, so the
south channel held one and the north channel's rows, which hold the update bus
register and its repair, were 14 um from the nearest. The pitch is now 20.592 um from
7.08 um, which puts a pair in each bus channel (f4839b9).

=============  ===============  ===============
Static drop    b6fc39b          f4839b9
=============  ===============  ===============
base top       1.581% (VSS)     1.316% (VDD)
narrowed top   not run          1.395%
=============  ===============  ===============

The base top's own registers then came out at 486 to 561 ps at the slow corner on the
flat arrivals, 1 ps past the plan's window; the layout of b6fc39b had them at 497 to
541 ps. The difference is the spread of the top's own tree in this build (75 ps
against 44 ps), which the trim at its root can only centre. It is listed in
``signoff/pending``.

Final runs
----------

The layouts of f4839b9 were built in the project's build folder with
``make top-final narrow-final``; the partitions' layouts are unchanged. Each top was
then signed off whole with ``--record``, the two side by side at 6 cores each, and the
project's own checks were run on the same layouts. The narrowed top gave SIGNOFF
PASS (30 passed). The base top's first run failed levels alone, because it started
while the tracker's run of b505c2e was still writing its report folder; its second
whole run gave SIGNOFF PASS (29 passed). Figures are in the README and in
``signoff_excerpts.rst``.

What was not run
----------------

``make signoff`` was not run again from a clean clone after b505c2e and f4839b9; the
whole runs after it were made one level at a time in the project's folder, on
layouts that the signatures show to be built from the committed files. ``signoff run
--release`` was started for the slice and stopped when three whole runs side by side
left the machine with 7 GB of free memory.
