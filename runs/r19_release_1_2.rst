Release 1.2: make signoff of 8600259
====================================

Release 1.2 carries the spare cells in the base layers of every level and the
STALL_COUNT register as an ECO on the tracker's base layers
(``runs/r18_spares_and_stall_count_eco.rst``). The first whole run of that work,
``make signoff`` of 2f424ec, failed the tracker's mutant check and the view
read-back, both since fixed (1a69fcd, f69dd07). This record holds the whole ``make
signoff`` of 8600259, which has both fixes and the ECO mapping that repeats under any
hash seed (a58ca52), the release runs, and the comparison with release 1.1.

make signoff
------------

``make signoff`` was run from a clean clone of 8600259, beside the project so that
the lock was compared, with an empty build folder. It rebuilt every level from its
sources to GDS, the tracker's ECO on its base layers and the hand-off (12 minutes),
ran the sign-off command whole on the two partitions side by side and then on both
tops side by side, at 6 cores each with ``--record``, and then the project's own
checks. It took 2 h 32 min, most of it the DRC of the tops (side by side).

The base layers have the SHA-256 sums that ``runs/r18_spares_and_stall_count_eco.rst``
recorded from the build of 2f424ec, and so do both tops' DEF files, which are built on
the base views. The tracker's final layout differs from 2f424ec's, since the ECO's
swap search now repeats exactly (a58ca52): its frozen figures below replace r18's.

================================  ================================================================
File                              SHA-256
================================  ================================================================
``slice/final.def``               ``f36f276c55e1d27871e04f272e23125853ea7386665e1aa5f7f6b6e98079497a``
``slice/final.gds``               ``5298aafe41f2b140bcb935a75c7668a1a1ca9e8bf508470df3aaab6d7530b63f``
``tracker_base/final.def``        ``f6582c40d359990cec3f623ad0736477b9be84d3e9fcd6b1aa3bc1930d09339f``
``tracker_base/final.gds``        ``07f9399ceb8380b1af366a0967020125214612cb264350a1edb69077f215f110``
``tracker/final.def`` (ECO)       ``2d64b000ce8e8e1fa22d80be97cf1754b171852105e4db99b1fead27630817df``
``tracker/final.gds`` (ECO)       ``c243ed76a55c0cd45058a09791fc0eb983e063d24b7ac9822bead501b782df03``
``top/final.def``                 ``68ef9d27fe7ad7fcf56758c7601a82326cda194d306401650dc88c2173ba81e5``
``top/final.gds``                 ``7aac0bb8713d527c74e03e7db3a305ba5f437082dd93aecd3ed2204bebb07ead``
``narrow/final.def``              ``920a4f842972c11e7841552b52cbf41ebe5d24785ffee08669c11cb75fc32a90``
``narrow/final.gds``              ``eb079da632a6c15dc3b8378a16eb03df3339d2c5c1f8b6606845d071a308d969``
================================  ================================================================

Every step passed:

