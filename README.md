# Taiyin-PPE

Taiyin-PPE is the two-dimensional product-parity engine of a datacenter SSD controller.
It XORs every 1 KB chunk written to NAND into a row accumulator (its stripe, across dies)
and a column accumulator (its die, across wordline groups), emits the finished parities,
and rebuilds lost chunks by alternating row and column passes. It is implemented in the
ASAP7 kit at a 1.0 GHz core clock as a stripe tracker (`ppe_tracker`) and four
accumulator slices (`ppe_slice`) hardened as partitions under a top (`ppe_top`), with 35
SRAM macros. The top comes in two revisions: the base, and the narrowed revision that
gives 20 um back at the east edge. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, integration notes in `doc/integration.rst`, and the
review of the plan is `doc/design_review.rst`.

![routed narrowed top](runs/narrow_final.png)

The picture is the routed and filled narrowed top (`make narrow-picture
PICTURE_STAGE=final`), drawn from the layout that `make signoff` of c349c8b built:
the tracker at the west end behind the strip of port buffers, and slices 0 to 3
running east, with the bus channels north and south.

**Status: release 1.2 is the signed-off release (tag `v1.2`). Release 1.3's base
layers are built and signed off by `make signoff`; its release runs are not yet made,
and it is not tagged.** Release 1.3 takes the STALL_COUNT register into the RTL and
lays out every level's base layers again, with each SRAM's clock set against its
write registers, the revised spare plan, the outline fixed at RTL freeze and a
segmented clock trunk at the top (Release 1.3 below). Three RTL defects found after
those layouts are mended: two row parities with one tag could interleave on the
result stream, ERASURES was cleared by OPEN_WRITE and ABORT, and its passes field
wrapped after 255. The tracker and both tops are laid out again with the mends
(`runs/r21_tag_order_erasures_clock.rst`). `make signoff` of c349c8b from a clean
checkout passed all 14 steps, with SIGNOFF PASS at every level: ppe_slice 28 passed,
ppe_tracker 28, base top 29 and narrowed top 30. The clock check now measures
insertion and skew with the 5% derates and common path pessimism removed, each item
apart from the plan's window. Listed and not met (Open items): skew is 117 to 128 ps
at both tops at SS and FF, over 100 ps; the clock windows are missed by up to 3 ps at
the tracker and by under 1 ps at both tops; the tracker's starting utilization is
55.4% at the kept outline, and its sign-off setup (+9.8 ps) and hold (+12.4 ps) are
under release 1.3's bars of +12.9 and +14.4 ps. Release 1.1 is 60862c9 (tag `v1.1`).

## Targets against measured results

Figures are from `make signoff` of c349c8b, run from a clean checkout with an empty
build folder (`runs/r21_tag_order_erasures_clock.rst`): the installed `signoff` command
run whole on each level with `--record` (figures in `runs/signoff.csv`, excerpts in
`runs/signoff_excerpts.rst`) and the project's own checks on the same layouts, with
`make cell-kinds` on a build with the same DEF files. Release 1.3's base layers of
21db460, before the mends, are recorded in `runs/r20_release_1_3_base_layers.rst`.
Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated.

