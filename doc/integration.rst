==========================
Taiyin-PPE integration
==========================

The engine is delivered as one hardened block, ``ppe_top``, in the ASAP7 kit. It
holds the stripe tracker (``u_tracker``) at its west end and four accumulator
slices (``u_slice0`` to ``u_slice3``) running east, each a hardened partition that
is reused unchanged in both revisions of the top. The engine has one supply
(``VDD``), one ground (``VSS``), a core clock (``clk``, 1.0 GHz) and an
asynchronous register port clock (``reg_clk``, 200 MHz). Its ports, protocols,
registers and port budgets are given in the *Taiyin-PPE interface*.

Each figure names the run that gave it. The layouts handed off are those that
``make signoff`` of commit 708340b built from a clean checkout. The partitions' DEF
is the same from 0493421 on, and the narrowed top's from f4839b9 on.


Revisions and outline
=====================

The base revision goes into the full-chip trial floorplan and the narrowed
revision into the final one. The narrowed revision gives back a strip 20 um wide,
full height, along the east edge. It is laid out from the same netlist as the
base, with 10 um channels between the partitions instead of 15 um.

========  ==========  =================  ========  ================================
Revision  Level       Die (um)           Channels  Source
========  ==========  =================  ========  ================================
base      ``top``     699.996 x 262.152  15 um     hand-off LEF, layouts of 708340b
narrowed  ``narrow``  679.996 x 262.152  10 um     hand-off LEF, layouts of 708340b
========  ==========  =================  ========  ================================

The die height is the 232.2 um of the partitions between two bus channels of
14.976 um. The partitions' outlines are fixed with the RTL freeze and are the same
in both revisions.

===============  ===============  =======================================
Partition        Outline (um)     Macros
===============  ===============  =======================================
``ppe_tracker``  56.376 x 232.2   2 fakeram7_64x256 and 1 fakeram7_256x32
``ppe_slice``    142.236 x 232.2  8 fakeram7_64x256
===============  ===============  =======================================

In the narrowed revision the tracker keeps its place and the slices move west by
5.040, 10.080, 14.976 and 20.016 um. The partition origins of both revisions are
in the hand-off DEF of each top.


Pins
====

Every pin of the top lies on the west, south or east edge. West pins are on M4,
east pins on M4 and M6 and south pins on M5. Each group is placed in port order.

=====  =================================================  =====  =================================================
Edge   Pins                                               Count  Position
=====  =================================================  =====  =================================================
west   ``ingest_*``, ``survivor_*``                       327    beside the tracker, facing the flash back end
south  ``clk``, ``rst_n``                                 128    southwest corner
south  ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``         within the western 200 um
east   ``result_*``                                       276    along the east channel, facing the buffer manager
north  none
=====  =================================================  =====  =================================================

Every signal port meets a buffer of the top's own (``port_buffer_*``, a
``BUFx6f_ASAP7_75t_SL``) at the free site nearest its pin, so the chip sees that
buffer's input capacitance and drive at every port, in both revisions. The west
ports' buffers stand in a strip of rows 3.024 um wide between the edge and the
tracker. ``clk`` and ``scan_en`` are the exceptions: ``clk`` enters the clock trunk
and the top's tree directly, and ``scan_en`` enters its own buffer tree.

The counts are those of the pin comparison of the two revisions' hand-off DEF at
708340b (``scripts/pins/pins.py compare``, the command of ``make check-pins``), the
south count covering both south groups. The exact shape of every pin is in the LEF
and DEF of each revision, and ``python3 scripts/pins/pins.py table LAYOUT.def
OUT.tsv`` lists them by edge.

The narrowed revision keeps every west and south pin at exactly the same position,
layer and shape, so the clock entry, the resets, the register port, scan and the
flash back end's ports do not move. The east pins move 20.000 um west with the
edge, in the same order and spacing. ``make check-pins`` fails unless the die
narrows by exactly 20 um at the same height, both revisions have the same pins,
the west and south pins are unchanged and the east pins move with the edge.


Clocks
======