=================  ========================================================================
Step               Result
=================  ========================================================================
layouts            pass, every level to GDS, the tracker's ECO and the hand-off
ppe_slice          SIGNOFF PASS, 28 passed (lock compared); setup +29.7 ps, hold +6.3 ps, IR 0.61%
ppe_tracker        SIGNOFF PASS, 29 passed (frozen against the base layers); +29.0, +12.6 ps, IR 0.47%
ppe_top, base      SIGNOFF PASS, 29 passed (levels: both partitions' verdicts); +23.9, +0.9 ps, IR 1.15%
ppe_top, narrowed  SIGNOFF PASS, 30 passed (frozen: ports and pin order); +19.1, +6.2 ps, IR 1.44%
flat-timing        pass; base +14.3 / +7.7 ps (SS), +233.2 / +4.5 ps (FF); narrowed +14.3 / +30.3, +238.5 / +8.6 ps
clock              pass, 9 passed and 3 open on the pending list; skew base 76 ps (SS) and 97 ps (FF), narrowed 87 and 85 ps
floorplan          pass
pins               pass; 327 west and 128 south pins unchanged, 276 east pins moved with the edge
channels           pass; smallest margin 341 tracks (east channel, vertical)
views              pass, 23 read-backs
latency            pass; worst 10 edges on 61,344 beats without contention, 11 with a bank conflict, on the patched RTL, synthesized and final netlists
scan               pass, a pattern through every chain of each level and of the chip, spare flops included
four-state         pass, no control output unknown after reset at any level, on the patched RTL
=================  ========================================================================

Setup and hold are the worst over both modes and the slow, typical and fast corners.
The three open clock items are those of ``signoff/pending``: the base top's own
registers at 485 to 561 ps and the narrowed top's at 475 to 563 ps at the slow corner
(plan 480 to 560), and the tracker's at 208 to 253 ps (window 200 to 250). The
slowest flat path of both tops runs between two spare flops that the patch took,
``u_tracker/spare_19_SDFHx1_1`` to ``u_tracker/spare_00_SDFHx1_2`` (+14.3 ps). The
base top's sign-off hold, +0.9 ps at FF, is its thinnest margin, from the tracker's
``upd_data[64]`` output (through its timing view) to the top's register
``u_distribute.spare_payload[107]``; flat timing, with the tracker's own netlist and
extraction in place, reads no hold path under +4.5 ps at FF. The fast-corner skew of
the base top, 97 ps, comes within 3 ps of the limit.

The run wrote its figures to ``runs/signoff.csv`` (``--record``, committed in
d5480c0). Against the record of 2f424ec only the tracker (its ECO) and the tops'
hold and power changed: tracker setup +29.0 against +27.6 ps, hold +12.6 against
+13.4; base top hold +0.9 against +1.1 ps; narrowed top hold +6.2 against +6.4 ps.

Release runs
------------

``make signoff SIGNOFF_RECORD=--release`` was run from a clean clone of d5480c0, the
commit that records the run above (its ``runs/signoff.csv``), beside the project with
an empty build folder. It rebuilt every level to GDS with the same SHA-256 sums as
the table above (all ten files), ran ``signoff run --release`` on each level against
that record, and then the project's own checks. It took 2 h 25 min, and all 14 steps
passed:

=================  ========================================================================
Step               Result
=================  ========================================================================
layouts            pass, the same DEF and GDS as the run of 8600259
ppe_slice          SIGNOFF PASS, 29 passed (record 16 of 16 items)
ppe_tracker        SIGNOFF PASS, 30 passed (frozen against the base layers; record 17 of 17)
ppe_top, base      SIGNOFF PASS, 30 passed (record 17 of 17)
ppe_top, narrowed  SIGNOFF PASS, 31 passed (frozen against the base; record 17 of 17)
flat-timing        pass, the figures of the run of 8600259
clock              pass, 9 passed and the same 3 open on the pending list
floorplan          pass
pins               pass
channels           pass
views              pass
latency            pass
scan               pass
four-state         pass
=================  ========================================================================

Release 1.2 is tagged ``v1.2`` on the commit that records these runs; its sources are
those of 8600259.

The ECO
-------

The tracker's ECO in this build (``make tracker-eco``, placement frozen, the
fallback that ``signoff/pending`` lists as eco/metal_only): the patch's 34 registers
on 34 of the tracker's 60 spare flops, its 308 gates as new cells (80 INVx1, 71
NAND2x1, 66 NOR2x1, 35 OAI21x1, 27 OAI22x1, 13 XOR2x2, 11 XNOR2x2, 4 AOI21x1,
1 AOI22x1), with 4.8 mm of wire half-perimeter nearest to the placement estimates and
6.5 mm after the moves and swaps, the longest net 74 um (``build/tracker/assign.rpt``).
The ECO stage ran in 8 s (``build/tracker/patch_time.txt``). The frozen check of the
tracker's sign-off run (ports, pins, pin order, outline, clock tree and placement
kept, against ``build/tracker_base/final.def``):

=============  =====
Figure         Value
=============  =====
cells_added    313
cells_removed  0
cells_resized  0
cells_moved    0
nets_rerouted  425
=============  =====

The 313 added cells are the 308 gates, two buffers of the electrical repair and three
hold buffers (``build/tracker/patch.log``); fill is not counted, and the patch's own
cells that the repair resized are new cells, so cells_resized counts none. Routing
by layer against the base, from ``scripts/eco/layers.py
build/tracker_base/final.def build/tracker/final.def`` on this build (425 nets
differ):

