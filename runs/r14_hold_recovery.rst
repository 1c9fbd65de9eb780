Hold repair recovery
====================

Release 1.0 signed off every level, but hold buffers were half of the cells that the
flow added to the partitions. This record takes the layouts of release 1.0 as the
baseline, finds what each hold buffer was for, and follows the changes of c0b64fb and
81a59c8 that take out those the sign-off corners, the uncertainty and flat timing do not need.
The margins themselves are derived in the specification (section *Hold margins*).

Baseline
--------

``v1.0`` was checked out and built from an empty build folder (``make -j2 top-final
narrow-final slice-abstract tracker-abstract``, 7 threads a level). Its final DEF files
have these SHA-256 sums, so a later build of the tag can be compared with them::

    5fb439ad5e58e3a0cdb5e0a663814f12abedb96ecd07c11d3d6a3fc642f92020  slice/final.def
    db5533aca81ffeb225b5dd57db4e1d387ec3ec7235befce3e4877c612e3af223  tracker/final.def
    06b00e5037d64fe141c83f89be99e01c4eea5a92383826b6653a2cbfe3715121  top/final.def
    f2616cb772bb8fd868cea38355888635080c6d10426c67b1729e528edf04459a  narrow/final.def

On these layouts ``signoff run --only slack`` of every level gave the setup and hold
slack of ``runs/signoff.csv`` of release 1.0 to the last digit, and ``make
flat-timing`` the figures of ``runs/r11_release_1_0.rst``. ``make cell-kinds`` first
failed on the narrowed top, on a buffer that the routed repair names ``wire*`` for a
long net. The rule now counts it with the electrical repair. The before column of the
tables below is from these runs and from ``runs/signoff.csv`` of release 1.0.

Sign-off hold slack by path class at the fast corner, worst and median in ps, from
``scripts/hold/hold_margins.py classes`` on each level's sign-off timing tables. A
port path starts or ends at a port of the level, a block path ends at a partition
pin.

=================  ==============  ==============  ==============  ==============
Class              slice           tracker         base top        narrowed top
=================  ==============  ==============  ==============  ==============
scan inputs        16.4 / 27.4     17.1 / 28.3     15.3 / 23.3     17.5 / 22.7
register to reg.   19.5 / 51.2     16.5 / 69.8     30.8 / 71.9     21.9 / 70.1
macro pins         20.5 / 43.6     26.9 / 45.5     none            none
partition pins     none            none            20.3 / 160.3    20.7 / 166.7
port paths         28.8 / 40.7     15.0 / 45.7     28.8 / 96.2     26.0 / 87.7
=================  ==============  ==============  ==============  ==============

What the hold buffers were for
------------------------------

Four causes were found, each from the stage tables, the logs and the layouts.

* The margins. Both repairs asked 20 and 10 ps on top of the 8 ps uncertainty. The
  measured differences between the repairing timer and sign-off (3.5 to 10.9 ps),
  between flat timing and the levels' own sign-off (flat is 1.3 ps or more better),
  and between placement estimates and extraction (1st percentile 2.3 to 6.5 ps) give
  smaller margins, derived in the specification.
* Padding of endpoints that already met the margin. The routed repair of the tracker
  found its worst endpoint at +11.0 ps against a margin of 10 ps and still added 540
  buffers, for 941 endpoints that it judged narrow for coupling and variation. Both
  repairs now pad only the endpoints that miss their margin. The rest of the repair's
  overshoot above its margin is the step of one buffer, about 13 ps at the fast
  corner.
* Scan hops between clock leaves. The chains followed location alone, so three hops
  in four joined flops of different clock leaves. In the slice, no hop within one
  leaf had a hold buffer, and 4,061 of 5,990 hops between leaves had one (4,738
  buffers). Once the tree is built, the chains are now stitched again leaf by leaf.
* The tracker's output hold budget of 60 ps past its edge. Flat timing of release 1.0
  put the top's registers on average 4 ps (base) and 20 ps (narrowed) after the
  tracker's at the fast corner, against the 60 ps assumed, and met those ports with
  114 ps of hold slack. The budget is now 40 ps (specification, *Port budgets*).

Scan hops, from each level's final DEF (``scripts/hold/scan_hops.tcl``)::

    level     layout   hops   same leaf   between leaves   buffered   flop-to-flop distance
    slice     v1.0     7,959  1,969       5,990            4,061      20.7 mm
    slice     81a59c8  7,959  7,577         382               10      26.5 mm
    tracker   v1.0     5,218  2,004       3,214            1,905      14.1 mm
    tracker   81a59c8  5,218  4,724         494              172      15.3 mm
    base top  v1.0     2,411  1,752         659              278       6.2 mm
    base top  81a59c8  2,411  2,291         120                7       6.5 mm

The chains are 28% longer in the slice, since a leaf's flops are not always next to
each other, and the scan nets are local within a leaf.

Attempts
--------

Each attempt was judged on the repair after the tree and on the sign-off slack of the
routed layouts (``signoff run --only slack``), with flat timing of both tops.

1. Margins from the release 1.0 measurements alone (11/5 ps slice, 15/8 tracker, 11/7
   top) and no padding. Hold buffers went to 1,656, 2,843, 236 and 194. Sign-off hold
   stayed positive (slice +6.5, tracker +7.7, base top +1.5, narrowed +1.7 ps), but
   the paths from input ports showed larger differences to sign-off (tracker 9.4, top
   7.1 and narrowed 10.9 ps). Their budgets count from the register nearest the mean
   clock arrival, which a session of two corners picks otherwise than sign-off, one
   corner a session. The routed margins were raised to cover them (11 ps tracker,
   12 ps top).