``clk`` enters on M5 at the southwest corner of the south edge, between x = 3.984
and 4.008 um in both revisions (hand-off LEF, layouts of 708340b). A trunk in the
south channel carries it to each partition's clock pin, and a tree of its own serves
the top's registers. ``reg_clk`` enters on M5 on the south edge beside the register
port, between x = 18.336 and 18.360 um, and runs to the tracker, where it clocks
only the register port and scan chain 4.

Reference clock
---------------

Every port budget counts from the mean arrival of the port's clock at the engine's
registers, not from the clock pin. The SDC takes this reference with
``at_mean_arrival``, which uses the register whose arrival is nearest the mean as
the reference pin. The engine's insertion therefore cancels out of the port
budgets, and the chip must clock the registers of the neighbours on the ingest,
survivor and result streams with the same latency, which is the chip's arrival at
the engine's ``clk`` pin plus the mean arrival below. The register port is timed
the same way against ``reg_clk``.

The top's Liberty views carry the engine's clock tree as clock tree path arcs at
``clk`` and ``reg_clk``, so a chip timing run with propagated clocks sees the
engine's insertion.

Insertion and skew
------------------

The limits are 600 ps of insertion and 100 ps of skew across every register of
every level. The plan puts every register between 480 and 560 ps after the ``clk``
pin at the slow corner, centred on 520 ps. The table gives the earliest and latest
register arrival of the whole engine after the ``clk`` pin, and the mean arrival that
the port budgets count from, without derates. The slow and fast figures come from the
flat timing of each top with every level's netlist and extraction in place and a
``BUFx4_ASAP7_75t_R`` driving ``clk`` (``make flat-timing`` and ``make check-clock``,
layouts of 708340b). The typical figures come from the view stage, which measures
the top's arrival at each partition pin plus that partition's own insertion with an
ideal edge at ``clk`` (``ppe_top_typical.insertion`` of the hand-off), and come out
about 20 ps earlier for that reason.

=======  ==============  ==============  ====================  ======
Corner   Base (ps)       Narrowed (ps)   Mean, base/narrowed   Skew
=======  ==============  ==============  ====================  ======
slow     483 to 558      490 to 555      522.6 / 522.7         75, 65
typical  342.5 to 413.4  340.2 to 409.1  not measured
fast     282 to 368      278 to 363      321.2 / 319.1         86, 86
=======  ==============  ==============  ====================  ======

Every register of both tops lies inside the plan's window at the slow corner; the
base top's own registers are clocked 483 to 554 ps and the narrowed top's 490 to
551 ps. ``reg_clk``
reaches its 77 registers in the tracker within 115 ps at the slow corner and 72 ps at
the fast corner.

The corners are SS at 0.63 V and 100 C (slow), TT at 0.70 V and 25 C (typical) and
FF at 0.77 V and 0 C (fast), with 5% on-chip variation.


Port timing
===========

The budgets, each the delay outside the engine counted from the reference above,
are given in the *Taiyin-PPE interface* (section Port timing). They assume that
every input is driven by a cell as strong as ``BUFx4_ASAP7_75t_R`` and that every
output drives at most 10 fF. ``clk`` and ``reg_clk`` are unrelated. No path of the
chip may start on one and end on the other at the engine's ports, and the engine
bounds every crossing between them inside.


Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and asserted
asynchronously. Each is taken into its domain through a two-flop synchronizer and
must stay low for at least three cycles of its own clock. Either can be asserted
alone. The engine's SDC bounds each to one cycle of its clock (1,000 ps and 5,000
ps) on the way to its synchronizer and drops its hold check, and the top's Liberty
view has a setup check at each and no hold check.

====================================  ===================================================================================================================================================================================
Event                                 Outcome
====================================  ===================================================================================================================================================================================
``rst_n`` alone, core traffic         streams stop, chunks in flight and results not yet transferred are lost, the registers return to their reset values, and every accumulator and the status memory are cleared (INIT)
``rst_n`` alone, outputs              ``ingest_ready``, ``survivor_valid`` and ``result_valid`` stay low from the reset until INIT ends
``rst_n`` alone, register access      one already executed completes with its data, one not yet executed runs after INIT against the reset values
``reg_rst_n`` alone, register access  ``reg_ack`` falls at the first ``reg_clk`` edge with ``reg_rst_n`` low, the access in flight is never acknowledged, and a write in flight may or may not take effect
``reg_rst_n`` alone, core traffic     goes on unchanged, and the registers keep their values
====================================  ===================================================================================================================================================================================

