Release 1.1: make signoff of b58926a
====================================

Release 1.1 carries the hold repair recovery of ``runs/r14_hold_recovery.rst``, the
mutant proofs of ``runs/r12_mutant_proofs.rst`` and the shift-mode constraints of
``runs/r13_shift_views.rst``. This record holds its whole ``make signoff`` and the
comparison with release 1.0.

make signoff
------------

``make -j2 signoff`` was run from a clean clone of b58926a, beside the project so that
the lock was compared, with an empty build folder. It rebuilt every level from its
sources to GDS (two levels' layout stages at a time, 7 threads each), ran the sign-off
command whole on the two partitions side by side and then on both tops side by side,
at 6 cores each with ``--record``, and then the project's own checks. It took
2 h 40 min, most of it the DRC of the tops (85 minutes each, side by side).

The final DEF files of this build have the SHA-256 sums below, the same as the build
of 81a59c8 in the working tree on which ``runs/r14_hold_recovery.rst`` counted its
cells and read its slack (the commits between changed only the shift-mode SDC, which
the layout flow does not read, and records)::

    5331809b8c3ef801cea59fe6ec72f65def76dead5f77c3f02f21be2b78538aa3  slice/final.def
    8ad9c398b832680e3f963f218c4fe87f485f6cdeb9394d7d5497a480324133d5  tracker/final.def
    2c4d0d130258506098801f5313b7aad9d91091c6819adbd1426840825b3e9dd0  top/final.def
    ad8d07e6c1a52ae1319c9e240287e133742ed8c414cfbb8443ce9cebd95f388c  narrow/final.def

=================  ========================================================================
Step               Result
=================  ========================================================================
layouts            pass, every level to GDS and the hand-off views
ppe_slice          SIGNOFF PASS, 28 passed (lock compared); setup +49.2 ps, hold +6.4 ps, IR 0.57%
ppe_tracker        SIGNOFF PASS, 28 passed; +12.9, +14.4 ps, IR 0.43%
ppe_top, base      SIGNOFF PASS, 29 passed; +36.6, +10.5 ps, IR 1.29%
ppe_top, narrowed  SIGNOFF PASS, 30 passed (frozen: ports and pin order); +16.0, +9.5 ps, IR 1.41%
flat-timing        pass; base +36.2 / +36.1 ps (SS), +226.9 / +8.2 ps (FF); narrowed +21.2 / +39.8, +224.4 / +8.2 ps
clock              pass; base 494 to 558 ps, skew 64 ps (SS), 282 to 368 ps, 86 ps (FF); narrowed 493 to 557, 64; 282 to 368, 86
floorplan          pass
pins               pass
channels           pass
views              pass, 23 read-backs, the shift-mode sessions of both tops with no unconstrained endpoint
latency            pass; worst 10 edges on 61,344 beats without contention, 11 with a bank conflict, on RTL, synthesized and final netlists
scan               pass, a pattern through every chain of each level and of the chip
four-state         pass, no control output unknown after reset at any level
=================  ========================================================================

IR drop is the worse of the two rails. The narrowed top's sign-off run passed every
check on the shift-mode SDC of b58926a (``clocks``, ``constrained``, ``exceptions`` and
``sdc`` among them), which ``runs/r14_hold_recovery.rst`` left unfinished, and so did the
view read-back of both tops. The partitions' clock arrivals on their own extraction
lie in 212 to 248 ps (slice) and 209 to 247 ps (tracker) at the slow corner, inside
the views' window of 200 to 250 ps.

Each partition's timing views are written one corner a session (``flow/abstract.tcl``,
run once for each of slow, typical and fast), so the fast view carries the fast
corner's clock-to-output and no slow delay.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are from ``make signoff`` of 708340b (``runs/signoff.csv`` of
that release, ``runs/r11_release_1_0.rst``) and, for cells by kind, from ``make
cell-kinds`` on a build of 5e157d5 (``runs/r14_hold_recovery.rst``). Release 1.1's are
from this run. Power is the sign-off command's figure on the workload run at the
typical corner, with the SRAM power that the specification assumes, so it is an
estimate; slack is the worst over the modes and the slow and fast corners.

