Release 1.3 base layers: STALL_COUNT in the RTL, memory clocks, outline and trunk
==================================================================================

Release 1.2 signs off every level, but its tracker needed every mask for the
STALL_COUNT register (the ECO did not close in the metal and via layers alone,
``runs/r19_release_1_2.rst``), and its base layers came out worse than release 1.1's
in hold buffers, the base top's hold margin and three clock windows. Since the
tracker's masks are cut again anyway, release 1.3 takes STALL_COUNT into the RTL and
lays out every level's base layers again. This record holds the changes, their
causes and figures, and the whole ``make signoff`` of the sources (21db460). The
release runs (``SIGNOFF_RECORD=--release``) of the commit that records it have not
been run yet.

Every figure below names the build it comes from. "The build of 21db460" is a build
from an empty folder at the default thread count; its four final DEF files have the
SHA-256 sums of the record run below, which rebuilt them from a clean clone.

The RTL change
--------------

Release 1.2 kept its sources as they were and made STALL_COUNT (0x09,
``doc/interface.rst``) a patch that make applied to a copy of ``rtl/``, ``tb/``,
``tests/``, ``model/`` and ``models/``. The register now stands in the sources
(9dcd895), and the copy, the patch and the rule that applied it are gone: the design
files, the sign-off configurations, the checks, CI and ``make signoff`` read the
sources in place. The reason: the tracker's base layers are laid out again for this
release, since release 1.2's tracker already needed new base layers for the ECO's
cells, so the change no longer has to wait for a late change in metal.

Release 1.2's patched copy was made again for review: ``cp -a rtl tb tests model
models`` from 259ad3b, then ``patch -p1 --fuzz=0 -i eco/stall_count.patch`` (every
hunk applied). ``diff -ruN -x cases -x __pycache__ -x .pytest_cache`` of each of the
five trees against the sources of 21db460 finds one difference: the new file
``tests/test_memory_clocks.py`` (the parser tests of ``make memory-clocks``). Every
file of ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``models/`` that release 1.2's
patched copy had is byte for byte the same in the sources, so no run, check or
assertion of the benches was removed or changed. The tracker unit bench's
saturation step runs in CI (``make tracker-bench``) and in ``make bench``.

The ECO flow stays for the next late change: ``make tracker-patch`` with the patch's
RTL, top, SDC and connections on the command line (``ECO_MODE=spares`` for metal
only), ``make tracker-patch-synth`` and ``make tracker-patch-picture``, with the
mapping, layer comparison and picture scripts and their tests.

The outline
-----------

``make signoff`` of 95e4bd4, the first whole run of this work, from a clean clone
with an empty build folder, rebuilt every level (the slice's, tracker's, base and
narrowed top's DEF sums of the work's own build), and ppe_slice passed (SIGNOFF PASS,
28 passed). ppe_tracker failed its goals::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 13203 (at most 13150)

The flow sized each partition's core from its synthesized cell area at the starting
utilization. With STALL_COUNT in the RTL the tracker has 19,481 cells at synthesis
(19,043 before), 3,331.0 um2 at the floorplan against 3,269.6, and at 54% the flow
made it 56.862 um wide instead of 56.376, 13,203 um2 against the goal of 13,150, and
moved every slice and the top's east edge 0.576 um. The plan fixes the outline at
RTL freeze (``doc/spec.rst``, Outline), and release 1.2's outline is kept. The run
was stopped after that result; the tops' sign-off did not run.

The partitions' settings now give the die width (0a16bcb): 56.376 um for the
tracker and 142.236 um for the slice. The floorplan log of the build of 21db460::

    outline: fixed die width 56.376 um, utilization 54.48% (56.862 um at 54%)
    outline: fixed die width 142.236 um, utilization 52.98% (142.236 um at 53%)

