==========================
Taiyin-PPE integration
==========================

The engine is delivered as a hardened top (``ppe_top``) that instantiates two
hardened partitions, the stripe tracker (``ppe_tracker``, once) and the
accumulator slice (``ppe_slice``, four times). Both partitions are delivered as
signed-off databases and are reused unchanged in both top revisions.


Revisions
=========

========  =======  =======================  ===========================  =========================
Revision  Level    Outline                  Channels between partitions  Use
========  =======  =======================  ===========================  =========================
base      top      about 696 x 262.2 um     15 um                        full-chip trial floorplan
narrowed  narrow   20 um narrower           10 um                        final floorplan
========  =======  =======================  ===========================  =========================

The narrowed revision gives a strip 20 um wide, full height, along the east edge to
the buffer manager. It is laid out as a level of its own (``narrow``) from the same
netlist as the base. The slices move west by 5.040, 10.080, 14.976 and 20.016 um,
which are multiples of the 144 nm grid that holds both the M3 and the M5 track
pitch, and the die narrows by exactly 20 um. The base's east channel is 9.984 um
wide so that the narrowed one is exactly 10 um. The north and south bus channels
keep their height in both.

Every pin of the narrowed top is placed from the base's floorplan, through the pin
table ``build/narrow/base_pins.tsv`` that ``scripts/pins/pins.py`` writes, and the
east pins are moved 20 um west in the same order and spacing. The west and south
pins and the clock entry keep their exact positions. Two checks compare the
revisions:

* ``make check-pins`` fails unless the die narrows by exactly 20 um at the same
  height, both revisions have the same pins, the west and south pins keep their
  layer and shape, and the east pins move with the edge.
* ``make check-channels`` compares the track capacity of each narrowed channel, less
  the tracks under power straps, with the nets that cross that channel in the base's
  routed layout, per layer and direction. Capacity and demand are counted as in
  *Global Routing* (section Routing Capacity, Demand, and Congestion).


Hand-off views
==============

Every view is built by make from a clean checkout and the installed kit, into the
build folder of its level (``build/slice``, ``build/tracker``, ``build/top`` and
``build/narrow``). ``make handoff`` copies the views of each level into
``build/handoff/LEVEL``, each file named after the level's module, so the narrowed
top's files are also ``ppe_top.*``. None is kept in the repository.

=======  ==========================================================  =====================================================================
View     Files                                                       Content
=======  ==========================================================  =====================================================================
GDS      ``ppe_<module>.gds``                                        merged layout, partitions included at the top
netlist  ``ppe_<module>.v``                                          routed netlist with the scan chains stitched
DEF      ``ppe_<module>.def``                                        routed layout with fill
SPEF     ``ppe_<module>.spef``                                       parasitics extracted after the routed repair
SDC      ``ppe_<module>.sdc``, ``_func.sdc``, ``_shift.sdc``         constraints as committed, each mode's file reading the shared one
LEF      ``ppe_tracker.lef``, ``ppe_slice.lef``                      partitions only, abstract with pins, blockages and supply pins
Liberty  ``ppe_<module>_slow.lib``, ``_typical.lib``, ``_fast.lib``  partitions only, timing views at the three corners, one corner a file
=======  ==========================================================  =====================================================================

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF. The SDC of the
partitions and of the top refers to ports and leaf pins only, so it applies to the
hardened views unchanged. The shared part takes its clock reference
(``at_mean_arrival``) from the SDC helpers of the installed sign-off command, which
must be present wherever the SDC is read.

Each level passes through the same stages, each a make target of its own
(``LEVEL-tree``, ``LEVEL-eco`` and so on).

==========  ====================================  ==================================================================
Stage       Corners                               Work
==========  ====================================  ==================================================================
tree        slow, nominal delays                  clock tree built and tuned to its window
cts         slow and fast                         timing repair after the tree
route       slow and fast                         routing
eco         slow and fast                         repair on the routed design, then extraction
final                                             fill, GDS merge
abstract    one corner a session                  a partition's LEF, Liberty and measured insertion, from its routed database
==========  ====================================  ==================================================================

The routed repair keeps 10 ps of hold margin at every level, and a setup margin of
5 ps in the partitions and 20 ps at the top, which leaves room for the sign-off
extraction and for the levels timed together.

``make signoff`` rebuilds what is out of date at every level and the hand-off views,
runs the sign-off command on the slice, the tracker and both top revisions, and then
the project's own checks (clock window, floorplan, pins, port buffers, flat timing of
both tops, channels, scan shift and four-state reset). Every step runs even when an
earlier one fails, and each leaves its log and result in ``build/release``.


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
corner, centered on 520 ps. ``reg_clk`` enters on the south edge beside the register
port and is asynchronous to ``clk``. The two clocks are not related, and the engine
bounds every crossing between them itself.

Each partition's views come with its measured clock insertion at each corner
(``build/LEVEL/ppe_LEVEL_CORNER.insertion``, earliest and latest register arrival
after its clock pin). The top pads each partition's clock tap until the pin arrival
plus the slow corner's insertion centers on 520 ps. A partition rebuilt with another
insertion therefore needs the top's tree stage again, which make reruns whenever
these files change.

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