=====================================  =================  =================  =================  =================
Figure                                 slice              tracker            base top           narrowed top
=====================================  =================  =================  =================  =================
hold buffers, 1.0                      6,150              4,703              711                1,386
hold buffers, 1.1                      458                2,339              171                173
routed cells, 1.0                      36,127             26,966             13,897             14,461
routed cells, 1.1                      30,595             24,555             13,025             13,070
cell area (um2), 1.0                   5,543.08           3,929.27           1,951.10           1,994.35
cell area (um2), 1.1                   5,095.59           3,734.32           1,880.43           1,888.10
difference                             -447.49 (-8.1%)    -194.95 (-5.0%)    -70.67 (-3.6%)     -106.25 (-5.3%)
power (mW), 1.0                        66.835             28.960             303.799            303.812
power (mW), 1.1                        66.533             28.799             302.355            302.279
difference                             -0.302 (-0.5%)     -0.161 (-0.6%)     -1.444 (-0.5%)     -1.533 (-0.5%)
setup slack (ps), 1.0 / 1.1            +63.2 / +49.2      +13.5 / +12.9      +11.3 / +36.6      +11.1 / +16.0
hold slack (ps), 1.0 / 1.1             +16.4 / +6.4       +15.0 / +14.4      +15.3 / +10.5      +17.5 / +9.5
IR drop, 1.0 / 1.1                     0.65% / 0.57%      0.50% / 0.43%      1.32% / 1.29%      1.39% / 1.41%
wire length (um), 1.0                  461,826            240,455            454,023            444,009
wire length (um), 1.1                  467,982            240,665            451,454            438,784
=====================================  =================  =================  =================  =================

In the base engine (the top, the tracker and four slices) hold buffers went from
29,014 to 4,342 (target at most 15,000). Cell area and power fell at every level. Power
falls by half a percent only, since the macros' assumed power is most of each level's
figure; the hold buffers themselves drew little on the workload (table below).

