==========================
Taiyin-PPE integration
==========================

The engine is delivered as a hardened top (``ppe_top``) that instantiates two
hardened partitions, the stripe tracker (``ppe_tracker``, once) and the
accumulator slice (``ppe_slice``, four times). Both partitions are delivered as
signed-off databases and are reused unchanged in both top revisions.


Revisions
=========

========  ================  ===========================  =========================
Revision  Outline           Channels between partitions  Use
========  ================  ===========================  =========================
base      695.9 x 262.2 um  15 um                        full-chip trial floorplan
narrowed  675.9 x 262.2 um  10 um                        final floorplan
========  ================  ===========================  =========================

The narrowed revision gives a strip 20 um wide, full height, along the east edge to
the buffer manager. The slices move west by 5, 10, 15 and 20 um, and the east
pins move 20 um west in the same order and spacing. The west, north and south pins
and the clock entry keep their exact positions, which a pin comparison of the two
revisions checks. The north and south bus channels stay 15 um tall and the east
channel 10 um wide in both.


Hand-off views
==============

Every view is built by make from a clean checkout and the installed kit, into the
build folder of its level (``build/tracker``, ``build/slice``, ``build/top`` and
``build/top_narrowed`` for the narrowed top). ``make handoff`` builds all of them.
None is kept in the repository.

=======  =========================================================  ======================================================================
View     Files                                                      Content
=======  =========================================================  ======================================================================
GDS      ``final.gds``                                              merged layout, partitions included at the top
LEF      ``ppe_tracker.lef``, ``ppe_slice.lef``, ``ppe_top.lef``    abstract with pins, blockages and supply pins
Liberty  ``ppe_<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``  timing views at the three corners, one corner a file
netlist  ``final.v``                                                routed netlist with the scan chains stitched
SPEF     ``<corner>.spef``                                          parasitics of the routed level, one file a corner
SDC      ``constraints/ppe_<level>_func.sdc``, ``_shift.sdc``       constraints of each mode, as committed, each reading ``ppe_<level>.sdc``
=======  =========================================================  ======================================================================

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF. The SDC of the
partitions and of the top refers to ports and leaf pins only, so it applies to the
hardened views unchanged. The shared part takes its clock reference
(``at_mean_arrival``) from the SDC helpers of the installed sign-off command, which
must be present wherever the SDC is read.


Pins
====

The top's pins sit on three edges. Each group is placed in port order.

=====  =================================================  ================================================================
Edge   Pins                                               Position
=====  =================================================  ================================================================
west   ``ingest_*``, ``survivor_*``                       beside the tracker, facing the flash back end
east   ``result_*``                                       southern part of the edge, beside the east channel, on M4 and M6
south  ``clk``, ``rst_n``                                 southwest corner
south  ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``  within the western 200 um
north  none
=====  =================================================  ================================================================

The full port list, the protocols and the port budgets are given in the
*Taiyin-PPE interface*. The budgets count from the mean clock arrival at the
engine's port registers, and the chip's timing of the neighbours must use the
same reference. They assume that every input is driven by a cell as strong as
``BUFx4_ASAP7_75t_R`` and that every output drives at most 10 fF.


Clocks and resets
=================

``clk`` enters at the southwest corner from the controller's clock spine. Every flop
of the engine is clocked between 480 and 560 ps after ``clk`` at the pin at the slow
corner. ``reg_clk`` enters on the south edge beside the register port and is
asynchronous to ``clk``. The two clocks are not related, and the engine bounds
every crossing between them itself.

Both resets are asynchronous and active low. They must each stay asserted for at
least three cycles of their own clock, and either can be asserted alone.


Power
=====

The engine has one supply (``VDD``) and one ground (``VSS``). The partitions bring
their supply pins out on M6, under the top's M7 straps. The top carries an M8 and
M9 mesh, and the chip connects to it through bumps placed over the mesh. The
bump positions used for the IR analysis are listed in the top's sign-off
configuration, and the chip's bumps must sit at those positions or more densely.

The static drop allowed on each rail is 3%, shared as 1.5% within a partition and
1.5% for the top's grid from the bumps down to the partition supply pins. The drop
in the chip's own distribution ahead of the bumps is outside this budget.


Rules for the neighbours
========================

The flash back end, the buffer manager and firmware must keep the rules of the
*Taiyin-PPE interface* (section Rules for the neighbours). The ones that matter
most at integration are:

* At most 8 chunks open at once, and at most 32 open rows in a write group.
* Survivors only as requested, each answered exactly once, and every outstanding
  survivor read cancelled after a core reset.
* ``result_ready`` may be held low for any time, which stalls ingest behind it.
* ``scan_en`` low in functional operation. Scan shift runs both clocks at 100 MHz.


Estimates
=========

The following figures are not characterized and are marked as estimates wherever
they are used:

* The SRAM macros have a typical-only Liberty model. Their timing is derated by 10%
  at every corner, so all timing on macro paths is an estimate.
* The macro power is assumed at 4 mW a 64x256 macro and 1.5 mW for the 256x32
  macro, so the IR drop results are estimates.
* The outline in the *Taiyin-PPE specification* rests on the synthesized cell
  areas of the first layouts and can still move until RTL freeze. The cell counts of the
  first synthesis are taken before scan insertion.

No level has been signed off yet, and no hand-off view has been built.