| Target | Measured | Source | State |
| --- | --- | --- | --- |
| Core clock 1.0 GHz, setup uncertainty 30 ps, hold 8 ps, both modes, SS and FF | setup +79.7 ps, hold +6.4 ps (slice); +9.8, +12.4 ps (tracker); base and narrowed top +20.2 and +12.9 ps setup, +11.2 and +11.2 ps hold | signoff slack | met at every level |
| Sign-off hold at least release 1.1's (slice +6.4, tracker +14.4, base top +10.5, narrowed +9.5 ps; release 1.3) | +6.4, +12.4, +11.2, +11.2 ps | signoff slack | met for the slice and both tops; not met for the tracker (listed) |
| Sign-off setup at least +12.9 ps, no worst path at a spare cell (release 1.3) | +79.7, +9.8, +20.2, +12.9 ps; worst paths end at no spare cell | signoff slack | met for the slice and both tops; not met for the tracker, whose worst path runs from `survivor_ready` to the pass sequencer's state (listed) |
| Flat timing across the levels, hold at FF at least +8 ps | base top +30.0 ps setup, +38.5 ps hold (SS), +236.1 and +8.7 ps (FF); narrowed +18.9, +41.6, +228.5, +8.7 ps | `make flat-timing` | met |
| Throughput one beat a cycle | `ingest_beats_per_kcycle` 1000; `row_interleave_beats_per_kcycle` 677 | bench runs workload and contention, signoff bench | met with at most four chunks at distinct beats updating one bank; five or more give 677 per 1000 in the contention run (listed) |
| Ingest to macro write at most 12 cycles | worst 10 edges on every beat without contention (61,344 beats); 11 with a bank conflict (4,096 beats) | `make latency` on the RTL and on the synthesized and final netlists | met |
| Register clock 200 MHz, asynchronous | crossings bounded and synchronized | signoff crossings, tracker and both tops | met |
| Port delays (ingest 450, survivor 500, result 400, register 2.5 ns) | met at the top's ports, through a buffer of the top's own at every port | signoff slack and electrical, both tops | met |
| Insertion at most 600 ps and skew within 100 ps, SS and FF | insertion 588.5 ps (SS) and 380.4 ps (FF) at the base top, 588.8 and 387.0 ps at the narrowed top; skew 127.5 and 118.1 ps at the base top, 117.2 and 127.0 ps at the narrowed top | `make check-clock` on the flat clock trees: the latest late arrival, and the worst pair of registers with common path pessimism removed | insertion met; skew not met at either top (listed in `signoff/pending`) |
| Registers in 480 to 560 ps (plan, nominal arrivals); partitions 200 to 250 ps | base top 485 to 561 ps (8 tracker flops past 560 by 0.5 ps), narrowed top 489 to 561 ps (46 slice 3 flops past 560 by 0.8 ps); tracker 206 to 253 ps, slice 211 to 244 ps | `make check-clock`, without the derates | not met by up to 3 ps at three levels (listed in `signoff/pending`) |
| SLVT at most 25% of cells | slice 4.6%, tracker 9.0% (placed); base top 17.3%, narrowed 15.3% (routed) | `make check-floorplan` (partitions) and the routed repair's summary (tops) | met |
| Starting utilization 53% slices, 54% tracker | 53.0% and 55.4% at floorplan, without the spares, at the outline fixed at RTL freeze; 54.4% and 57.5% placed | `make check-floorplan` | slice met; tracker 1.4 points over with STALL_COUNT and the mends in the RTL (listed) |
| Outline goals: slice 33,100, tracker 13,150, top 184,000 um2 | 33,027, 13,091, 183,505 (base) and 178,262 (narrowed) | signoff goals | met |
| Channels at most 15 um, 10 um after the give-back | as in release 1.2 (outline unchanged) | `make check-floorplan` | met |
| Narrowed revision keeps west and south pins, east pins move with the edge | 327 west and 128 south pins unchanged, 276 east pins 20 um west, dies 699.996 and 679.996 um wide; ports and pin order frozen against the base | `make check-pins` and signoff frozen | met |
| Channel capacity of the narrowed top against the base's demand | smallest margin 346 tracks | `make check-channels` | met |
| Layers: partitions M1 to M6, top M1 to M7; M8 and M9 power | as stated | signoff routing | met |
| Static IR drop within 3% (1.5% a level) | slice 0.56%, tracker 0.52%, base top 1.09%, narrowed top 1.30% | signoff ir | met; estimates, since the macro power is the specification's figure |
| Cells: slice 24,000, tracker 19,000, top 10,000 | 24,047, 20,302 (with STALL_COUNT and the mends) and 8,140 at synthesis; 31,778, 26,129, 13,884 and 13,457 after the routed repair | signoff size; `make cell-kinds` | within the sign-off bar; the tracker is 6.9% over its estimate (listed with its utilization) |
| Hold buffers at the slice's SRAM pins back to release 1.1's order (22; release 1.3) | 13 (release 1.2: 360) | `make cell-kinds` | met |
| Hold buffers in the base engine at most release 1.1's 4,342 (release 1.3) | 4,294 (slice 494 each, tracker 2,127, top 191); narrowed top 224 | `make cell-kinds` | met |
| Spare cells about 2% of each level's cell area | plans of 101.04, 76.55 and 38.97 um2 (1.99%, 2.00%, 2.03% of release 1.2's netlists), in 33, 25 and 11 clusters | `flow/LEVEL/spares.tcl`, `make cell-kinds` | met |
| STALL_COUNT (release 1.2 as an ECO, release 1.3 in the RTL) | in `rtl/`, `model/`, `tb/`, `tests/` | `runs/r20_release_1_3_base_layers.rst` | met |
| Mutants (26 of 30, 14 of 20 control) and coverage (90%) | slice 29 of 30 and 20 of 20, tracker 29 and 19, top 30 and 19; lines and branches 100% and 100% (slice), 98.8% and 97.5% (tracker), 99.1% and 98.0% (top) | signoff mutants and coverage | met, in CI for the top |

## Release 1.0

Release 1.0 is 5e157d5 (tag `v1.0`), the commit that records its release run. Its
sources are those of 708340b; fe6f016 and 5e157d5 add only records and documents.

`make signoff SIGNOFF_RECORD=--release` was run from a clean checkout of fe6f016 with
an empty build folder. It rebuilt every level from its sources to GDS (the same DEF
and GDS as `make signoff` of 708340b), ran `signoff run --release` on each level
against the record of 708340b (`runs/signoff.csv`), and then the project's own
checks (all 14 steps passed, the clock check among them).

| Level | Release run of fe6f016 | Open |
| --- | --- | --- |
| ppe_tracker | SIGNOFF PASS, 29 passed | nothing |
| ppe_slice | SIGNOFF PASS, 29 passed | the row-interleave rate |
| ppe_top, base | SIGNOFF PASS, 30 passed | the row-interleave rate, through its slices |
| ppe_top, narrowed | SIGNOFF PASS, 31 passed (frozen against the base) | the row-interleave rate, through its slices |

The tracker has nothing open. The slice, and both tops that hold four of it, carry
one open item: five or more chunks of one row interleaved at distinct beats sustain
676 beats per 1,000 cycles, not one a cycle (`signoff/pending`). The sign-off
command does not judge that rate against the requirement, so their release runs pass
its release bars with the item still open; they are released with it listed. The
other open items are the weaknesses listed below.

## Release 1.1

Release 1.1 recovers the hold repair that the sign-off corners, the uncertainty and
flat timing do not need (`runs/r14_hold_recovery.rst`). The repair margins are derived
in `doc/spec.rst` (Hold margins) from measured differences between the repairing timer,
sign-off and flat timing. Both repairs pad only the endpoints that miss their margin.
The scan chains are stitched again leaf by leaf once the clock tree is built, since no
hop within one clock leaf needed a hold buffer. The tracker's output hold budget is
40 ps from flat arrivals, and the top's M2 to M7 via stacks take two cuts, which the
narrowed top's north channel needed to route. The release also brings the mutant proofs
into the project (`make mutant-proofs`, `runs/r12_mutant_proofs.rst`) and a shift-mode
SDC in which an integrator's session times every endpoint (`runs/r13_shift_views.rst`).
The function, the RTL and the top-level testbench are those of release 1.0.