2. The chains stitched again leaf by leaf after the tree. The slice's hold buffers
   fell to 429 and the tracker's to 2,217. The narrowed top then failed its route:
   6 markers, all on M3 to M5 beside one M7 strap in the north channel, over an
   empty stretch of rows. There the M2 to M7 stacks at every rail took pads of
   0.54 um on M3 to M6, so the horizontal wires across the strap had about a third of
   their tracks less. Routing the marked nets again after taking their wires off left
   5 markers, so the stacks were cut to two vias each, which also took the narrowed
   top's global route from 797 edges over the adjusted capacity to 291.
3. c0b64fb: both together, with the tops' margins at 16/12 ps. Its layouts passed
   sign-off slack at every level, but ``make signoff`` from a clean checkout failed
   the slice's equivalence, RTL and gate-level checks: 10 registers and 2 macro
   inputs differed from the synthesized netlist. Walking back from ``scan_out``, the
   restitch had passed through a repair buffer that also drove functional loads and
   moved its input to the new last flop. The slack runs alone had not shown it. The
   run was stopped there.
4. 81a59c8: the walk stops at a buffer that serves more than the chain's end, and the
   pin it fed moves instead. The tracker's tree window starts at 211 ps, since its
   extracted arrivals came out at 199.7 ps against the window's 200. Equivalence and
   structure pass at every level.

Results
-------

Layouts of 81a59c8, from a build in the working tree at that commit. Cell counts from
``make cell-kinds``; slack, equivalence and structure from ``signoff run --only
equiv,structure,slack``, each level in a run of its own.

=====================================  ============  ============  ============  ============
Figure                                 slice         tracker       base top      narrowed
=====================================  ============  ============  ============  ============
hold buffers, v1.0                     6,150         4,703         711           1,386
hold buffers, 81a59c8                  458           2,339         171           173
routed cells, v1.0                     36,127        26,966        13,897        14,461
routed cells, 81a59c8                  30,595        24,555        13,025        13,070
sign-off setup / hold (ps), v1.0       +63.2/+16.4   +13.5/+15.0   +11.3/+15.3   +11.1/+17.5
sign-off setup / hold (ps), 81a59c8    +49.2/+6.4    +12.9/+14.4   +36.6/+10.5   +16.0/+9.5
equivalence and structure, 81a59c8     pass          pass          pass          pass
=====================================  ============  ============  ============  ============

In the base engine (the top, the tracker and four slices) hold buffers went from
29,014 to 4,342, against a target of at most 15,000. Most of the tracker's remaining
buffers serve the staging buffer (``u_stage``), its macro pins (652 buffers) and the
registers around them. Cell area and power come from the whole sign-off runs, which
have not been made on these layouts.

Hold slack at sign-off by path class, worst and median in ps, 81a59c8:

=================  ==============  ==============  ==============  ==============
Class              slice           tracker         base top        narrowed top
=================  ==============  ==============  ==============  ==============
scan inputs        6.4 / 27.3      14.4 / 27.4     14.9 / 23.2     9.5 / 23.2
register to reg.   8.6 / 52.5      16.4 / 70.8     19.5 / 68.4     18.8 / 65.2
macro pins         6.7 / 43.1      24.2 / 47.7     none            none
partition pins     none            none            16.4 / 150.0    16.4 / 153.4
port paths         9.5 / 27.0      15.8 / 40.8     10.5 / 84.7     16.2 / 75.7
=================  ==============  ==============  ==============  ==============

Flat timing and the clock check of the same layouts (``make flat-timing``, ``make
check-clock``, both passed), and the scan flush (``make scan SCAN_STAGE=final``):

===========================  =======================  =======================
Figure                       v1.0                     81a59c8
===========================  =======================  =======================
base, SS setup / hold        +5.3 / +42.7 ps          +36.2 / +36.1 ps
base, FF setup / hold        +226.7 / +16.3 ps        +226.9 / +8.2 ps
narrowed, SS setup / hold    +21.6 / +42.9 ps         +21.2 / +39.8 ps
narrowed, FF setup / hold    +224.9 / +17.3 ps        +224.4 / +8.2 ps
base, registers SS / FF      483-558, 282-368 ps      494-558, 282-368 ps
narrowed, registers SS / FF  490-555, 278-363 ps      493-557, 282-368 ps
skew SS / FF, base           75 / 86 ps               64 / 86 ps
skew SS / FF, narrowed       65 / 86 ps               64 / 86 ps
===========================  =======================  =======================

The base top's thinnest margin in release 1.0, flat setup of +5.3 ps from
``u_distribute.main_payload[21]`` to slice 3's row queue behind a branch that the trim
slowed, is now +36.2 ps: the top's own registers spread over less than the window
less its margins, so the trim no longer slows the gated branches, and the worst flat
setup path is ``survivor_ready`` into the tracker.

At the fast corner the registers arrive later slice by slice along the trunk (slice 3
at 335 to 368 ps against the tracker's 282 to 318), since the taps are trimmed at the
slow corner only. Skew stays at 86 ps of the 100 allowed at both tops. In the build of
c0b64fb the narrowed top reached 96 ps with the same trim, so the margin moves by
about 10 ps between layouts. Balancing the taps at the fast corner as well would need
each tap's delay split between cells and wire in the proportion of the trunk's own, so
that both corners move together. It was not tried in this release; it is the first
thing to do before a change that lengthens the trunk.
Not done here
-------------

* No second build of ``v1.0`` was compared with the sums above in this run.
* The HB delay cells of the kit stay barred, so a miss of a few ps still takes a whole
  buffer of about 13 ps.
* The slice's remaining 425 buffers on data inputs were not read path by path.
* ``make signoff`` of 81a59c8 was not run: cell area and power of each level against
  release 1.0's, the gate-level, power, IR, DRC and LVS checks of the new layouts, and
  the release runs are still to come.