The tracker's starting utilization is therefore 54.48% by the flow's count and
54.6% by ``make check-floorplan``'s (which counts each flop at its scan twin's
size), over the specification's 54% (the check allows 1 point); the slice's is
unchanged (53.0%). At the denser tracker, legalizing the tree's delay cells moved one leaf
to 210.8 ps, under the tree stage's early bound of 211 ps, which stopped the stage;
such leaves now get two more passes after legalizing (pass 4 delayed 5 leaves, and
the tree stage ended at 211.1 to 247.2 ps).

Memory clocks
-------------

Cause. The flow hangs each SRAM's clock pin, after the tree is built, on a buffer
of its own beside the pin, fed from the input net of the leaf buffer of the nearest
ungated register. ``make memory-path`` (``scripts/clock/memory_path.tcl``) reads one
SRAM's clock path on a final layout at one corner, as ``make memory-clocks`` reads
it (the level's extraction and func SDC, no derate). On a build of 259ad3b (release
1.2, slice and tracker base; its DEF sums equal release 1.2's record), for the SRAM
of release 1.2's record path::

    memory g_bank[1].u_bank.g_macro[0].u_sram.u_macro, clock buffer ..._clock (BUFx8_ASAP7_75t_SL)
      fed by net clknet_4_2__f_clk: driver clkbuf_4_2__f_clk (BUFx6f_ASAP7_75t_SL), 22 sinks,
        62.8 um half perimeter, driver 42.3 um from the buffer
      ...
         22   41.8   42.2   20.7  112.2 ^ clkbuf_4_2__f_clk/Y (BUFx6f_ASAP7_75t_SL)
                     48.3    8.3  120.5 ^ ..._clock/A (BUFx8_ASAP7_75t_SL)
          1   25.4   24.5   24.5  145.0 ^ ..._clock/Y (BUFx8_ASAP7_75t_SL)

(columns fanout, capacitance in fF, slew, delay and time in ps, FF). The buffer's
input hangs on a net of 22 leaf buffers and 27.7 fF of wire, 42 um from its driver,
so it sees a 48 ps slew, where the register's leaf buffer sees 25 ps, and it drives
the macro's 25.4 fF clock pin, where the leaf buffer drives 18.6 fF over 24 flops.
That is why its delay (24.5 ps here, 34 ps with the derate in release 1.2's record)
exceeds the leaf buffer's (16.6 ps, 27 ps derated). Nothing set the buffer against
the registers that write the SRAM, and in release 1.2 the tree's root delay moved
every tap, the SRAMs' included, while release 1.1's leaf delay cells had delayed the
registers alone (``runs/r19_release_1_2.rst``).

Fix (a48b8ea). Once setup is repaired after the tree, ``balance_memory_clocks``
(``flow/lib/clock.tcl``) sets each SRAM's clock from its own buffer: it tries the
buffer on its leaf's input net and one level up, behind each chain of delay cells of
the level's list (none, one or two BUFx2 of a flavour), placed at the tap, in each of
eight drives, and keeps the latest setting at which the SRAM's write pins meet the
hold margin at every corner of the session with setup through the SRAM above a floor
of 20 ps; where none does, the setting that misses the worse of the two by least.
The buffer and its delay cells are then dont_touch. The same SRAM in the build of
21db460 (FF, no derate)::

         8   24.6   17.2   13.5   83.8 ^ clkbuf_2_2_0_clk/Y (BUFx12f_ASAP7_75t_SL)
                    18.1    2.1   85.8 ^ ..._clock_pad0/A (BUFx2_ASAP7_75t_R)
          1    6.8   24.9   23.3  109.2 ^ ..._clock_pad0/Y (BUFx2_ASAP7_75t_R)
                    25.8    2.6  111.7 ^ ..._clock/A (BUFx6f_ASAP7_75t_L)
          1   25.4   28.7   21.1  132.9 ^ ..._clock/Y (BUFx6f_ASAP7_75t_L)
                    22.3    3.0  135.8 ^ g_bank[1].u_bank.g_macro[0].u_sram.u_macro/clk
    ...
                    18.3    1.3  135.8 ^ g_bank[1].u_bank.g_macro[0].held_data[123]$_DFF_P_/CLK

The SRAM is now tapped one level up, behind one delay cell placed at the tap, and is
clocked with its write register (135.8 ps both); its write pin's hold slack on this
view is +21.9 ps against the 50 ps macro hold.

``make memory-clocks`` reports each SRAM's clock arrival against the median arrival
of the registers that write it (the start points of its inputs) and of those its
outputs reach, at SS and FF, on the final layouts (no derate). Release 1.2 is the
build of 259ad3b named above, release 1.3 the build of 21db460; differences are the
SRAM's arrival less the median, in ps:

========  ======  ============  =========  =========  ========  =========  =========  ========
Level     Corner  SRAM          1.2 clock  vs write   vs read   1.3 clock  vs write   vs read
========  ======  ============  =========  =========  ========  =========  =========  ========
slice     SS      bank 0/0      234.2      -1.8       +2.4      227.4      -4.4       -4.0
slice     SS      bank 0/1      235.4      +0.2       +3.7      206.9      -24.3      -24.5
slice     SS      bank 1/0      239.7      +1.2       +5.9      227.2      -4.7       -7.2
slice     SS      bank 1/1      240.6      +2.2       +6.7      219.6      -12.7      -14.7
slice     SS      bank 2/0      231.0      -9.2       -7.9      243.2      +8.3       +8.9
slice     SS      bank 2/1      232.5      -7.7       -6.4      227.0      -7.9       -7.3
slice     SS      bank 3/0      234.5      -3.9       +3.3      226.4      -6.4       -8.2
slice     SS      bank 3/1      231.0      -7.6       -0.2      205.5      -27.3      -29.1
slice     FF      bank 0/0      146.9      +1.6       +1.6      138.8      -11.3      -12.7
slice     FF      bank 0/1      148.4      +3.2       +3.1      133.5      -14.3      -18.0
slice     FF      bank 1/0      148.0      +2.0       +2.2      135.8      -11.5      -15.5
slice     FF      bank 1/1      148.2      +2.4       +2.4      132.4      -15.0      -18.9
slice     FF      bank 2/0      146.4      -1.0       -0.3      146.0      -3.5       -3.9
slice     FF      bank 2/1      148.7      +1.6       +2.0      138.8      -9.4       -11.1
slice     FF      bank 3/0      150.5      +2.3       +3.6      141.7      -7.1       -10.1
slice     FF      bank 3/1      146.4      -1.8       -0.5      135.3      -13.3      -16.5
tracker   SS      stage 0       251.2      +14.8      +6.3      218.5      -13.4      -26.1
tracker   SS      stage 1       249.6      +13.1      +4.7      216.5      -15.5      -28.1
tracker   SS      status        228.1      -12.1      -0.2      248.5      +17.4      +16.6
tracker   FF      stage 0       172.5      +22.4      +16.9     152.3      +2.5       -6.0
tracker   FF      stage 1       170.7      +20.6      +15.1     145.4      -4.4       -12.8
tracker   FF      status        150.0      -5.5       +1.4      154.1      +4.9       +4.8
========  ======  ============  =========  =========  ========  =========  =========  ========

Bank k/m is ``g_bank[k].u_bank.g_macro[m]``, stage m ``u_stage.g_macro[m]`` and status
``u_status`` (683 write and 256 read registers a slice SRAM, 1,320 and 256 a stage
SRAM, 496 and 936 the status SRAM). Release 1.2's slice SRAMs sat within 3 ps of the
median of their write registers at FF and still needed 360 hold buffers at their
pins: the median hides the data registers that launch into them, and the macro's
50 ps hold, the 8 ps of uncertainty and the derate on the unshared clock paths need
the SRAM clocked about 13 to 15 ps before its write registers at FF. In release 1.3
the slice's SRAMs lead the median by 3.5 to 15.0 ps at FF. The tracker's staging
SRAMs, 21 to 22 ps late in release 1.2, are within 4.4 ps at FF; its stage SRAM 0 is
still fed from a leaf 87 um away (``make memory-path MEMORY_LEVEL=tracker``: 75 ps
slew at its buffer's input), and even its earliest tap leaves its write pins 2.2 ps
short of hold on the tree stage's estimates (``clock: u_stage.g_macro[0] hold -20.9
to -2.2 ps, setup 57.2 to 20.1 ps, parent tap`` in ``build/tracker/cts.log``), since
setup through the SRAM reaches its floor first.

Hold buffers at macro pins (``make cell-kinds``): slice 13 (release 1.1: 22, release
1.2: 360), tracker 452 (release 1.2: 635).

The top's clock trunk
---------------------

On the first build of this work with the fixed outline (0a16bcb), ``make
check-clock`` failed the narrowed top: its own registers reached 566 ps at SS (plan
480 to 560) and its skew at FF was 112 ps (limit 100), the slices' registers arriving
later slice by slice along the trunk (285 to 313 ps at slice 0, 360 to 387 ps at slice
3). The partition pins' arrivals on those layouts, read without derates from the
routed extraction (a session of the top with one corner loaded)::

    one repeater a tap   tracker  slice0  slice1  slice2  slice3
    base, SS               302.9   311.3   318.1   307.6   308.8
    base, FF               152.7   165.2   182.7   196.1   211.8
    narrowed, SS           300.9   304.3   308.4   313.5   328.2
    narrowed, FF           150.2   159.2   185.3   206.3   234.4

The trunk ran one repeater under each partition's clock pin, 110 to 160 um apart,
and each tap waited for the farthest through delay cells: 230 ps of HB4xp67 and BUFx2
cells at the tracker's tap, 70 ps at slice 3's. Those cells' delay halves from SS to
FF, while the trunk's, mostly wire, fell only to 0.74 of it, so taps balanced at SS
parted at FF. The trim stage's log also shows the routed east taps up to 68 ps later
than the placement estimates the taps were set on (``clock: u_slice3 pin from 372.1
to 328.2 ps on the routed extraction, target 308.1, 2 flavour swaps``), which its
flavour swaps could not take back.

The trunk now has repeaters between the taps as well, no wire longer than 80 um
(84b0c6e, 9 repeaters for 5 taps), so its delay is mostly cell delay, which scales
with the taps' delay cells. The pins on the build of 21db460, read the same way::

    80 um trunk wires    tracker  slice0  slice1  slice2  slice3
    base, SS               301.8   309.3   307.0   305.1   310.6
    base, FF               152.5   164.0   178.0   193.6   208.5
    narrowed, SS           305.0   307.7   307.3   307.2   320.8
    narrowed, FF           152.5   163.2   180.1   197.4   216.4

The pins' spread at FF fell from 59 to 56 ps at the base and from 84 to 64 ps at the
narrowed top. ``make check-clock`` on the two builds:

=====================  ==========================  ==========================
                       one repeater a tap          80 um trunk wires
=====================  ==========================  ==========================
base, SS registers     top 487 to 553 ps, skew 68  top 477 to 555 ps, skew 79
base, FF skew          87 ps                       84 ps
narrowed, SS           top 495 to 566 ps, skew 76  top 495 to 562 ps, skew 70
narrowed, FF skew      112 ps                      93 ps
=====================  ==========================  ==========================

Skew is within 100 ps at both corners at both tops. The windows of the top's own
registers are missed by 3 ps (base, early end: the ``u_merge1.head_beat`` registers
behind one clock gate) and 2 ps (narrowed, late end: the two flops of spare cluster
``spare_01`` alone); both are listed in ``signoff/pending`` with the tracker's
window. The routed east tap still lands late (``build/LEVEL/trim.log``: base 331.2 ps
before the trim and 311.0 after, target 307.7; narrowed 344.6 and 320.8, target
308.0) and is listed. The trunk's placement
estimates differ from its routed extraction at the tree stage; no cause was found:
the same database read back in a new session gives the east tap 32 ps later than in
the session that built it, on the same wire model.

Clock windows and skew
----------------------

``make check-clock`` on the build of 21db460 (flat arrivals with the derates, the
partitions on their own layouts):

==============  =================================  =========  =========
Level           Registers at SS                    Skew SS    Skew FF
==============  =================================  =========  =========
slice           211 to 244 ps (200 to 250)         -          -
tracker         212 to 256 ps (200 to 250)         -          -
base top        top 477 to 555, partitions 491     79 ps      84 ps
                to 552 ps (480 to 560)
narrowed top    top 495 to 562, partitions 492     70 ps      93 ps
                to 558 ps (480 to 560)
==============  =================================  =========  =========

Insertion is at most 562 ps at SS (limit 600). Three windows are missed by 2 to 6 ps
and stay in ``signoff/pending``: the tracker's (53 registers past 250 ps, the latest
``u_stage.g_entry[0].info`` at 256.3 ps and 12 spare flops), the base top's own
registers (477 ps) and the narrowed top's (562 ps).

Hold
----

Sign-off hold by level, from ``signoff run --only slack`` on the build of 21db460
(the record run below gives the same figures), against release 1.1's (the target):

============  =========  ===========  =====================================================
Level         Hold       Release 1.1  Worst hold path (FF)
============  =========  ===========  =====================================================
slice         +6.4 ps    +6.4 ps      (from the record run)
tracker       +10.8 ps   +14.4 ps     ``ingest_row[0]`` to ``u_ingest.spare_fields[13]``
base top      +5.5 ps    +10.5 ps     ``u_slice0`` (``upd_col_ready``) to ``u_distribute.main_col_pending[0]``
narrowed top  +13.0 ps   +9.5 ps      ``u_tracker`` to ``u_distribute.spare_payload[135]``
============  =========  ===========  =====================================================

The tracker and the base top miss release 1.1's hold; both paths were traced.

The tracker's worst path is an input with the port budget's minimum delay, which the
SDC counts from the register nearest the mean clock arrival (``at_mean_arrival`` of
the sign-off command's SDC helper, midway between early and late). The helper has
one form for the sign-off command's timer and one for the router, and on the same
layout, at FF with one corner loaded, both find the same mean (148.33 and 148.46 ps)
but pick different registers near it: sign-off ``u_lookup.g_table[7].row[3]``, whose
early arrival is 137.1 ps, the router ``u_ingest.head_data[113]`` (and, with both
corners loaded as in the flow's repair, ``u_ingest.spare_data[20]`` at 143.2 ps). So
the flow reads the ingest inputs about 6 ps later than sign-off: its repair met the
17 ps margin on this path (17.8 ps in the flow's session) where sign-off reads
+10.8 ps. With the flow's extraction in the sign-off session the path reads
+12.4 ps, so 1.6 ps of the difference is extraction.

A trial on a copy of the build of 21db460 (not committed): a second hold repair on
the routed tracker in a session with the fast corner alone (margin 17 ps, existing
cells locked, incremental routing, 0 markers) added 21 hold buffers on 19 endpoints
and read +17.2 ps there, but sign-off read +10.9 ps on the same path as before, since
that session's reference register was again not sign-off's. A margin that covers
the difference at the input ports pads every internal path as well (margin 21 ps in
the same trial: 297 buffers on 291 endpoints). The item is listed.

The base top's worst path launches from slice 0 (its view's clock-to-output of
``upd_col_ready``, 206 ps at FF) and is captured by a top register whose clock the
sign-off session reads at 363.8 ps and the flow's repair session at 354.0 ps; the
difference grows along the top's own tree from its root (22.3 against 22.0 ps at the
root buffer, 152.1 against 147.6 ps four levels down). It is the extraction: the same
sign-off session (func, FF) with the flow's ``build/top/eco.spef`` in place of its own
``parasitics/FF.spef`` reads the base top's worst hold at +17.4 ps, against +5.5 ps.
The sign-off extraction gives the top's clock nets about 5% more capacitance (for
example 15.34 against 14.58 fF on ``clknet_3_0_0_clk``, 23.80 against 22.50 fF on
``clknet_leaf_0_clk``), which over the 15 levels of the top's own tree delays the
capture clock by about 10 ps at FF, while the launch from the partition runs through
its timing view. The routed repair's margin (17 ps) does not cover that on these
paths.

A trial on a copy of the build of 21db460 (not committed; the scripts stayed outside
the project): a hold repair on the routed base top in a session of the router with
the fast corner alone and the sign-off run's ``parasitics/FF.spef`` read in place of
the flow's extraction found the worst hold at +5.35 ps (sign-off: +5.5), inserted 12
hold buffers on the 12 endpoints under a 12 ps margin with the other cells locked,
and routed them incrementally (0 markers). The sign-off command's ``--only slack`` on
the result read hold +13.4 ps and setup +34.5 ps (unchanged), with 179 hold buffers
in the top. The same on the tracker, with its sign-off ``FF.spef`` and a 15.5 ps
margin, read +12.8 ps before (sign-off: +10.8), inserted 18 buffers, and sign-off read
+10.9 ps after, on the same input path: there the reference register, not the
extraction, is what differs. A repair of the endpoints that sign-off itself lists
under the target, by buffers inserted at those pins, takes both: the hold ECO
below. On the layouts of 0a16bcb (one
repeater a tap) the same path was the worst at +10.2 ps; slice 0's pin moved 1.2 ps
earlier at FF with the new trunk, so most of the 4.7 ps lost lies on the capture
side, in the top's own tree, which was built again.

Flat timing (``make flat-timing``, both tops, the build of 21db460): base setup
+31.7 ps and hold +40.8 ps at SS, +244.8 and +8.7 ps at FF; narrowed +31.7, +39.9,
+241.5 and +8.7 ps. Flat hold at FF is at least +8 ps at both tops.

Hold buffers
------------

``make cell-kinds`` on the build of 21db460, by the pins they serve:

=========  =====  ===========  ===========  ============  ==============
Level      All    Scan inputs  Data inputs  Output ports  Macro or
                  alone        and logic                  partition pins
=========  =====  ===========  ===========  ============  ==============
slice      494    24           457          0             13
tracker    2,253  208          1,486        106           452
base top   167    22           13           0             132
narrowed   214    49           29           0             136
=========  =====  ===========  ===========  ============  ==============

The tracker has one more buffer that serves a scan and a data input at once. In the base engine (the top, the tracker and four slices) that is 167 +
2,253 + 4 x 494 = 4,396, 54 over release 1.1's 4,342; listed. Release 1.2's base
engine had 6,024.

The base top's hold buffers by need: ``scripts/hold/through_buffers.tcl`` on both
modes' sign-off sessions at FF (``HOLD_SIGNOFF=OUT/timing/MODE/FF
HOLD_OUT=MODE.tsv openroad -no_init -exit scripts/hold/through_buffers.tcl``, on the
``--only slack`` run above), then ``python3 scripts/hold/through_summary.py
--margin 17 func.tsv shift.tsv``. For each buffer it takes the worst hold path
through it and that slack less the delay of the path's hold buffers, so the load and
wires that the buffers bring are left aside::

    need     endpoint         buffers
    margin   top register          19
    margin   u_slice1 pin           1
    needed   top register           9
    needed   u_tracker pin        123
    spare    u_slice0 pin           4
    spare    u_slice1 pin           3
    spare    u_tracker pin          1
    untimed  -                      7
    total: margin 20, needed 132, spare 8, untimed 7; 167 buffers