`make signoff` of b58926a from a clean checkout passed all 14 steps, with SIGNOFF PASS
at every level (`runs/r15_release_1_1.rst`); the figures below are from that run. The
release runs of 6d0903a against its record, with `make signoff SIGNOFF_RECORD=--release`
from a clean checkout, rebuilt the same DEF and GDS and passed all 14 steps:

| Level | Release run of 6d0903a | Open |
| --- | --- | --- |
| ppe_tracker | SIGNOFF PASS, 29 passed | nothing |
| ppe_slice | SIGNOFF PASS, 29 passed | the row-interleave rate |
| ppe_top, base | SIGNOFF PASS, 30 passed | the row-interleave rate, through its slices |
| ppe_top, narrowed | SIGNOFF PASS, 31 passed (frozen against the base) | the row-interleave rate, through its slices |

Release 1.1 is tagged `v1.1` on the commit that records its release runs; its sources
are those of b58926a, and 6d0903a and the release commit add only records and
documents.

| Figure | Release 1.0 | Release 1.1 | Difference |
| --- | --- | --- | --- |
| Hold buffers: slice, tracker, base top, narrowed top | 6,150, 4,703, 711, 1,386 | 458, 2,339, 171, 173 | -5,692, -2,364, -540, -1,213 |
| Hold buffers in the base engine (target at most 15,000) | 29,014 | 4,342 | -24,672 (-85%) |
| Routed cells: slice, tracker, base top, narrowed top | 36,127, 26,966, 13,897, 14,461 | 30,595, 24,555, 13,025, 13,070 | -5,532, -2,411, -872, -1,391 |
| Electrical repair: slice, tracker, base top, narrowed top | 3,949, 1,214, 3,994, 3,950 | 3,998, 918, 3,593, 3,626 | +49, -296, -401, -324 |
| Setup repair (buffers and rebuilt logic) | 238, 117, 330, 303 | 544, 398, 425, 434 | +306, +281, +95, +131 |
| Clock tree and scan enable tree | 1,500, 1,311, 322, 313 | 1,416, 1,336, 312, 319 | -84, +25, -10, +6 |
| Cell area, slice | 5,543.08 um2 | 5,095.59 um2 | -447.49 (-8.1%) |
| Cell area, tracker | 3,929.27 um2 | 3,734.32 um2 | -194.95 (-5.0%) |
| Cell area, base top | 1,951.10 um2 | 1,880.43 um2 | -70.67 (-3.6%) |
| Cell area, narrowed top | 1,994.35 um2 | 1,888.10 um2 | -106.25 (-5.3%) |
| Power, slice | 66.835 mW | 66.533 mW | -0.302 (-0.5%) |
| Power, tracker | 28.960 mW | 28.799 mW | -0.161 (-0.6%) |
| Power, base top | 303.799 mW | 302.355 mW | -1.444 (-0.5%) |
| Power, narrowed top | 303.812 mW | 302.279 mW | -1.533 (-0.5%) |
| Setup / hold, slice | +63.2 / +16.4 ps | +49.2 / +6.4 ps | -14.0 / -10.0 |
| Setup / hold, tracker | +13.5 / +15.0 ps | +12.9 / +14.4 ps | -0.6 / -0.6 |
| Setup / hold, base top | +11.3 / +15.3 ps | +36.6 / +10.5 ps | +25.3 / -4.8 |
| Setup / hold, narrowed top | +11.1 / +17.5 ps | +16.0 / +9.5 ps | +4.9 / -8.0 |
| Flat timing, base: SS setup / hold, FF setup / hold | +5.3 / +42.7, +226.7 / +16.3 ps | +36.2 / +36.1, +226.9 / +8.2 ps | +30.9 / -6.6, +0.2 / -8.1 |
| Flat timing, narrowed | +21.6 / +42.9, +224.9 / +17.3 ps | +21.2 / +39.8, +224.4 / +8.2 ps | -0.4 / -3.1, -0.5 / -9.1 |
| Skew SS / FF, base and narrowed | 75 / 86, 65 / 86 ps | 64 / 86, 64 / 86 ps | -11 / 0, -1 / 0 |
| IR drop: slice, tracker, base top, narrowed top | 0.65, 0.50, 1.32, 1.39% | 0.57, 0.43, 1.29, 1.41% | -0.08, -0.07, -0.03, +0.02 |

Release 1.0's figures are from `make signoff` of 708340b (`runs/r11_release_1_0.rst`,
and `runs/signoff.csv` of that release), and its cell counts from `make cell-kinds` on
a build of 5e157d5. Release 1.1's are from `make signoff` of b58926a
(`runs/r15_release_1_1.rst`), its cell counts from `make cell-kinds` on that run's
build; the added cells by kind are tabled there. Power is the sign-off command's
figure on the workload at the typical corner, with the SRAM power that the
specification assumes, so it is an estimate; a top's figure takes in its partitions'.
It falls by half a percent, since the macros are most of each level's power: in the
slice's per-instance table the hold buffers fell from 0.49 to 0.12 mW.

Release 1.0 stays buildable: `git checkout 5e157d5` (tag `v1.0`), then `make
slice-abstract tracker-abstract top-final narrow-final` with an empty build folder. A
second such build made for release 1.1 gave the four final DEF files the SHA-256 sums
recorded from the first (`runs/r14_hold_recovery.rst`, `runs/r15_release_1_1.rst`).

## Release 1.2

