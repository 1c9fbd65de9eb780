Spare cells and the STALL_COUNT ECO
===================================

Release 1.2 lays out every level again with spare cells in its base layers, from
release 1.1's RTL, and then adds the STALL_COUNT register to the tracker as a late
functional change on that base. This record covers the spare plan, the base layers,
the change and its ECO, and ``make signoff --record`` of 2f424ec from a clean
checkout. The run records *Release 1.1: timed endpoints and setup repair* and *Hold
buffers of the slice and the kit's delay cells* cover the two flow changes that came
with it (the scan chains keep their last flop, ff5627f, and the delay cells stay
barred, 182f203).

Spare plan
----------

``scripts/spares/plan.py`` derives each level's plan from release 1.1's routed
netlist (a build of 60862c9 whose four final DEF files have the sums of that release's
record). The plans are ``flow/LEVEL/spares.tcl``, and ``doc/spec.rst`` (Spare cells)
gives the derivation. Placed in 2f424ec's build:

===========  ========  =====================================================  ====  ==========  =========
Level        Clusters  Cells of each kind (flop, INV, BUF, NAND2, NOR2,        Ties  Spare area  Of cell
                       AOI21, AOI22, OAI21, OAI22, XOR2, XNOR2)                      (um2)       area
===========  ========  =====================================================  ====  ==========  =========
slice        27        81, 81, 27, 27, 27, 108, 108, 108, 81, 27, 27          162   108.25      2.09%
tracker      20        60, 60, 40, 40, 20, 80, 80, 60, 60, 20, 20             120   81.07       2.07%
each top     10        20, 20, 50, 10, 10, 70, 70, 10, 10, 10, 10             70    40.82       2.1%
===========  ========  =====================================================  ====  ==========  =========

The tie cells (TIELOx1, 0.044 um2) are counted in the spare area. The cell area is
the sign-off figure of this run (tops: base revision).

A first plan counted cells rather than two-input gates. It gave the tracker 21
clusters with 105 flops, 105 buffers and 21 OAI22, and the patch below maps to 35
OAI22 and 32 OAI21 (the OR-AND kinds held 42 in all), so it could not be held even
with stand-ins. Counting each cell as the two-input gates it holds follows the
netlist's logic more closely (the AND-OR and OR-AND cells are most of it, and a cell
such as AO332 holds seven), and gives 20 clusters of 27 cells with 120 OR-AND spares.

Every spare input is tied low and every output is open. The slice with the spares in
passed size, structure, equiv, rtl, crossings, placement, slack, electrical and
constrained before the whole run (``signoff run --only``, 23:09), and the base top
size, structure, equiv, placement, slack, electrical and clocks (23:19).

Base layers
-----------

The base layers are the levels built from the RTL in ``rtl/``, which is release
1.1's; the tracker's base is in ``build/tracker_base``. Their SHA-256 sums, from the
build of ``make signoff`` of 2f424ec:

================================  ================================================================
File                              SHA-256
================================  ================================================================
``tracker_base/final.def``        ``f6582c40d359990cec3f623ad0736477b9be84d3e9fcd6b1aa3bc1930d09339f``
``tracker_base/final.gds``        ``07f9399ceb8380b1af366a0967020125214612cb264350a1edb69077f215f110``
``slice/final.def``               ``f36f276c55e1d27871e04f272e23125853ea7386665e1aa5f7f6b6e98079497a``
``slice/final.gds``               ``5298aafe41f2b140bcb935a75c7668a1a1ca9e8bf508470df3aaab6d7530b63f``
================================  ================================================================

The tops' DEF sums are given under *Sign-off* below, since their GDS holds the
patched tracker.

The change, after the RTL freeze
--------------------------------

RTL freeze stands at 4fd5d0b. STALL_COUNT changes the register map, so it is made as
an ECO: ``rtl/``, ``tb/``, ``tests/`` and ``model/`` stay as they are, and the change to
them is one patch, ``eco/stall_count.patch``, which ``make eco-sources`` applies to a copy
in ``build/eco/src`` and fails on any offset or fuzz. Reason for the change: firmware
needs to see what bank conflicts and the listed row-interleave limit cost on its own
traffic (``signoff/pending``, throughput/row_interleave). The patch registers the
stall and the clear, counts in a 32-bit saturating register read at 0x09, and stops
0x09 from flagging BAD_MARK. It adds to the bench and the tracker's unit bench as
``doc/interface.rst`` (STALL_COUNT) describes; no run, check or assertion of ``tb/`` or
``tests/`` was removed.