132 are needed for sign-off hold at FF: 123 on the tracker's register port pins
(``reg_wdata``, ``reg_addr``, ``reg_we``, ``reg_req``), where the top's register-port
inputs meet the tracker's ``reg_clk`` registers, and 9 at top registers. 20 serve the
routed repair's 17 ps margin alone, 8 leave more than 17 ps without them (placed by
the tree stage's repair and passed by later changes), and 7 have no hold path
through them at FF in either mode: they feed scan-enable pins (of the reset
registers and of spare flops), which each mode holds constant, while the flow repairs
them with the enable left free; whether the chip needs them is not judged by any mode
(Open items of the README). Only
the fast corner was read. Release 1.2's 446, 229 of them at output ports, are gone
with its layout: release 1.3's base top has none at output ports.

Setup
-----

Sign-off setup (``--only slack``, the build of 21db460): slice +79.7 ps, tracker
+40.9 ps, base top +34.5 ps, narrowed top +36.8 ps, all above release 1.1's worst
(+12.9 ps). The worst setup paths' ends are read from the record run below.

Spare cells
-----------

The plans of ``flow/LEVEL/spares.tcl`` (``scripts/spares/plan.py`` on release 1.2's
routed netlists, ``doc/spec.rst``, Spare cells): slice 33 clusters, 101.04 um2;
tracker 25, 76.55 um2; each top 11, 38.97 um2, about 2% of those netlists' cell
area. ``make cell-kinds`` counts the spare cells with their ties: slice 759, tracker
575, each top 297. No scan chain ends on a spare flop (8dc2cec). No metal-only ECO
was run on these base layers (``signoff/pending``, eco/metal_only).

