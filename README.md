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
PICTURE_STAGE=final`), drawn from the layout that `make signoff` of 8600259 built:
the tracker at the west end behind the strip of port buffers, and slices 0 to 3
running east, with the bus channels north and south.

**Status: release 1.2 is signed off (tag `v1.2`), with the items listed below.**
Release 1.2 lays out every level again with spare cells in its base layers and adds
the STALL_COUNT register to the tracker as an ECO on those base layers (Release 1.2
below). `make signoff` of 8600259 from a clean checkout passed all 14 steps, with
SIGNOFF PASS at every level: ppe_slice 28 passed, ppe_tracker 29 (frozen against its
base layers), base top 29 and narrowed top 30 (`runs/r19_release_1_2.rst`). The
release runs of d5480c0, which records that run, rebuilt the same DEF and GDS and
passed all 14 steps, with SIGNOFF PASS at every level against the record. Listed and
not met: the ECO in the metal and via layers alone missed setup, so the tracker takes
the patch's logic as new cells with its placement frozen (eco/metal_only in
`signoff/pending`); three clock windows are missed by up to 5 ps; and margins fell
(Open items). Release 1.1 is 60862c9 (tag `v1.1`).

## Targets against measured results

Figures are from `make signoff` of 8600259, run from a clean checkout with an empty
build folder (`runs/r19_release_1_2.rst`): the installed `signoff` command run whole
on each level with `--record` (figures in `runs/signoff.csv`, excerpts in
`runs/signoff_excerpts.rst`) and the project's own checks on the same layouts. They
are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. The tracker's
figures are those of its final layout, the ECO on its base layers.

| Target | Measured | Source | State |
| --- | --- | --- | --- |
| Core clock 1.0 GHz, setup uncertainty 30 ps, hold 8 ps, both modes, SS and FF | setup +29.7 ps, hold +6.3 ps (slice); +29.0, +12.6 ps (tracker); base and narrowed top +23.9 and +19.1 ps setup, +0.9 and +6.2 ps hold | signoff slack | met at every level; base top hold +0.9 ps (release 1.1: +10.5) |
| Flat timing across the levels | base top +14.3 ps setup, +7.7 ps hold (SS), +233.2 and +4.5 ps (FF); narrowed +14.3, +30.3, +238.5, +8.6 ps | `make flat-timing` | met |
| Throughput one beat a cycle | `ingest_beats_per_kcycle` 1000; `row_interleave_beats_per_kcycle` 676 | bench runs workload and contention, signoff bench | met for up to four chunks of one row interleaved; five or more give 676 per 1000 (listed) |
| Ingest to macro write at most 12 cycles | worst 10 edges on every beat without contention (61,344 beats); 11 with a bank conflict (4,096 beats) | `make latency` on the RTL and on the synthesized and final netlists | met |
| Register clock 200 MHz, asynchronous | crossings bounded and synchronized | signoff crossings, tracker and both tops | met |
| Port delays (ingest 450, survivor 500, result 400, register 2.5 ns) | met at the top's ports, through a buffer of the top's own at every port | signoff slack and electrical, both tops | met |
| Insertion at most 600 ps and skew within 100 ps | base 485 to 561 ps, skew 76 ps (SS), 280 to 377 ps, 97 ps (FF); narrowed 475 to 563 ps, 87 ps (SS), 280 to 365 ps, 85 ps (FF) | `make check-clock` on the flat arrivals | met |
| Registers in 480 to 560 ps (plan); partitions 200 to 250 ps | base top's own registers 485 to 561 ps, narrowed top's 475 to 563 ps; tracker 208 to 253 ps, slice 213 to 247 ps | `make check-clock` | not met by up to 5 ps at three levels (listed in `signoff/pending`) |
| SLVT at most 25% of cells | slice 4.9%, tracker 10.9% (placed); base top 13.0%, narrowed 10.4% (routed) | `make check-floorplan` (partitions) and the routed repair's summary (tops) | met |
| Starting utilization 53% slices, 54% tracker | 53.0% and 54.1% at floorplan, without the spares; 54.4% and 56.1% placed | `make check-floorplan` | met |
| Outline goals: slice 33,100, tracker 13,150, top 184,000 um2 | 33,027, 13,091, 183,505 (base) and 178,262 (narrowed) | signoff goals | met |
| Channels at most 15 um, 10 um after the give-back | base 14.87 to 14.90 um, east 9.98 um; narrowed 9.83 to 9.97 um, east 10.00 um | `make check-floorplan` | met |
| Narrowed revision keeps west and south pins, east pins move with the edge | 327 west and 128 south pins unchanged, 276 east pins 20 um west, die 20.000 um narrower; ports and pin order frozen against the base | `make check-pins` and signoff frozen | met |
| Channel capacity of the narrowed top against the base's demand | smallest margin 341 tracks across the east channel | `make check-channels` | met |
| Layers: partitions M1 to M6, top M1 to M7; M8 and M9 power | as stated | signoff routing | met |
| Static IR drop within 3% (1.5% a level) | slice 0.61%, tracker 0.47%, base top 1.15%, narrowed top 1.44% | signoff ir | met; estimates, since the macro power is the specification's figure |
| Cells: slice 24,000, tracker 19,000, top 10,000 | 24,042, 19,475 (with STALL_COUNT) and 8,101 in the final netlists, buffers and ties aside; 31,177, 25,824, 13,935 and 13,302 after the routed repair | signoff size; `make cell-kinds` | met |
| Hold buffers in the base engine at most 15,000 (release 1.1) | 6,024 (slice 802 each, tracker 2,370, top 446); narrowed top 163 | `make cell-kinds` | met |
| Spare cells about 2% of each level's cell area (release 1.2) | slice 2.09%, tracker 2.07%, each top 2.1%, in 27, 20 and 10 clusters | `make cell-kinds`, signoff size | met |
| STALL_COUNT as a metal-only ECO, frozen with base_layers kept (release 1.2) | metal-only form misses setup by 1.34 ns; the released form keeps ports, pins, pin order, outline, clock tree and placement (313 cells added, 0 removed, resized or moved, 425 nets rerouted) | signoff frozen and slack, tracker | not met in metal alone (listed); the fallback passes |
| Cell area, power and leakage against release 1.1 (release 1.2) | area +1.7%, +4.7%, +4.5%, +1.1%; power -0.5%, +1.5%, -0.2%, -0.4% (slice, tracker, base top, narrowed top) | signoff size and power (`runs/signoff.csv`) | stated (Release 1.2); power is an estimate on the workload with the specification's SRAM power |
| Mutants (26 of 30, 14 of 20 control) and coverage (90%) | top 30/30 and 19/20; tracker 29/30, 19/20; slice 29/30, 20/20; lines and branches 100% (slice), 98.8% and 97.4% (tracker), 99.1% and 98.0% (top) | signoff mutants and coverage | met, in CI for the top |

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

## Outline

The outline is fixed with the RTL freeze. The tracker is 56.376 um wide (its 3 macros
and its cells at 54% starting utilization) and each slice 142.236 um (8 macros and its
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
make bench                         # model tests, tracker unit bench with its saturation step, top bench, four-state
make memory-clocks                 # each SRAM's clock against its write and read registers, SS and FF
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

## Tests

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top, the
slice through global placement and its equivalence proof against the RTL, `signoff run
--early` on every level, the floorplan and scan script on the placed slice, the
tracker's unit bench with the count's saturation step (`make tracker-bench`, which
the sign-off command's flattened copies cannot run), and the project's own Python
checks (`tests/`, `model/`). It prints a closing line
`N passed, N failed`.

The top-level testbench (`tb/ppe_tb.sv`) has twelve runs, each checked against the
reference model (`model/ppe_model.py`); the slice and tracker have unit benches of their
own (`tests/slice`, `tests/tracker`), which their sign-off runs include. The project's
own checks, each seen to fail on bad inputs in `tests/`:

| Check | What it judges |
| --- | --- |
| `make flat-timing LEVEL=top\|narrow` | setup and hold of each top with its partitions' netlists and extraction in place, at SS and FF, and the register arrivals that the clock check reads |
| `make check-clock` | every register of every level of both tops against the window of 480 to 560 ps, insertion at most 600 ps and skew within 100 ps, on the flat arrivals; each partition against its own window |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers |
| `make check-pins` | the narrowed top's west and south pins where the base has them, east pins moved 20 um with the edge, no north pin |
| `make check-channels` | the narrowed top's channel tracks against the base's routed demand |
| `make handoff-check` | the hand-off views read back in a timing session of the level above, and each GDS against its LEF |
| `make latency` | ingest to macro write at most 12 edges on every beat without contention, on the RTL, synthesized and final netlists |
| `make scan` | a pattern shifted through every chain of each level's netlist and of the chip |
| `make four-state` | no control output unknown after reset, in four-state simulation |
| `make cell-kinds` | the cells that each flow step added, by kind (`runs/r07_cell_kinds.rst`) |
| `make memory-clocks` | each SRAM's clock arrival on the final layouts against the median arrival of its write registers and of its read registers, at SS and FF; a report, which fails on a missing or unreadable table |
| `scripts/hold/hold_margins.py` | hold slack by path class, and its drift between stages, between the repair's timer and sign-off, and between a level and flat timing (the margins of `doc/spec.rst`) |
| `make mutant-proofs` | the surviving mutants slice 15 and tracker 3 against the original RTL, and changes of the same lines that must be found different |

## RTL freeze

RTL freeze is declared at commit 4fd5d0b. From then on every change under `rtl/` needs
a reason from a report, a review or a failing test, recorded in `runs/`. The only
change since is the STALL_COUNT register, made in release 1.2 as an ECO patch to a
copy of the sources (`runs/r18_spares_and_stall_count_eco.rst`) and moved into
`rtl/`, `model/`, `tb/` and `tests/` in release 1.3, since every level's base layers
are laid out again (`runs/r20_release_1_3_base_layers.rst`).

## Open items

- Five or more chunks of one row interleaved at distinct beats sustain 676 beats per
  1,000 cycles (at least 625 by the bench), not one a cycle. A write buffer one entry
  deeper per macro would cost about 4,096 cells a slice (`signoff/pending`,
  throughput/row_interleave).
- The STALL_COUNT ECO on spare cells alone, in the metal and via layers, misses setup
  by 1.34 ns after four attempts (`signoff/pending`, eco/metal_only); the tracker takes
  the patch's logic as new cells with its placement frozen.
- Clock windows moved by the spare cells: the tracker's registers reach 253 ps (window
  200 to 250 ps), the base top's own registers 561 ps and the narrowed top's 475 to
  563 ps (plan 480 to 560); skew stays within 100 ps (`signoff/pending`). At the fast
  corner the registers still arrive later slice by slice along the trunk, skew 97 ps
  at the base top, 3 ps inside the limit; balancing the taps at the fast corner was not
  tried.
- Margins that fell with the spare cells: base top sign-off hold +0.9 ps (release 1.1
  +10.5), from the tracker's `upd_data` outputs through its timing view to the top's
  distribution registers at the fast corner (flat timing reads no hold path under
  +4.5 ps there); slice setup +29.7 ps (+49.2); flat setup +14.3 ps at both tops, on
  a path between two spare flops that the ECO took.
- The hold buffers rose in the slice (458 to 802) at the SRAMs' write pins: the SRAMs'
  clock buffers are not balanced against their write registers, and release 1.2's tree
  no longer delays those registers leaf by leaf (`runs/r19_release_1_2.rst`). Padding
  each SRAM's buffer to its registers' arrival would change the base layers, so it was
  not done. The base top's 446 (171 in release 1.1), mostly at output ports, were not
  read one by one.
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