Release 1.2 builds every level from release 1.1's RTL with spare cells in its base
layers, about 2% of each level's cell area in clusters spread evenly over the area
where cells can stand (`doc/spec.rst`, Spare cells). In release 1.2 the sources of
release 1.1 stayed as they were, and the STALL_COUNT register (0x09,
`doc/interface.rst`) was a patch that make applied to a copy of them; the tracker's
base layers were built without it and the patch was put on them as an ECO, which
the tops merged without a new layout of their own. Release 1.3 moves the register
into the sources (RTL freeze, below), and the patch and its copy are gone from the
tree; they stay in the commits of release 1.2 (tag `v1.2`).

`make signoff` of 8600259 from a clean checkout passed all 14 steps with SIGNOFF PASS
at every level (`runs/r19_release_1_2.rst`). The release runs, `make signoff
SIGNOFF_RECORD=--release` from a clean checkout of d5480c0 (the commit that records
that run), rebuilt the same DEF and GDS (SHA-256 sums in the run record) and ran
`signoff run --release` on each level against the record, and then the project's
own checks; all 14 steps passed:

| Level | Release run of d5480c0 | Open |
| --- | --- | --- |
| ppe_tracker | SIGNOFF PASS, 30 passed (frozen against its base layers) | the ECO in the metal and via layers alone (fallback released); its clock window (208 to 253 ps) |
| ppe_slice | SIGNOFF PASS, 29 passed | the row-interleave rate |
| ppe_top, base | SIGNOFF PASS, 30 passed | the row-interleave rate, through its slices; its registers' window (485 to 561 ps) |
| ppe_top, narrowed | SIGNOFF PASS, 31 passed (frozen against the base) | the row-interleave rate, through its slices; its registers' window (475 to 563 ps) |

Release 1.2 is tagged `v1.2` on the commit that records its release runs; its
sources are those of 8600259, and d5480c0 and the release commit add only records,
documents and pictures.