make signoff of 21db460
-----------------------

``make signoff`` was run from a clean clone of 21db460, beside the project so that
the lock was compared, with an empty build folder (``--record``, 6 cores for each of
the two sign-off runs side by side). It rebuilt every level from its sources to GDS
and the hand-off, ran the sign-off command whole on the two partitions and then on
both tops, and then the project's own checks. It took 2 h 46 min (16:14 to 19:00),
and all 14 steps passed. The DEF files are those of the build of 21db460 that the
figures above come from:

================================  ================================================================
File                              SHA-256
================================  ================================================================
``slice/final.def``               ``bfc780a40afdee56abda325bcbf724065ae656e00822fe4e4dcbe38e70b4f1bc``
``slice/final.gds``               ``7922f4e5ece8ae153785700775dbd8df63a4e160f41f83139e14e24939397d28``
``tracker/final.def``             ``1689abb90bc0294e60c4c99c74f4c28f94d67d545fcfddedd28bd4dcf32421db``
``tracker/final.gds``             ``bc016592a159cff9a2fb7d72d25e2a896a9a8b080dedae1cd24a2aff3fd26dc7``
``top/final.def``                 ``3fe5cc5cc13317fc20cffe56642cdd18eceb022da6a5c8dd7b0a2bec8f118999``
``top/final.gds``                 ``91112e9ca490d1d716ba83433e1d589e7487a4404e231ddcf586c700a3e6a0f6``
``narrow/final.def``              ``4a5947e2a9495f4b2d0c896e553534e1ed5d6aa2b26287de37b188b7d1ec0156``
``narrow/final.gds``              ``fee425790d41255c696d2a1dc288d265457f2d805e0a2699b3e10ed85b728805``
================================  ================================================================