The core reset reaches every partition in the same cycle, at most seven ``clk``
edges after ``rst_n`` falls, and is released the same way. A reset of either domain
alone never completes a register access with wrong data.

After a core reset the flash back end must cancel every survivor read that is still
outstanding before it sends a new survivor, because the engine keeps no record of
the requests it made before the reset.


Power
=====

The static drop allowed on each rail is 3% of the 0.70 V supply, shared as 1.5%
within a partition and 1.5% for the top's grid from its M9 straps down to the
partitions' supply pins. The drop in the chip's own distribution ahead of the M9
straps is outside this budget.

=========  ======  =================================================================================
Level      Layer   Straps
=========  ======  =================================================================================
partition  M1, M2  rails on the cell rows
partition  M5      0.12 um wide, 5.4 um pitch
partition  M6      0.288 um wide, 5.4 um pitch, to the partition edge, the partition's supply pins
top        M1, M2  rails on the rows in the channels
top        M7      0.544 um wide, 10.8 um pitch, over the partitions' M6 pins
top        M8      1.6 um wide, VDD and VSS 1.2 um apart, 20.592 um pitch from y = 7.08 um, a pair in each bus channel
top        M9      1.6 um wide, VDD and VSS 1.2 um apart, 21.6 um pitch, the top's supply pins
=========  ======  =================================================================================

M8 runs east and west and M9 north and south. The top's LEF blocks M1 to M9 over
the whole outline, so the chip's M8 and M9 do not cross the engine. The chip
connects to the engine on its M9 straps, which are the ``VDD`` and ``VSS`` pins of
the top's LEF, and must reach every one of them. The sign-off IR analysis holds
every M9 strap at the supply along its whole length, so the top's figure below
holds only where the chip's own drop along each strap is small.

============  =====================  ===================================
Level         Static drop (of 1.5%)  Source
============  =====================  ===================================
slice         0.65%                  sign-off ir at 708340b
tracker       0.50%                  sign-off ir at 708340b
base top      1.32%                  sign-off ir of the base top at 708340b
narrowed top  1.39%                  sign-off ir of the narrowed top at 708340b
============  =====================  ===================================

These figures are estimates, because the macro power is the specification's
assumption of 4 mW a 64x256 macro and 1.5 mW for the 256x32 macro.


Scan
====

The engine has 25 scan chains and one ``scan_en``, which is also the test enable of
every clock gate and must be low in functional operation. Shift runs both clocks at
100 MHz. Chain 4 is clocked by ``reg_clk`` and every other chain by ``clk``. The
budgets outside the engine are 300 ps in the functional mode and 3,000 ps in shift,
and ``scan_en`` also takes 3,000 ps in shift.

===========  =======  ==========================  =============================================
Bits         Level    Flops a chain               Source
===========  =======  ==========================  =============================================
``[3:0]``    tracker  1,286, 1,287, 1,286, 1,287  place stage of the tracker, layout of 0493421
``[4]``      tracker  77, on ``reg_clk``          place stage of the tracker, layout of 0493421
``[8:5]``    slice 0  1,990, 1,991, 1,991, 1,991  place stage of the slice, layout of 0493421
``[12:9]``   slice 1  as slice 0
``[16:13]``  slice 2  as slice 0
``[20:17]``  slice 3  as slice 0
``[24:21]``  top      603, 604, 604, 604          place stage of the top, layouts of 708340b
===========  =======  ==========================  =============================================

``make scan`` shifts a pattern through every chain of the routed netlists.