=====  ==========  ==========  =======  =====  =======  =======  ======
Layer  Base (um)   Final (um)  Change   Via    Base     Final    Change
=====  ==========  ==========  =======  =====  =======  =======  ======
M2     32,015      32,386      +371     V12    87,634   88,575   +941
M3     75,037      76,414      +1,377   V23    112,012  113,298  +1,286
M4     45,269      46,208      +939     V34    48,573   49,511   +938
M5     73,835      76,630      +2,795   V45    20,270   21,032   +762
M6     25,354      25,993      +639     V56    16,080   16,524   +444
=====  ==========  ==========  =======  =====  =======  =======  ======

The tracker's signal wires lie on M2 to M6 (the nets section of its DEF has none on
other layers), and each of those layers changed, as expected where new cells are
placed. ``runs/tracker_eco.png`` is drawn from this build (``make tracker-eco-picture``).

Hold buffers of release 1.2
---------------------------

``make cell-kinds`` on this build counts the hold buffers by the pins they serve:

=========  =====  ===========  ===========  ============  ==============
Level      All    Scan inputs  Data inputs  Output ports  Macro or
                  alone        and logic                  partition pins
=========  =====  ===========  ===========  ============  ==============
slice      802    8            434          0             360
tracker    2,367  206          1,502        24            635
base top   446    13           75           229           129
narrowed   163    16           6            3             138
=========  =====  ===========  ===========  ============  ==============

The slice's rise from release 1.1's 458 is not in the scan chains, as the record of
2f424ec supposed, but at the SRAMs' write pins: 360 buffers against 22 at macro pins
in release 1.1. ``scripts/hold/buffer_paths.tcl`` on the slice's sign-off sessions at
FF (both modes) finds 309 SRAM endpoints behind hold buffers. There the SRAM is
clocked 17.6 to 26.9 ps after the register that launches into it (median 23.4 ps),
where release 1.1's SRAMs were clocked 1 to 9 ps before theirs
(``runs/r17_hold_buffers_delay_cells.rst``), and 74 of the 309 would miss hold without buffers on placement estimates. One path,
from the sign-off session of ``func`` at FF::

    clkbuf_3_0__f_clk  100.7 -> clkbuf_leaf_18_clk 128.0 -> g_bank[1].u_bank.w_data[15]$_DFF_P_/CLK 128.4
    clkbuf_4_2__f_clk  116.9 -> g_bank[1].u_bank.g_macro[0].u_sram.u_macro_clock 151.2 -> u_macro/clk 154.4