=================  ========================================================================
Step               Result
=================  ========================================================================
layouts            pass, every level to GDS and the hand-off
ppe_slice          SIGNOFF PASS, 28 passed (lock compared); setup +79.7 ps, hold +6.4 ps, IR 0.56%
ppe_tracker        SIGNOFF PASS, 28 passed; setup +40.9 ps, hold +10.8 ps, IR 0.58%
ppe_top, base      SIGNOFF PASS, 29 passed (levels: both partitions' verdicts); +34.5, +5.5 ps, IR 1.08%
ppe_top, narrowed  SIGNOFF PASS, 30 passed (frozen: ports and pin order); +36.8, +13.0 ps, IR 1.49%
flat-timing        pass; base +31.7 / +40.8 ps (SS), +244.8 / +8.7 ps (FF); narrowed +31.7 / +39.9, +241.5 / +8.7 ps
clock              pass, 9 passed and 3 open on the pending list; skew base 79 ps (SS) and 84 ps (FF), narrowed 70 and 93 ps
floorplan          pass
pins               pass
channels           pass
views              pass
latency            pass
scan               pass
four-state         pass
=================  ========================================================================

Setup and hold are the worst over both modes and the slow, typical and fast corners.
The worst setup paths: slice ``scan_in[3]`` to ``row_r_data[23]`` (the port budget),
tracker ``u_ingest.head_fields[2]`` to ``u_lookup.b_rebuild_select[7]``, base top
``u_distribute.main_payload[226]`` to slice 3 and narrowed top
``u_distribute.main_payload[227]`` to slice 3; none starts or ends at a spare cell.
The run wrote its figures to ``runs/signoff.csv`` (``--record``). Power is the
sign-off command's estimate at the typical corner on the workload, with the
specification's SRAM power; leakage is at the typical corner.

=====================  =========  =========  =========  =========
Figure                 slice      tracker    base top   narrowed
=====================  =========  =========  =========  =========
cell area (um2)        5,242.9    3,926.7    1,935.1    1,942.8
power (mW)             66.692     28.752     303.152    303.159
leakage (mW)           1.056      0.434      0.042      0.036
wire length (um)       466,540    229,092    455,915    447,818
IR drop                0.56%      0.58%      1.08%      1.49%
die area (um2)         33,027     13,091     183,505    178,262
=====================  =========  =========  =========  =========

The narrowed top's IR drop, 1.49%, is 0.01 points under the 1.5% a level.

The hold ECO in the flow
------------------------

The trials above led to a hold ECO stage in the flow (a42887a, ``mk/hold_eco.mk``,
``flow/hold_eco.tcl``), off unless a level's ``LEVEL_HOLD_TARGET`` is given: after
the fill, the sign-off command's slack step runs on the layout, every endpoint that
one of its sessions (both modes, all three corners, ``scripts/hold/signoff_endpoints.tcl``)
reads under the target gets one delay buffer for each 10 ps it lacks, in front of its
pin, with every other cell locked and the touched nets routed again, the layout is
filled again, and the slack step runs once more; the stage fails if it reads less
than the target. In a clone of the work (the stage's files as committed in a42887a, the
tracker's run before the last edit of ``mk/hold_eco.mk``, which only skips the
second slack step when nothing is under the target), with a build folder that
started from copies of the build of 21db460; the flow laid each level out again
from the floorplan to the same routed design before the stage:

* ``make tracker-final tracker_HOLD_TARGET=15``: 44 of 11,488 endpoints under 15 ps,
  44 buffers; sign-off hold +10.8 to +15.4 ps, setup +40.9 ps unchanged.
* ``make top-final top_HOLD_TARGET=11`` (with the tracker of 21db460): 2 of 6,856
  endpoints under 11 ps, 2 buffers; sign-off hold +5.5 to +11.7 ps, setup +34.5 ps
  unchanged.

Those are ``--only slack`` figures; no whole sign-off run has been made with the
stage on, and it is not on in the layouts of this record.

Not run
-------

* The release runs (``make signoff SIGNOFF_RECORD=--release``) of the commit that
  records the run above; release 1.3 is not tagged.
* No whole sign-off run with the hold ECO on, nor of the narrowed top or the slice
  with it.
* No metal-only ECO on these base layers.
* The base top's hold buffers were read at FF only; the estimate without them leaves
  their load and wires aside. The tracker's 2,253 and the slice's 494 were not read
  path by path.
* The cause of the difference between the top's tree-stage estimates and its routed
  trunk was not found.
* No hold repair was run on the sign-off extraction with the sign-off session's own
  reference registers, which the two hold traces above point to; the trial with one
  corner loaded is the only one.