The ECO: the patch's logic (`eco/stall_count_patch.sv`, 34 registers and 308 gates)
is synthesized onto the spare kinds and mapped to the nearest spares. On spare cells
alone, routed in the metal and via layers, it keeps the base layers (frozen passes
with `base_layers`) but misses setup by 1.34 ns after four attempts, since it takes 382
of the tracker's 540 spares over nearly every cluster (`make tracker-eco
ECO_MODE=spares`, `signoff/ppe_tracker_metal.toml`, listed in `signoff/pending`;
`runs/r18_spares_and_stall_count_eco.rst`). The release therefore puts the registers
on 34 spare flops, which are on the clock tree and the scan chains already, and the
gates as new cells among the locked base cells. In the build of 8600259 its frozen
check keeps ports, pins, pin order, outline, clock tree and placement: 313 cells
added (the 308 gates, two buffers of the electrical repair and three hold buffers),
none removed, resized or moved, 425 nets rerouted, wires changed on M2 to M6 (+371,
+1,377, +939, +2,795 and +639 um) and vias V12 to V56, and the ECO stage ran in 8 s.

![tracker with the ECO](runs/tracker_eco.png)

The patched tracker (`make tracker-eco-picture`, from the layout of 8600259's
`make signoff`): the patch's new cells in red, the spare flops it took in cyan,
unused spares in dark blue and the patch's wires in yellow.

Spares in the layouts of 8600259 (the base layers are those of 2f424ec, same sums):

| Level | Clusters | Flops | Gates | Buffers and inverters | Ties | Area | Taken by the ECO |
| --- | --- | --- | --- | --- | --- | --- | --- |
| slice | 27 | 81 | 513 | 108 | 162 | 108.25 um2 (2.09%) | none |
| tracker | 20 | 60 | 380 | 100 | 120 | 81.07 um2 (2.07%) | 34 flops |
| each top | 10 | 20 | 200 | 70 | 70 | 40.82 um2 (2.1%) | none |

Release 1.2 (`make signoff` of 8600259) against release 1.1 (`make signoff` of
b58926a), from the sign-off command's figures and `make cell-kinds` on each run's
build. Power is at the typical corner on the workload with the specification's SRAM
power, so it is an estimate. Four figures are given slice, tracker, base top,
narrowed top; the tracker's cells are its base layers' unless stated.

| Figure | Release 1.1 | Release 1.2 | Difference |
| --- | --- | --- | --- |
| Verdict | PASS at every level | PASS at every level | |
| Cells at synthesis | 24,047, 19,043, 8,106, 8,106 | the same (tracker with STALL_COUNT 19,481) | 0 |
| Port buffers | 592, 779, 453, 453 | 597, 779, 453, 453 | +5, 0, 0, 0 |
| Clock tree: builder buffers, flow delay and pad cells | 427 + 634, 575 + 514, 171 + 16, 174 + 16 | 451 + 6, 557 + 684, 213 + 15, 214 + 15 | -604, +152, +41, +39 |
| Scan enable tree | 347, 244, 115, 119 | 348, 260, 128, 143 | +1, +16, +13, +24 |
| Electrical repair | 3,998, 918, 3,593, 3,626 | 4,054, 834, 3,907, 3,304 | +56, -84, +314, -322 |
| Setup repair (buffers and rebuilt logic) | 544, 398, 425, 434 | 286, 720, 319, 553 | -258, +322, -106, +119 |
| Hold buffers | 458, 2,339, 171, 173 | 802, 2,367 (2,370 with the ECO), 446, 163 | +344, +28, +275, -10 |
| Hold buffers in the base engine (at most 15,000) | 4,342 | 6,024 | +1,682 |
| Spare cells (their tie cells) | none | 702 (162), 540 (120), 290 (70), 290 (70) | |
| ECO patch cells | none | tracker 313 | |
| Routed cells less taps, end caps and fill | 30,595, 24,555, 13,025, 13,070 | 31,177, 25,511 (25,824 with the ECO), 13,935, 13,302 | +582, +956, +910, +232 |
| Cell area, slice | 5,095.59 um2 | 5,184.04 um2 | +88.45 (+1.7%) |
| Cell area, tracker | 3,734.32 um2 | 3,908.68 um2 | +174.36 (+4.7%) |
| Cell area, base top | 1,880.43 um2 | 1,965.02 um2 | +84.59 (+4.5%) |
| Cell area, narrowed top | 1,888.10 um2 | 1,909.25 um2 | +21.15 (+1.1%) |
| Power (TT) | 66.533, 28.799, 302.355, 302.279 mW | 66.168, 29.218, 301.745, 301.182 mW | -0.5%, +1.5%, -0.2%, -0.4% |
| Leakage (TT) | 1.062, 0.427, 0.041, 0.041 mW | 1.060, 0.438, 0.036, 0.032 mW | -0.2%, +2.6%, -12%, -22% |
| Setup / hold, slice | +49.2 / +6.4 ps | +29.7 / +6.3 ps | -19.5 / -0.1 |
| Setup / hold, tracker | +12.9 / +14.4 ps | +29.0 / +12.6 ps | +16.1 / -1.8 |
| Setup / hold, base top | +36.6 / +10.5 ps | +23.9 / +0.9 ps | -12.7 / -9.6 |
| Setup / hold, narrowed top | +16.0 / +9.5 ps | +19.1 / +6.2 ps | +3.1 / -3.3 |
| Flat timing, base: SS setup / hold, FF setup / hold | +36.2 / +36.1, +226.9 / +8.2 ps | +14.3 / +7.7, +233.2 / +4.5 ps | -21.9 / -28.4, +6.3 / -3.7 |
| Flat timing, narrowed | +21.2 / +39.8, +224.4 / +8.2 ps | +14.3 / +30.3, +238.5 / +8.6 ps | -6.9 / -9.5, +14.1 / +0.4 |
| Skew SS / FF, base and narrowed | 64 / 86, 64 / 86 ps | 76 / 97, 87 / 85 ps | +12 / +11, +23 / -1 |
| Clock windows (plan 480 to 560 ps; partitions 200 to 250 ps) | met | base top's registers 485 to 561, narrowed 475 to 563, tracker 208 to 253 ps | missed by up to 5 ps, listed |
| IR drop | 0.57, 0.43, 1.29, 1.41% | 0.61, 0.47, 1.15, 1.44% | +0.04, +0.04, -0.14, +0.03 |

The spares' share of the cell area is 2.07% to 2.1% at every level; the tracker's
further rise is the STALL_COUNT patch (308 gates) and its larger setup repair in the
base layers. The slice's hold buffers rose at the SRAMs' write pins (360 against 22 in release
1.1), not in the scan chains. Nothing in the flow balances an SRAM's clock buffer
against the registers that write it. In release 1.1 the tree was brought into its
window by 634 delay cells on early leaves, which moved the registers later but not the
SRAMs' taps; in release 1.2 the tree, spare flops included, fitted the window's width
and one delay cell at its root moved everything, so each SRAM is now clocked about 24 ps after its
write registers at the fast corner (`runs/r19_release_1_2.rst`). The base top's 446 are
mostly at its output ports (229); they were not read one by one. The scan chains' last flops
stay where placement put them (ff5627f, `runs/r16_endpoints_and_setup_repair.rst`),
and the kit's delay cells stay barred after a trial on both partitions
(`runs/r17_hold_buffers_delay_cells.rst`). Release 1.1 stays buildable: `git checkout
60862c9` (tag `v1.1`), then `make slice-abstract tracker-abstract top-final
narrow-final` with an empty build folder; such a build at the start of this release's
work gave the four final DEF sums of release 1.1's record.

## Release 1.3

Release 1.3 (in progress) lays out every level's base layers again for tape-out, with
the STALL_COUNT register in the RTL (`runs/r20_release_1_3_base_layers.rst`):

- STALL_COUNT is in `rtl/`, `model/`, `tb/` and `tests/`; the patch and its copy are
  gone. The sources equal release 1.2's patched copy, one new test file aside, and the
  tracker bench's saturation step runs in CI. The ECO flow stays for the next late
  change (`make tracker-patch`); it was last used in release 1.2, where the change did
  not close in the metal and via layers alone and took new cells with the placement
  frozen (`runs/r18_spares_and_stall_count_eco.rst`, `runs/r19_release_1_2.rst`).
  That change's patch, its constraints and its connection table stay in `eco/`,
  outside the build and CI, since the RTL now holds the register; they run at
  259ad3b (tag `v1.2`) with `make tracker-eco` and `make tracker-eco
  ECO_MODE=spares`.
- Memory clocks: each SRAM's own clock buffer is set after the tree to the latest
  tap, drive and delay chain at which its write pins meet hold, with setup through it
  above a floor. Release 1.2's late buffer hung on a 22-load net 42 um from its driver
  (48 ps input slew at FF). The slice's SRAMs now lead the median of their write
  registers by 3.5 to 15.0 ps at FF (release 1.2: 1.8 ps before to 3.2 ps after), and
  the hold buffers at their pins fell from 360 to 13; the table of every SRAM at SS
  and FF is in the run record (`make memory-clocks`).
- The outline is fixed at RTL freeze: sized at 54% with STALL_COUNT, the tracker came
  out 13,203 um2 against its goal of 13,150, so each partition's settings give its
  die width (tracker 56.376 um, starting utilization 54.6%).
- The top's clock trunk has repeaters between the partition taps, no wire over 80 um:
  fast-corner skew 112 to 93 ps at the narrowed top.
- The spare plan is derived again from release 1.2's netlists, with floors for the
  kinds that the metal-only attempt ran out of, INVx2 and BUFx4, and 16-cell clusters
  (`doc/spec.rst`, Spare cells); no scan chain ends on a spare flop.
- Hold: the tracker's worst hold is an input whose port budget counts from a register
  that the sign-off command's SDC helper picks differently in the router's session
  (6 ps later at FF), and the base top's is a partition-to-top path whose capture
  clock the sign-off extraction makes 10 ps later. A hold ECO from sign-off's own
  timing (`mk/hold_eco.mk`, off by default) took them to +15.4 and +11.7 ps with 44
  and 2 buffers in trials; no whole sign-off run has been made with it.
- Three RTL defects found after those layouts are mended in the tracker and the top,
  each with a bench step that fails before the mend: a row of a new write group now
  opens only once its previous parity has left the result stream (`row_left`, two new
  tracker inputs), ERASURES is cleared only by a core reset and OPEN_REBUILD, and its
  passes field saturates at 255 while the request's pass field counts on. The tracker
  and both tops were laid out again; the slice's layout is unchanged
  (`runs/r21_tag_order_erasures_clock.rst`).

Release 1.3's base layers (`make signoff` of 21db460) and its layouts with the mends
(`make signoff` of c349c8b) against releases 1.2 (`make signoff` of 8600259) and 1.1
(of b58926a); four figures are given slice, tracker, base top, narrowed top. Power is
the sign-off command's estimate at the typical corner.

| Figure | Release 1.1 | Release 1.2 | Release 1.3, 21db460 | Release 1.3, c349c8b |
| --- | --- | --- | --- | --- |
| Verdict | PASS at every level | PASS at every level | PASS at every level (release runs not made) | PASS at every level (release runs not made) |
| Cells at synthesis | 24,047, 19,043, 8,106, 8,106 | the same (ECO 19,481) | 24,047, 19,481, 8,106, 8,106 | 24,047, 20,302, 8,140, 8,140 |
| Routed cells | 30,595, 24,555, 13,025, 13,070 | 31,177, 25,824, 13,935, 13,302 | 31,778, 25,510, 13,639, 13,632 | 31,778, 26,129, 13,884, 13,457 |
| Hold buffers | 458, 2,339, 171, 173 | 802, 2,370, 446, 163 | 494, 2,253, 167, 214 | 494, 2,127, 191, 224 |
| Hold buffers at macro or partition pins | 22 (slice) | 360, 635, 129, 138 | 13, 452, 132, 136 | 13, 440, 147, 174 |
| Hold buffers in the base engine | 4,342 | 6,024 | 4,396 | 4,294 |
| Spare cells | none | 702, 540, 290, 290 (with ties) | 759, 575, 297, 297 (ties apart) | 759, 575, 297, 297 (ties apart) |
| Cell area (um2) | 5,095.6, 3,734.3, 1,880.4, 1,888.1 | 5,184.0, 3,908.7, 1,965.0, 1,909.3 | 5,242.9, 3,926.7, 1,935.1, 1,942.8 | 5,242.9, 3,988.7, 1,972.8, 1,943.4 |
| Power (mW) | 66.53, 28.80, 302.36, 302.28 | 66.17, 29.22, 301.75, 301.18 | 66.69, 28.75, 303.15, 303.16 | 66.69, 28.68, 303.25, 303.06 |
| Leakage (mW) | 1.062, 0.427, 0.041, 0.041 | 1.060, 0.438, 0.036, 0.032 | 1.056, 0.434, 0.042, 0.036 | 1.056, 0.435, 0.043, 0.040 |
| Setup (ps) | +49.2, +12.9, +36.6, +16.0 | +29.7, +29.0, +23.9, +19.1 | +79.7, +40.9, +34.5, +36.8 | +79.7, +9.8, +20.2, +12.9 |
| Hold (ps) | +6.4, +14.4, +10.5, +9.5 | +6.3, +12.6, +0.9, +6.2 | +6.4, +10.8, +5.5, +13.0 | +6.4, +12.4, +11.2, +11.2 |
| Flat timing, base: SS setup / hold, FF setup / hold | +36.2 / +36.1, +226.9 / +8.2 | +14.3 / +7.7, +233.2 / +4.5 | +31.7 / +40.8, +244.8 / +8.7 | +30.0 / +38.5, +236.1 / +8.7 |
| Flat timing, narrowed | +21.2 / +39.8, +224.4 / +8.2 | +14.3 / +30.3, +238.5 / +8.6 | +31.7 / +39.9, +241.5 / +8.7 | +18.9 / +41.6, +228.5 / +8.7 |
| Skew SS / FF, base and narrowed (ps, nominal latest less earliest) | 64 / 86, 64 / 86 | 76 / 97, 87 / 85 | 79 / 84, 70 / 93 | 75 / 86, 72 / 99 (with the derates and pessimism removed: 128 / 118, 117 / 127) |
| Register windows | met | missed by up to 5 ps at three levels | missed by 2 to 6 ps at three levels | missed by up to 3 ps at three levels |
| IR drop | 0.57, 0.43, 1.29, 1.41% | 0.61, 0.47, 1.15, 1.44% | 0.56, 0.58, 1.08, 1.49% | 0.56, 0.52, 1.09, 1.30% |

![routed slice with its clock tree](runs/slice_clock.png)

The routed slice of 21db460 (`make slice-clock-picture`): the clock tree in yellow
and orange, each SRAM's own clock buffer, delay cells and wires in red, the eight
SRAMs in green. Release 1.2 stays buildable: `git checkout 259ad3b` (tag `v1.2`),
then `make slice-abstract tracker-abstract top-final narrow-final` with an empty
build folder; such a build of the slice and tracker base in this work gave release
1.2's recorded DEF sums.

## Outline

The outline is fixed with the RTL freeze, and each partition's settings give its die
width. The tracker is 56.376 um wide (its 3 macros and its cells at 54% starting
utilization before STALL_COUNT was in its RTL, 54.6% with it) and each slice 142.236 um (8 macros and its
cells at 53%), all 232.2 um tall (33,027 and 13,091 um2, under the goals of 33,100 and
13,150). At the top, a strip of rows 3.024 um wide along the west edge holds the
buffers of the west ports, and the tracker stands east of it. Partition origins lie on
the 144 nm grid that holds the M3 and M5 track pitches, with channels of 15 um rounded
down to it and a 9.984 um east channel. Bus channels of 14.976 um lie north and south.
The base die is 699.996 x 262.152 um (183,505 um2, under the goal of 184,000), 40 um
wider than the plan's 660 um because the slices take 142 um at 53% and the port buffer
strip 4 um. The narrowed die is 679.996 um wide (178,262 um2).

## Building

```
make top-final narrow-final        # every level to GDS, each stage saved under build/
make handoff                       # views of every level and a manifest (build/handoff)
make handoff-check                 # reads the views back
make signoff                       # every level from sources, the sign-off runs and own checks
make signoff SIGNOFF_RECORD=--release   # the same with each level's release run
make ci                            # the test command that .ci/run calls
make bench                         # model tests, tracker unit bench with its saturation step, top bench, backpressure at depth 5, four-state
make top-bench-depth BENCH_DEPTH=3 # the top bench from a copy of rtl/ppe_pkg.sv at another PORT_QUEUE_DEPTH (BENCH_DEPTH_RUNS)
make memory-clocks                 # each SRAM's clock against its write and read registers, SS and FF
make memory-path MEMORY_LEVEL=slice MEMORY_MACRO=...   # one SRAM's clock path at one corner (MEMORY_CORNER)
make tracker-final tracker_HOLD_TARGET=15   # with the hold ECO from sign-off's own timing (any level; off by default)
make tracker-patch ECO_PATCH_RTL=... ECO_PATCH_TOP=... ECO_PATCH_SDC=... ECO_CONNECT=...
                                   # a late change as an ECO on the tracker's final layout (ECO_MODE=spares: metal only)