Cells added by each flow step, by kind, from ``make cell-kinds`` (release 1.0 on the
build of 5e157d5, release 1.1 on this run's build):

======================================  =====================  =====================  =====================  =====================
Kind, release 1.0 / 1.1                 slice                  tracker                base top               narrowed top
======================================  =====================  =====================  =====================  =====================
synthesis                               24,047 / 24,047        19,043 / 19,043        8,106 / 8,106          8,106 / 8,106
port buffers                            592 / 592              779 / 779              453 / 453              453 / 453
clock tree: builder buffers             427 / 427              575 / 575              181 / 171              171 / 174
clock tree: flow delay and pad cells    634 / 634              485 / 514              15 / 16                17 / 16
clock tree: memory clock buffers        8 / 8                  3 / 3                  0 / 0                  0 / 0
clock tree: trunk and partition taps    0 / 0                  0 / 0                  10 / 10                10 / 10
scan enable tree                        431 / 347              248 / 244              116 / 115              115 / 119
electrical repair                       3,949 / 3,998          1,214 / 918            3,994 / 3,593          3,950 / 3,626
setup repair: buffers                   92 / 271               1 / 256                315 / 393              249 / 392
setup repair: rebuilt or cloned         146 / 273              116 / 142              15 / 32                54 / 42
hold buffers                            6,150 / 458            4,703 / 2,339          711 / 171              1,386 / 173
tie cells                               0 / 0                  12 / 12                0 / 0                  0 / 0
removed from synthesis                  349 / 460              213 / 270              19 / 35                50 / 41
routed                                  36,127 / 30,595        26,966 / 24,555        13,897 / 13,025        14,461 / 13,070
======================================  =====================  =====================  =====================  =====================

"routed" leaves out taps, end caps and fill, which are the same in both releases
(slice 1,029 and 1,704, tracker 441 and 1,704, each top 3,047 and 186). The setup
repair added more cells than in release 1.0 (slice 544 against 238, tracker 398
against 117); the cause was not traced.

Power by cell group, from the per-instance table of each partition's power check.
Release 1.0's comes from ``signoff run --only power`` of the build of 5e157d5 above
(its totals, 66.835 and 28.960 mW, equal the record of release 1.0). Cells named
``hold*`` are the hold repair's:

=====================  ==================  ==================
Group (mW), 1.0 / 1.1  slice               tracker
=====================  ==================  ==================
hold buffers           0.489 / 0.122       1.565 / 1.297
other cells            11.611 / 11.676     9.437 / 9.544
macros (Liberty)       22.735 / 22.735     8.458 / 8.458
=====================  ==================  ==================

The rest of each partition's figure, 32.0 mW in the slice and 9.5 mW in the tracker
in both releases, is the SRAM power that the specification assumes (``doc/spec.rst``).
A top's figure is its own cells (7.43 mW base, 7.35 narrowed) and its partitions'.

Hold slack at sign-off by path class at the fast corner, worst and median in ps, from
``scripts/hold/hold_margins.py --corner FF classes`` on this run's sign-off folders
(release 1.0's in ``runs/r14_hold_recovery.rst``):

=================  ==============  ==============  ==============  ==============
Class              slice           tracker         base top        narrowed top
=================  ==============  ==============  ==============  ==============
scan inputs        6.4 / 27.3      14.4 / 27.4     14.9 / 23.2     9.5 / 23.2
register to reg.   8.6 / 52.5      16.4 / 70.8     19.5 / 68.4     18.8 / 65.2
macro pins         6.7 / 43.1      24.2 / 47.7     none            none
partition pins     none            none            16.4 / 150.0    16.4 / 153.4
port paths         9.5 / 27.0      15.8 / 40.8     10.5 / 84.7     16.2 / 75.7
=================  ==============  ==============  ==============  ==============

The base top's thinnest margin of release 1.0, flat setup of +5.3 ps into slice 3's
row queue, is +36.2 ps here (the trim no longer slows the top's gated branches, see
``runs/r14_hold_recovery.rst``). At the fast corner skew stays 86 ps at both tops, the
registers later slice by slice along the trunk; the taps are still trimmed at the slow
corner only.

The sign-off command's count of timed endpoints rose by 16 in the slice, 258 in the
tracker and 12 in each top, and the tracker's excepted endpoints by 4 (908 to 912).
The cause was not traced; the netlists differ from release 1.0's in their repair
buffers and the scan chains' order, and the shift-mode SDC in its case analysis.

Release 1.0 rebuilt
-------------------

5e157d5, the commit of release 1.0, was checked out again and built from an empty build
folder (``make slice-abstract tracker-abstract top-final narrow-final``, one level at a
time, 7 threads each). Its four final DEF files have the SHA-256 sums recorded in
``runs/r14_hold_recovery.rst`` from the first such build, so release 1.0 rebuilds DEF
for DEF.

The checkout of this work had no tags: the tag ``v1.0`` named in the records of
release 1.0 was not in it. It is set again on 5e157d5, and the README names the
commits of both releases, so that neither rests on a tag alone.

Release runs
------------

The run above was recorded in 6d0903a (``runs/signoff.csv``, this record, the README).
``make -j2 signoff SIGNOFF_RECORD=--release`` was then run from a clean clone of
6d0903a, beside the project, with an empty build folder. It rebuilt every level to the
same DEF and GDS as the run of b58926a, ran ``signoff run --release`` on each level
against that record, and then the project's own checks.

=================  ========================================================================
Step               Result
=================  ========================================================================
layouts            pass, the same final DEF and GDS as ``make signoff`` of b58926a
ppe_slice          SIGNOFF PASS, 29 passed (record: 16 of 16 figures within the release bars)
ppe_tracker        SIGNOFF PASS, 29 passed (record 17 of 17)
ppe_top, base      SIGNOFF PASS, 30 passed (record 17 of 17)
ppe_top, narrowed  SIGNOFF PASS, 31 passed (frozen against the base; record 17 of 17)
flat-timing        pass, the same figures as the run of b58926a
clock              pass, the same register arrivals and skew
floorplan          pass
pins               pass
channels           pass
views              pass
latency            pass; worst 10 edges without contention, on RTL, synthesized and final netlists
scan               pass
four-state         pass
=================  ========================================================================

The slice and both tops carry the one open item of release 1.0, the row-interleave
rate (``signoff/pending``), which the sign-off command does not judge against the
requirement; they are released with it listed. Release 1.1 is the commit that records
these runs, tagged ``v1.1``.