The flow hangs each SRAM's clock, after the tree is built, on a buffer of its own fed
from the input of the leaf buffer of the ungated register nearest the SRAM's clock pin
(``flow/lib/clock.tcl``, attach_memory_clocks), and nothing balances that buffer
against the registers that write the SRAM. The tree stage then brings the registers
into the window of 212 to 250 ps. To compare, the slice of release 1.1 (60862c9) was
built again to its clock tree (``make slice-cts PNR_THREADS=4 SYNTH_THREADS=4`` in a
clone of its own), and both ``cts.odb`` were timed at FF on placement estimates
(``set_wire_rc`` of the kit, the sign-off session's libraries and SDC):

=====================================  =====================  =====================
Tree stage of the slice                Release 1.1            Release 1.2
=====================================  =====================  =====================
tree after building (``tree.log``)     starts early, spread   fits the window's width
                                       over the window
how it was brought into the window     delay cells on early   one BUFx2 at the root
                                       leaves, three passes   (``clk_root_delay``),
                                       (383, 248 and 3)       then 5 early leaves
SRAM clock pins, FF                    137.2 to 151.7 ps      156.4 to 160.6 ps
median ``held_data`` register, FF      130.4 to 136.4 ps      132.6 to 136.0 ps
=====================================  =====================  =====================

The SRAMs' buffers hang on the leaf inputs, ahead of the leaf delay cells. In release
1.1 634 delay cells on early leaves moved the registers later and left the SRAMs
where they were; in release 1.2 the tree, with the spare flops in it, fitted the
window's width, and the delay cell at the root moved everything, the SRAMs' taps
included. So the SRAMs now come 23 to 26 ps after the median of their write registers
on these estimates (3 to 20 ps in release 1.1), and the hold repair pads their write data. The
SRAM's own buffer also takes longer in the path above (34 against 27 ps); why was
not read. The cure is to pad each SRAM's buffer to the
arrival of its write registers, or to tap the tree where they are clocked; either
changes the base layers, so neither was made, and the item is listed.

The base top's 446 are mostly at output ports (229), which the partition budgets and
the port buffers set; they were not read one by one.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are from ``make signoff`` of b58926a
(``runs/r15_release_1_1.rst``), release 1.2's from this run, and the cell counts from
``make cell-kinds`` on each run's build. Power is the sign-off command's figure on
the workload at the typical corner with the SRAM power that the specification
assumes, so it is an estimate; leakage is at the typical corner. Slack is the worst
over the modes and the slow, typical and fast corners. The tracker's routed cells are
its base layers' (25,511) and, after the slash, the ECO's (25,824).

=====================================  =================  =================  =================  =================
Figure                                 slice              tracker            base top           narrowed top
=====================================  =================  =================  =================  =================
routed cells, 1.1                      30,595             24,555             13,025             13,070
routed cells, 1.2                      31,177             25,511 / 25,824    13,935             13,302
spare cells (tie cells), 1.2           702 (162)          540 (120)          290 (70)           290 (70)
spare share of cell area, 1.2          2.09%              2.07%              2.1%               2.1%
hold buffers, 1.1                      458                2,339              171                173
hold buffers, 1.2                      802                2,367 / 2,370      446                163
cell area (um2), 1.1                   5,095.59           3,734.32           1,880.43           1,888.10
cell area (um2), 1.2                   5,184.04           3,908.68           1,965.02           1,909.25
difference                             +88.45 (+1.7%)     +174.36 (+4.7%)    +84.59 (+4.5%)     +21.15 (+1.1%)
power (mW), 1.1                        66.533             28.799             302.355            302.279
power (mW), 1.2                        66.168             29.218             301.745            301.182
difference                             -0.365 (-0.5%)     +0.419 (+1.5%)     -0.610 (-0.2%)     -1.097 (-0.4%)
leakage (mW), 1.1 / 1.2                1.062 / 1.060      0.427 / 0.438      0.041 / 0.036      0.041 / 0.032
setup slack (ps), 1.1 / 1.2            +49.2 / +29.7      +12.9 / +29.0      +36.6 / +23.9      +16.0 / +19.1
hold slack (ps), 1.1 / 1.2             +6.4 / +6.3        +14.4 / +12.6      +10.5 / +0.9       +9.5 / +6.2
IR drop, 1.1 / 1.2                     0.57% / 0.61%      0.43% / 0.47%      1.29% / 1.15%      1.41% / 1.44%
wire length (um), 1.1                  467,982            240,665            451,454            438,784
wire length (um), 1.2                  473,498            257,631            460,103            438,745
=====================================  =================  =================  =================  =================

Flat timing, setup / hold in ps: base top +36.2 / +36.1 (SS) and +226.9 / +8.2 (FF)
in release 1.1, +14.3 / +7.7 and +233.2 / +4.5 in release 1.2; narrowed top +21.2 /
+39.8 and +224.4 / +8.2, then +14.3 / +30.3 and +238.5 / +8.6. Skew at SS / FF: base
64 / 86 ps, then 76 / 97 ps; narrowed 64 / 86, then 87 / 85 ps (limit 100). In the
base engine (the top, the tracker and four slices) hold buffers went from 4,342 to
6,024 with the ECO's three (target at most 15,000).

The spare cells are 2.07% to 2.1% of each level's cell area. The tracker's further
rise is the STALL_COUNT patch (308 gates) and its larger setup repair in the base
layers (340 buffers and 380 rebuilt cells against 256 and 142). The tracker's and the
narrowed top's setup margins rose, the slice's and the base top's fell; the slice's worst setup path runs from a spare flop,
the last of a chain, to its scan output (``spare_03_SDFHx1_2/QN`` to ``scan_out[3]``,
mode func at SS, against the output's budget).

Not run
-------

* ``make eco-bench`` was not run whole after 1a69fcd; the tracker's part with the
  saturation step was (``runs/r18_spares_and_stall_count_eco.rst``). In this run the
  sign-off command ran the tracker's unit bench and the top's twelve runs on the
  patched copy (bench, coverage, mutants, gatesim) and ``make four-state`` and ``make
  latency`` ran on it.
* The metal-only form of the ECO (``make tracker-eco ECO_MODE=spares``) was not built
  again in this run; its figures are those of r18, on the same base layers.
* The base top's 446 hold buffers, and the slice's other 442, were not read path by
  path. The two slices' trees were compared at the tree stage on placement estimates,
  not on release 1.1's extracted layout, and no slice with a padded SRAM buffer was
  built.