make tracker-patch-synth ECO_RTL=...   # the changed RTL synthesized as the base was, for the ECO's proofs
make tracker-patch-picture ...     # the patched tracker with the ECO drawn over it
```

Every stage reruns only when the content of its inputs changes, and the layout stages
repeat exactly at the default thread count (7). `build/` is never committed. The tools
each step runs, with their versions, are listed in `tools/README.rst`. The project
needs the installed `signoff` command, the kit under `$FLOW_HOME/platforms/asap7`,
OpenROAD, KLayout (`$PYTHON_EXE` with its module), Verilator and the four team tools
named there, and `make mutant-proofs` needs Yosys with its SystemVerilog reader and
ABC (`yosys-abc`). `make signoff` runs the whole sign-off of the slice and tracker side by
side, then of both tops, at 6 cores each; more ran this 48 GB machine out of memory.

The hold ECO (`mk/hold_eco.mk`, `flow/hold_eco.tcl`) runs after the fill for a level
whose `LEVEL_HOLD_TARGET` is given: the sign-off command's slack step on the filled
layout, delay buffers in front of every endpoint that one of its sessions reads under
the target, the fill again, and the slack step once more, which must read the target.
It is off by default: the layouts of `runs/r20_release_1_3_base_layers.rst` and
`runs/r21_tag_order_erasures_clock.rst` were built without it, and its trials ran on
the layouts of 21db460 (the tracker at 15 ps and the base top at 11 ps).

## Tests

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top, the
slice through global placement and its equivalence proof against the RTL, `signoff run
--early` on every level, the floorplan and scan script on the placed slice, the
tracker's unit bench with the count's saturation step (`make tracker-bench`, which
the sign-off command's flattened copies cannot run), and the project's own Python
checks (`tests/`, `model/`). It prints a closing line
`N passed, N failed`.

The top-level testbench (`tb/ppe_tb.sv`) has twelve runs, the most that the sign-off
command takes, each checked against the reference model (`model/ppe_model.py`) and
held to the interface's beat order, so that no two results with one tag interleave;
the slice and tracker have unit benches of their
own (`tests/slice`, `tests/tracker`), which their sign-off runs include. The project's
own checks, each seen to fail on bad inputs in `tests/`:

| Check | What it judges |
| --- | --- |
| `make flat-timing LEVEL=top\|narrow` | setup and hold of each top with its partitions' netlists and extraction in place, at SS and FF, and the clock tree to every register, with and without the derates, that the clock check reads |
| `make check-clock` | insertion at most 600 ps and skew within 100 ps at SS and FF on the flat clock trees of both tops, with the derates and common path pessimism removed, over every pair of registers; every register of every level against the window of 480 to 560 ps at SS without the derates; each partition against its own window, and its skew at FF |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers |
| `make check-pins` | the narrowed top's west and south pins where the base has them, east pins moved 20 um with the edge, no north pin |
| `make check-channels` | the narrowed top's channel tracks against the base's routed demand |
| `make handoff-check` | the hand-off views read back in a timing session of the level above, and each GDS against its LEF |
| `make latency` | ingest to macro write at most 12 edges on every beat without contention, on the RTL, synthesized and final netlists |
| `make scan` | a pattern shifted through every chain of each level's netlist and of the chip |
| `make four-state` | no control output unknown after reset, in four-state simulation |
| `make cell-kinds` | the cells that each flow step added, by kind (`runs/r07_cell_kinds.rst`) |
| `make memory-clocks` | each SRAM's clock arrival on the final layouts against the median arrival of its write registers and of its read registers, at SS and FF; a report, which fails on a missing or unreadable table |
| `scripts/hold/through_summary.py` | the hold buffers by need, from the tables that `through_buffers.tcl` writes in sign-off sessions (each buffer's worst path and its slack less the buffers' delay): needed, margin only, spare and untimed |
| `scripts/hold/eco_list.py` | the hold ECO's list: endpoints under the target in any sign-off session, with the buffers each needs; fails on an output port under the target |
| `scripts/hold/hold_margins.py` | hold slack by path class, and its drift between stages, between the repair's timer and sign-off, and between a level and flat timing (the margins of `doc/spec.rst`) |
| `make mutant-proofs` | the surviving mutants slice 15 and tracker 3 against the original RTL, and changes of the same lines that must be found different |

## RTL freeze

RTL freeze is declared at commit 4fd5d0b. From then on every change under `rtl/` needs
a reason from a report, a review or a failing test, recorded in `runs/`. The only
change since is the STALL_COUNT register, made in release 1.2 as an ECO patch to a
copy of the sources (`runs/r18_spares_and_stall_count_eco.rst`) and moved into
`rtl/`, `model/`, `tb/` and `tests/` in release 1.3, since every level's base layers
are laid out again (`runs/r20_release_1_3_base_layers.rst`). After those layouts,
three failing bench runs led to changes in the tracker and the top: a row of a new
write group opens only once its previous parity has left the result stream (row
reuse in `+test=backpressure`), ERASURES is cleared only by a core reset and
OPEN_REBUILD (`+test=abort`), and its passes field saturates at 255 while the
survivor request's pass field counts on modulo 64 (`+test=rebuild`). The tracker and
both tops were laid out again with them (`runs/r21_tag_order_erasures_clock.rst`).

## Open items

- Five or more chunks at distinct beats with updates in one bank take less than one
  beat a cycle: 677 per 1,000 in the contention run, never below 500 (`doc/spec.rst`,
  Bank pipeline). A write buffer one entry deeper per macro would cost about 4,096
  cells a slice (`signoff/pending`, throughput/row_interleave).
- Release 1.3's release runs are not made and it is not tagged.
- The tracker's sign-off setup is +9.8 ps, under release 1.3's bar of +12.9 ps (the
  base layers of 21db460 read +40.9), on the path from `survivor_ready` to the pass
  sequencer's state, which flat timing reads at +30.0 ps at the base top; the path was
  not traced further. Its sign-off hold, +12.4 ps, is under release 1.1's +14.4 ps, at
  the ingest inputs, where the SDC helper picks a different reference register for
  the router than for sign-off. The hold ECO from sign-off's timing is off in the
  recorded layouts.
- Clock windows missed by up to 3 ps (`signoff/pending`), in nominal arrivals: the
  tracker's side-entry flops reach 253 ps (window 200 to 250), 8 of the tracker's flops
  reach 560.5 ps at the base top and 46 of slice 3's reach 560.8 ps at the narrowed top
  (plan 480 to 560).
- Skew with the derates, common path pessimism removed, is over 100 ps at both tops:
  127.5 ps (SS) and 118.1 ps (FF) at the base top, 117.2 and 127.0 ps at the narrowed
  top. The worst pairs part at the `clk` port, where the top's own tree and the trunk
  to the partitions begin, or at the trunk's first repeater, so little pessimism is
  removed. The plan's window spans 80 ps of nominal arrivals, and the derates add about
  5% of each register's unshared path on top of it: 100 ps needs about 50 ps of
  nominal spread or a common trunk that carries most of the insertion.
- The tracker's starting utilization is 55.4% at the outline kept from RTL freeze
  (54%), and it has 20,302 cells at synthesis against the plan's estimate of 19,000,
  with STALL_COUNT and the mends in its RTL. The outline goal of 13,150 um2 allows
  55.1% at best, so the outline is kept (`signoff/pending`,
  floorplan/tracker/utilization).
- No metal-only ECO has been run on these base layers (`signoff/pending`,
  eco/metal_only).
- The kit's delay cells stay barred (`doc/spec.rst`, Delay cells): on the tracker they
  broke slew and capacitance limits once routed and went onto port buffers. Of the
  slice's 458 hold buffers of release 1.1, 247 are needed at sign-off, all on input
  port paths, where an input's zero minimum delay counts from the reference
  register's early arrival (`runs/r17_hold_buffers_delay_cells.rst`); flat timing was
  not used to show whether the chip needs them.
- The sign-off command times the clock gates' test enables in shift mode since release
  1.1 (the endpoint rise, `runs/r16_endpoints_and_setup_repair.rst`), but no mode times
  the scan flops' own SE pins, which each mode holds constant.
- Mutants that survive or rest on more than a test: tracker 93 (a row-parity test in
  `rebuild_active`; no legal input sequence reaches it, by reasoning, without a proof),
  top 104 (`held_skip[0]` in the staging buffer, which moves two ingest transfers
  by one cycle in one contrived scenario; no documented rule bounds that timing, so no
  test pins it) and slice 15 (address bit 2 of one macro of bank 3 inverted on every
  access but the clear). `make mutant-proofs` proves tracker 3 (`new_erasure` without
  its reset) equivalent to the original lookup, with every reset three cycles or longer
  and outputs compared out of reset. It proves slice 15 equivalent to the original
  slice only from the state after the clear, with no later reset, so slice 15 stays
  listed (`runs/r12_mutant_proofs.rst`).
- The tracker's placement timing moves by up to 100 ps with small netlist changes; the
  staging buffer's `read_index` path and the `upd_ready` input are near the limit.
- The SRAM macros have a typical-only timing view, derated by 10% at every corner, so
  timing on macro paths and the IR figures are estimates.