``make eco-bench`` (model tests, the tracker bench with the saturation step, the
twelve top runs, four-state) passed on the patched copy. Synthesis of the patched RTL
gives 19,481 cells and 5,257 registers against the base's 19,046 and 5,223.

The ECO
-------

The patch to the layout is ``eco/stall_count_patch.sv``: the added logic in terms of
the base netlist's registers and ports, 34 registers and about 300 gates. Address 0x09
reaches the base decode as a read, so that a write there changes nothing there, and
the read data flops take the count. Sign-off proves the final netlist against the
patched RTL's synthesis (equiv) and against the patched RTL (rtl).

On spare cells alone, routed in the metal and via layers, the patch did not close.
Four attempts were made, each on the reason the one before missed. The first three
were judged on earlier base builds of this work, and the last on 2f424ec's base:

=====================================================================  ===================  ============================
Attempt                                                                Worst setup, SS      Limit seen
=====================================================================  ===================  ============================
patch mapped for area, each cell on the nearest spare of its kind      -3.44 ns (flow)      14 levels on the clear's decode, hops of 300 to 740 ps
moves and swaps among spares that shorten the wires; patch for 600 ps  -1.79 ns (flow)      clear decode across clusters
clear registered; spare buffers in each far cluster of a wide net      -1.76 ns (flow)      address remap ahead of the base's read mux
write held low for 0x09 instead of the address remap                   -1.34 ns (sign-off)  nets up to 253 um from single-drive spares
=====================================================================  ===================  ============================

The last takes 382 of the tracker's 540 spares (all 40 buffers, 60 inverters, 40
NAND2, 20 NOR2, 60 OAI21, 70 AOI21), 97 of them as stand-ins for a kind that ran
short, over nearly every cluster. Its wires total 18.2 mm half-perimeter, and 232
endpoints miss at the slow corner. ``signoff run signoff/ppe_tracker_metal.toml --only
frozen,slack`` on it: frozen passed with base_layers kept (cells_added 0, cells_moved
0, nets_rerouted 1,837), slack failed (setup -1.339 ns, ``spare_04_SDFHx1_1/QN`` to
``spare_08_SDFHx1_0/D``). The miss stays in ``signoff/pending`` (eco/metal_only).

The release takes the fallback: the patch's 34 registers on spare flops, which are
on the clock tree and the chains already, and its 308 gates as new cells placed among
the locked base cells, with fill taken out and placed again and the patch alone
repaired on the routed extraction (``make tracker-eco``). In the build of ``make
signoff`` of 2f424ec the ECO stage ran in 8 s, and mapping the patch onto the spare
kinds took one round of synthesis. Its wires total 6.6 mm half-perimeter, the longest
net 67 um. The frozen check of the tracker's sign-off run, with ports, pins, pin
order, outline, clock tree and placement kept:

=============  =====
Figure         Value
=============  =====
cells_added    313
cells_removed  0
cells_resized  0
cells_moved    0
nets_rerouted  444
=============  =====

The 313 added cells are the 308 gates, two buffers of the electrical repair and three hold buffers; the repair also resized 21 of the patch's own cells. Fill is not counted. Routing
by layer against the base, from ``scripts/eco/layers.py`` on the same build (444 nets
changed):

=====  ==========  ==========  =======  =====  =======  =======  ======
Layer  Base (um)   Final (um)  Change   Via    Base     Final    Change
=====  ==========  ==========  =======  =====  =======  =======  ======
M2     32,015      32,399      +384     V12    87,634   88,575   +941
M3     75,037      76,321      +1,283   V23    112,012  113,263  +1,251
M4     45,269      46,181      +912     V34    48,573   49,569   +996
M5     73,835      76,836      +3,001   V45    20,270   21,045   +775
M6     25,354      26,008      +655     V56    16,080   16,548   +468
=====  ==========  ==========  =======  =====  =======  =======  ======

Every layer that carries signals changed, as expected where new cells are placed.

``runs/tracker_eco.png`` (``make tracker-eco-picture``) draws the patched tracker: the
new cells in red, the spare flops taken in cyan, unused spares in dark blue and the
patch's wires in yellow.

Sign-off of 2f424ec
-------------------

``make signoff`` from a clean checkout of 2f424ec with an empty build folder, at 6
cores a run, two runs side by side; 10 of its 14 steps passed:

==============  ======  ==============================================================
Step            Result  Note
==============  ======  ==============================================================
layouts         pass    every level to GDS, the tracker's ECO and the hand-off
signoff-slice   pass    SIGNOFF PASS, 28 passed
signoff-tracker fail    SIGNOFF FAIL, 28 passed, mutants could not build the bench
signoff-top     fail    SIGNOFF FAIL, 28 passed, levels (the tracker's verdict)
signoff-narrow  fail    SIGNOFF FAIL, 29 passed, levels (frozen against the base passed)
flat-timing     pass    both tops at SS and FF
clock           pass    9 passed, 3 open on the pending list
floorplan       pass
pins            pass
channels        pass
views           fail    12 partition sessions of the tops failed on warnings
latency         pass    worst 10 edges on the patched RTL, synthesized and final netlists
scan            pass    a pattern through every chain, with the spare flops
four-state      pass    on the patched RTL
==============  ======  ==============================================================

The tracker's mutant check stopped on its bench::

    ERROR mutants      0 of 1 items passed, 986 s
            error run: the bench does not build: %Error: build/eco/src/tests/tracker/tb_tracker.sv:942:15:
            Can't find definition of 'u_control' in dotted scope/variable: 'dut.u_control'

With 1a69fcd, ``signoff run signoff/ppe_tracker.toml --only mutants -j 4`` on the same
layout passed (2 of 2 items; survivors tracker 3 and 93, as in release 1.1). The
views step failed on the read-back's own warnings::

    FAIL  views/top/partitions/slow/func: log: [WARNING STA-0101] object 'NULL' not found. (5 more above)

The read-back asked for the net of each driver without parasitics, and a spare cell's
open output has none (270 in a top). With f69dd07 the same hand-off reads back with
22 of 23 items passing; the one left, the manifest, failed only because that session
compared the hand-off with another build folder.

Figures of the sign-off command (setup and hold at the worst corner and mode):

==========  ===========  ==============  ======  =======  =======  =====
Level       Cell area    Power (TT)      Setup   Hold     IR drop  Skew
==========  ===========  ==============  ======  =======  =======  =====
slice       5,184.04     66.168 mW       +29.7   +6.3     0.61%    20 ps
tracker     3,908.80     29.218 mW       +27.6   +13.4    0.47%    27 ps
base top    1,965.02     301.746 mW      +23.9   +1.1     1.15%    45 ps
narrowed    1,909.25     301.182 mW      +19.1   +6.4     1.44%    75 ps
==========  ===========  ==============  ======  =======  =======  =====

Flat timing: base top +15.5 / +7.3 ps setup / hold at SS and +233.2 / +4.4 ps at FF,
narrowed top +15.5 / +30.5 and +237.1 / +8.6 ps. The slowest flat path runs between
two of the spare flops that the patch took, ``u_tracker/spare_19_SDFHx1_1`` to
``u_tracker/spare_09_SDFHx1_0``. The final DEF sums of the tops are
``68ef9d27fe7ad7fcf56758c7601a82326cda194d306401650dc88c2173ba81e5`` (base) and
``920a4f842972c11e7841552b52cbf41ebe5d24785ffee08669c11cb75fc32a90`` (narrowed).

The row-interleave figure stays 676 beats per 1,000 cycles at every level.

The run wrote its figures to ``runs/signoff.csv`` (``--record``), which now holds them
in place of release 1.1's; release 1.1's are in that file at 60862c9.

Not run
-------

* No release run, and no whole run after 1a69fcd and f69dd07.
* ``make eco-bench`` passed on the patch with the registered clear (the model tests,
  the tracker's bench with its saturation step, the twelve top runs with 14
  STALL_COUNT reads, four-state of the tracker and the top), and its tracker part again
  after 1a69fcd. It was not run whole after 1a69fcd.
* The hold buffers that the spare flops' chain hops take were not read one by one.

Findings
--------

* The tracker's mutant check could not build the tracker's unit bench, whose
  saturation step forces the count through the RTL's hierarchy, which the mutated
  copies flatten. The step is now built only where ``tests/tracker/tracker.f`` defines
  TRACKER_RTL_HIERARCHY (1a69fcd); ``make eco-tracker-bench`` still runs it, and the
  sign-off command never ran that step.
* The ECO's mapping gave a different edit in the clean build than in the working
  tree: the swap search summed a set of net names, whose order follows the
  interpreter's hash seed. It sums them sorted now (a58ca52), and the same edit comes
  out under any seed. The record run's tracker is one valid draw of the patch.
* The spare cells moved the clock windows: the tracker's registers reach 253 ps at the
  slow corner (window 200 to 250), the base top's own registers 561 ps and the
  narrowed top's 475 to 563 ps (plan 480 to 560). A tracker tree built to 212 to 245
  ps stopped at a spread of 36.5 ps. They are listed in ``signoff/pending``.
* The slice's sign-off setup slack is +29.7 ps against +49.2 in release 1.1, its hold
  +6.3 ps against +6.4.