The shift-mode SDC of every level holds ``scan_en`` at 1 on the ``SE`` pin of each
scan flop, not at the port, so the clock gates' test enables stay free. The kit's
clock gates (``ICGx*_ASAP7``) have a ``CLK`` to ``GCLK`` arc for both edges with no
condition, and beside it an arc for the falling edge alone under the condition
``ENA + !ENA*SE``. OpenSTA treats the unconditional arc as the default and disables
it as constant wherever the condition of another arc between the same pins holds. A
constant 1 on ``SE`` or ``ENA`` therefore lets only the falling edge of ``clk``
through the gate, and every register behind it is left without a clock. With the
flops held instead, the clock passes every gate, each scan flop is timed on its
``SI`` input, and ``scan_en`` is timed from its port to the gates' ``SE`` pins as a
clock-gating check and to the partitions' ``scan_en`` pins. The gates' ``ENA`` pins
are timed as well, which is pessimistic in shift, since ``scan_en`` opens every gate
then. A chip-level session that reads the engine's netlist in shift must hold scan
enable in the same way, and not at a port ahead of the gates.


Hand-off views
==============

``make handoff`` copies the views of every level into ``build/handoff/LEVEL``
(``slice``, ``tracker``, ``top`` for the base and ``narrow`` for the narrowed top),
each file named after its module, and writes ``build/handoff/MANIFEST.tsv``. The
manifest lists every file with its SHA-256, level, view, corner or mode, the build
file it was copied from and the commit of the work tree, marked ``-dirty`` when the
tree held changes. None of these files is kept in the repository.

=========  =========================================  =========================================================================
View       Files                                      Content
=========  =========================================  =========================================================================
GDS        ``MODULE.gds``                             merged layout, partitions included at the top
LEF        ``MODULE.lef``                             abstract with pins, supply pins and a blockage on every occupied layer
Liberty    ``MODULE_slow.lib`` and so on              timing model, one corner a file, with the clock tree path arcs
insertion  ``MODULE_slow.insertion`` and so on        earliest and latest register arrival after ``clk`` at that corner
netlist    ``MODULE.v``                               routed netlist with the scan chains stitched
DEF        ``MODULE.def``                             routed layout with fill
database   ``MODULE.odb``                             the router's own database of the routed layout (DEF is the portable form)
SPEF       ``MODULE.spef``                            parasitics extracted after the routed repair, for every corner
SDC        ``MODULE_func.sdc``, ``MODULE_shift.sdc``  one file a mode, each reading the shared ``MODULE.sdc``
=========  =========================================  =========================================================================

The kit's extraction rules hold one model, a single RC set with no corner or
temperature variant, so one extraction serves the slow, typical and fast corners,
and the manifest lists the SPEF against all three. The Liberty views are written
from the routed database with its extracted parasitics and propagated clocks, and
from the constraints without port drivers. They leave out timing exceptions given
with ``-through`` or ``-to``, so the top's model lacks the top's own bound on
``reg_rst_n`` up to the tracker, and the view stage warns that the model may be
tight there. The
SDC refers to ports and leaf pins only. Its shared file takes its clock reference
(``at_mean_arrival``) from the SDC helpers of the installed sign-off command, which
must be present wherever the SDC is read.

``make handoff-check`` reads the hand-off back and fails on any problem:

* Both tops' routed netlists with their SPEF and the partitions' LEF and Liberty, at
  each corner and in each mode, in OpenROAD. Every instance is linked to a timing
  view except fill and tap cells, every partition pin has its arcs, the pins of each
  LEF and Liberty agree, only unloaded drivers lack parasitics, ``check_setup``
  reports nothing in either mode (an unconstrained endpoint fails the session), and
  ``report_checks`` finds a setup and a hold path. An input without setup and hold
  arcs passes only where its level's own SDC bounds it with ``set_max_delay`` and
  drops its hold check.
* Each top's own LEF and Liberty around a one-instance wrapper that is generated at
  run time, since the project holds no chip netlist, with the same judgement.
* Each GDS against its LEF. The top cell's extent is the LEF size, every LEF pin
  shape is covered on its layer, every pin is labelled on its layer, and no label
  names a pin that the LEF lacks.
* The manifest against the files, and each file against the build file it was
  copied from.

Slack is reported by these sessions and not judged there. Timing is judged by the
sign-off runs and ``make flat-timing``.


Open items
==========

* Five or more chunks at distinct beats with updates in one bank take less than one
  beat a cycle (677 per 1,000 in the bench's contention run, never below 500; see
  the specification, Bank pipeline).
* The SRAM macros have a typical-only Liberty model derated by 10% at every corner,
  so all timing on macro paths is an estimate.
