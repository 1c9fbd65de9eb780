Tag order, ERASURES and the clock checks with OCV
=================================================

Three RTL defects and two clock checks that were weaker than the requirements were
mended, and the levels that changed were laid out again: the tracker, for all three
defects, and both tops, for the row parity pulse that the first one adds. The slice's
RTL and settings are unchanged, and its final DEF is that of release 1.3's base
layers (SHA-256 ``bfc780a4...``).

Row parities of two groups under one tag
----------------------------------------

The interface lets beats of different results interleave, so the buffer manager sorts
them by tag, which holds only while no two results with one tag are in flight. A write
group ends when its last chunk completes, and its parities still draining leave
afterwards, for as long as ``result_ready`` stays low. The next group could then fill
a row whose previous parity had not yet left, and the result stream carried both
parities of that row interleaved.

Cause
~~~~~

A row's pool accumulator returns to the pool at its release (``free_next`` on
``rel_pulse`` in ``ppe_tracker_pool.sv``), which a slice signals once every drained
beat is in its result FIFO, not once the beats have left the engine, and the row tag
table is cleared at OPEN_WRITE. The next group's row takes whichever accumulator the
allocator offers, often in another slice, and the merge stages interleave its drain
with the old parity's beats still queued behind slice 0's FIFO. Column parities always
drain through one accumulator and FIFO, and a rebuilt chunk's next use waits for
``rebuilt_left``, so neither can meet this.

The top-level testbench did not see it: it matched each beat by kind, row, column and
beat number against the model's results in order, and two interleaved parities of one
row still match beat by beat. The result check now follows the interface's beat order
in every run: a beat must continue a result of its tag in flight, or be beat 0 of a
result while no other result with that tag is in flight. The twelve earlier runs pass
it on the previous RTL.

The steps ``tag_reuse`` of ``tests/gen/gen_cases.py`` end a group with the parities
of rows R, R+1 and R+2 (pool accumulators 0 to 2, slices 0 to 2) and of column 3
(slice 3) held behind a low ``result_ready``. They open the next group with the
stream taking one beat in eight, write 0 to 3 chunks of other rows, and write row R
again once all but 6 to 9 beats of the old row R parity have left, holding the
stream low for 3,000 cycles. The old accumulators are released by then, so the new
row R completes while the stream is held. The steps run for R = 6, 6, 33 and 62, with
0, 1, 2 and 3 chunks of other rows first. The sign-off command takes at most twelve
bench runs, and the design file has twelve, so the steps follow the existing steps
of ``+test=backpressure``, after a core reset, rather than forming a run of their
own. The existing steps and their results are unchanged.

Fix
~~~

The top stages beat 31 of every row parity transferred on ``result_*`` twice, as it
does ``rebuilt_left``, into two new tracker inputs, ``row_left`` and
``row_left_row``. The lookup keeps a flag per row, set when the row's drain is marked
and cleared by ``row_left`` for that row, and OPEN_WRITE copies them into a second set
of flags, which ``row_left`` also clears. While a row's second flag is set, beat 0 of
a host chunk of that row that would take a new accumulator stalls in the lookup
register, decided from flops alone. A single set of flags would also hold back a
chunk of a row already completed in the current group, which must be dropped at once
as ROW_COMPLETE or DUPLICATE, and telling those apart from the row counts would put
a late signal into the stall.

The new pins stand with ``rebuilt_left``: on the tracker's south edge, with the same
300 ps input budget in ``constraints/ppe_tracker.sdc`` and
``signoff/ppe_tracker_design.toml``, and in the pin-side rules of
``scripts/check_floorplan.py``.

Results
~~~~~~~

``make top-bench`` and ``make top-bench-depth`` (``PORT_QUEUE_DEPTH`` 5, from a
build-folder copy of ``rtl/ppe_pkg.sv``), with the new check and steps, on the
previous RTL (094ba51) and after the change:

==================  ============================================  ============================================
Run                 Before                                        After
==================  ============================================  ============================================
backpressure, 2     BENCH FAIL, 4 MISMATCH (rows 6, 6, 33, 62)    BENCH PASS, STALL_COUNT 3111, 3363, 3299, 3297
backpressure, 5     BENCH FAIL, 4 MISMATCH (rows 6, 6, 33, 62)    BENCH PASS, STALL_COUNT 3107, 3300, 3299, 3297
eleven others, 2    BENCH PASS                                    BENCH PASS, the same output lines
==================  ============================================  ============================================

::

  MISMATCH backpressure cycle 153754 step 1128: result kind 0 row 6 col 0 started before
    the earlier result with its tag had left (its beat 29 still to come)

The STALL_COUNT reads after the change are those of the four new groups, in each of
which row R waits in the lookup until its old parity has left (about 3,000 cycles
against 62 to 348 before). The eleven other runs, and the first two STALL_COUNT reads
of ``+test=backpressure`` (9988 and 463), are the same as on the previous RTL.
``make bench`` passes whole: the model tests, the tracker unit bench (whose slice
stand-in now pulses ``row_left`` a fixed time after each row parity drain), the
twelve top bench runs, ``+test=backpressure`` at depth 5 and the four-state checks of
all three levels.

Synthesis of the two levels, on the previous RTL (094ba51) and after:

========  ===========  ===========  ============  ============
Level     Cells        Registers    Area (um2)    Worst slack
========  ===========  ===========  ============  ============
tracker   19,484       5,257        6,326.6       -781.8 ps
tracker   19,907       5,385        6,371.2       -779.5 ps
top       8,111        2,415        1,227.7       +276.4 ps
top       8,145        2,429        1,233.4       +276.5 ps
========  ===========  ===========  ============  ============

Synthesis slack is by ideal clocks before repair. The path through the new stall
was not timed on its own.

The tracker unit bench prints the same lines before and after the change. The sign-off
command's steps that CI runs on the top (``signoff run signoff/ppe_top.toml --only
lock,design,bench,mutants,coverage``) passed on the changed sources: 16 bench items,
3 coverage items, and of 52 mutants 49 caught, 2 equivalent and 1 survived (104,
``held_skip[0]`` in the staging buffer, listed in the README). A mutant in the new
stall (``mode_write`` stuck at 0) was caught by ``+test=backpressure``. With a
thirteenth run in ``designs/ppe_top.json`` the design step had failed ("bench/runs:
13 runs (at most 12)").

``make mutant-proofs`` of the three tracker cases, whose patches touch lines that the
change left as they were, gave the expected verdicts on the changed lookup: tracker_3
equivalent, tracker_3_reset_high and tracker_3_any_fire different.

ERASURES across OPEN_WRITE and ABORT
------------------------------------

The interface keeps ERASURES from the end of a rebuild until the next OPEN_REBUILD,
but the lookup cleared its erasure count with the row and column counts on every INIT
pulse, which OPEN_WRITE and the end of an ABORT raise as well. After a rebuild that
left the block (20,10), (20,11), (21,10), (21,11) erased, ERASURES read 0x00020000 for
0x00020004 after OPEN_WRITE and again after the ABORT. The count now has a register of
its own, cleared by a core reset and by the accepted OPEN_REBUILD (``rebuild_open``, the
pulse that clears the passes field in the pass sequencer), while the row and column
counts still clear at every INIT. The model already kept the value.

ERASURES passes past 255
------------------------

The pass sequencer counted passes in 8 bits without saturation, and the same counter
gave the survivor request's pass field (``passes[5:0]``), so the register read 255 and
then 0 once the 256th pass had ended. ``passes`` now stops at 255, and a 6-bit
``pass_number`` of its own, cleared with it at RUN and reset, gives the request field,
which keeps counting modulo 64. The bench's back end can now fail a read of a rebuilt
chunk, which the steps need: every row pass rebuilds (0,0) from row 0, and every column
pass asks for the rebuilt (0,0) as a survivor of (1,0) and gets ``ingest_error``, so
the passes never end. ERASURES is read at the start of row passes 254, 256 and 258,
and the requests of passes 256 and 257 must carry pass fields 0 and 1 (a probe that
took the field from the saturating count failed with "unexpected survivor request ...
pass 63").

Bench runs
----------

The sign-off command takes at most twelve bench runs, and ``designs/ppe_top.json`` has
twelve, so each new set of steps follows an existing run after a core reset: the row
reuse ends ``+test=backpressure``, the ERASURES steps end ``+test=abort`` and the
saturation steps end ``+test=rebuild``. The earlier steps of each run and their
results are unchanged. Built from the RTL before the mends (094ba51) with the new bench
and cases, and from c28f7a9:

==============  ======================================================================  ==========
Run             Before the mends                                                        After
==============  ======================================================================  ==========
backpressure    4 MISMATCH: rows 6, 6, 33 and 62 started before their old parity left   BENCH PASS
abort           4 MISMATCH: ERASURES 00020000 for 00020004 twice, 0 for 2, 0 for 5      BENCH PASS
rebuild         3 MISMATCH: ERASURES 00000003, 00020003 and 00020000 for 00ff0003       BENCH PASS
==============  ======================================================================  ==========

::

  MISMATCH rebuild cycle 240401 step 273: register 0x05 read 00000003, expected 00ff0003 under mask ffffffff
  MISMATCH abort cycle 19776 step 197: register 0x05 read 00020000, expected 00020004 under mask ffffffff

``make top-bench`` passes all twelve runs; ``+test=rebuild`` now takes 11 s and
``+test=backpressure`` 17 s, the whole set about 45 s.

Clock insertion and skew with OCV
---------------------------------

The requirements set insertion at most 600 ps and skew within 100 ps at SS with OCV.
The arrival tables that ``scripts/check_clock.py`` judged were written after
``unset_timing_derate``, so both figures were nominal, and insertion, skew and, at SS,
the plan's 480 to 560 ps window were one item per top and corner, which one pending
row for the window turned OPEN as a whole.

The partitions' arrival runs and flat timing now write every pin of the clock tree
with its parent and its early and late arrival, with the constraints' 5% derates and
without them (``scripts/clock/clock_tree.tcl``). Insertion is the latest late arrival
with the derates. Skew is the worst pair of registers over the whole tree, the late
arrival of one less the early arrival of the other less the pessimism of the path they
share, found at each tree pin between two of its child subtrees
(``scripts/clock/clock_tree.py``). The window stays on nominal arrivals, as the plan
sets it. Insertion, skew and window are items of their own (``clock/insertion/...``,
``clock/skew/...``, ``clock/window/...``), so a pending row for one waives nothing
else. The walk was compared with every pair on random trees in the tests, and on the
base top at SS with OpenSTA's own ``report_clock_latency`` (452.7 to 582.9 ps, the same
pins and values), ``report_clock_skew -hold`` (the same latencies and 88.8 ps of
pessimism removed) and 28 register-to-register paths, whose launch, capture and
pessimism agreed within 0.001 ps.

Before the layout of this record (release 1.3's base layers, 21db460's DEF), with the
derates: base top insertion 582.9 ps (SS) and 379.9 ps (FF), skew 127.2 and 112.8 ps;
narrowed top 589.9 and 387.9 ps, skew 122.7 and 121.7 ps. The worst pair at the base
top at SS parts at the ``clk`` port, where the top's own tree and the trunk divide,
and within the trunk alone the skew is still 102.7 ps (base) and 112.1 ps (narrowed).
Skew is therefore listed in ``signoff/pending`` for both tops at both corners (below),
with its cause: the plan's window spans 80 ps of nominal arrivals, and the derates
add about 5% of each register's unshared path, early and late, on top of it.

Layout
------

Each level's flow ran from its sources with the changed RTL (``make slice-abstract
tracker-abstract top-final narrow-final``). The tracker's view session, which leaves
out the clock port's driving cell so that the views carry no driver, read its
registers at 196.0 to 241.9 ps and stopped the flow at the window's early end, while
the same layout with the driving cell reads 206.1 to 253.1 ps in ``make check-clock``.
The window is now only reported in the view session and judged by ``make
check-clock``. A tree built to a window raised to 217 ps at its early end (against
211) could not reach it: the side entries of the staging buffer cannot take a delay
cell without passing 246 ps, and the tree stage stopped at 212.6 ps. The settings
were left as they were.

The tracker's registers lie at 206 to 253 ps in nominal arrivals (25 side-entry flops
past 250 ps). Its starting utilization is 55.4% at the outline fixed at RTL freeze, with
20,305 cells at synthesis against 19,481 before and the plan's estimate of 19,000: the
row flags (128 flops) and the two counters add about 100 um2 of cells. Growing the die
back to 54% would need 57.8 um of width, 13,420 um2 against the outline goal of 13,150
um2, and the goal's widest die gives 55.1%, so the outline is kept and the miss is
listed (``floorplan/tracker/utilization``).

Hold buffers by ``make cell-kinds``: slice 494, tracker 2,127, base top 191, narrowed
top 224; the base engine (the top, the tracker and four slices) has 4,294, against
release 1.1's 4,342 and 4,396 before.

========================  ============  ============  ============  ============
Measured                  slice         tracker       base top      narrowed top
========================  ============  ============  ============  ============
Final DEF (SHA-256)       bfc780a4...   9cb1b992...   a19be358...   9c24700b...
Routed cells              31,778        26,129        13,884        13,457
Window, nominal (SS)      211 to 244    206 to 253    485 to 561    489 to 561
Insertion, derated SS/FF  256.5/164.2   265.8/172.5   588.5/380.4   588.8/387.0
Skew, derated SS/FF       46.2/30.1     59.6/44.7     127.5/118.1   117.2/127.0
========================  ============  ============  ============  ============

Figures in ps from ``make check-clock`` after ``make flat-timing`` on the build of
c28f7a9 with 3179af2's view session; ``make signoff`` of c349c8b rebuilt the same DEF
files and read the same figures (below). Partition skew is judged at FF; the tops' insertion and skew at SS and FF,
and every window at SS.

The bench's new order check has two failures: a result that starts while an earlier
one with its tag is still leaving (the row reuse above) and a beat out of order within
a result. The second was seen on a probe copy of the RTL that swaps beats 1 and 2 at
the result port (``+test=same_line``: "result kind 0 row 0 col 0 beat 2 arrived out of
order (beat 1 was next)"); the probe is not kept.

Sign-off
--------

``make signoff`` of c349c8b, from a clean clone with an empty build folder
(``--record``), passed all 14 steps: SIGNOFF PASS for ppe_slice (28 passed),
ppe_tracker (28), the base top (29) and the narrowed top (30, frozen against the
base), and flat timing, the clock check (11 passed, 7 open on the pending list),
floorplan (one open), pins, channels, views, latency, scan and four-state. The
slice's DEF is release 1.3's base layers' (``bfc780a4...``), and the other three equal
the work's build above.

========================  ==============  ==============  ==============  ==============
Figure                    slice           tracker         base top        narrowed top
========================  ==============  ==============  ==============  ==============
Setup, hold (ps)          +79.7, +6.4     +9.8, +12.4     +20.2, +11.2    +12.9, +11.2
Same at 21db460           +79.7, +6.4     +40.9, +10.8    +34.5, +5.5     +36.8, +13.0
Cell area (um2)           5,242.9         3,988.7         1,972.8         1,943.4
Power, leakage (mW)       66.69, 1.056    28.68, 0.435    303.25, 0.043   303.06, 0.040
IR drop                   0.56%           0.52%           1.09%           1.30%
Hold buffers              494             2,127           191             224
Mutants, all and control  29/30, 20/20    29/30, 19/20    30/30, 19/20    30/30, 19/20
========================  ==============  ==============  ==============  ==============

Flat timing: base top +30.0 ps setup and +38.5 ps hold at SS, +236.1 and +8.7 ps at
FF; narrowed top +18.9, +41.6, +228.5 and +8.7 ps. The worst setup path at the tracker
and in flat timing runs from ``survivor_ready`` to ``u_pass.state[2]``, at +9.8 ps in
the tracker's own sign-off against +40.9 ps on the base layers before the mends; it
was not traced further. The base engine (the top, the tracker and four slices) has
4,294 hold buffers.

::

    SIGNOFF PASS ppe_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 172 s
    OPEN  skew/top/slow: 39931 clk registers, skew 127.5 ps with the derates, common path
          pessimism removed: u_tracker/u_stage.g_side[1].final_beat$_DFF_P_/CLK late against
          spare_03_SDFHx1_1/CLK early, parting at clk (0.0 ps removed); at most 100
    OPEN  utilization: 55.4% (target 54%); cells 3447 um2, macros 3463 um2, core 12472 um2

Listed in ``signoff/pending``: skew at both tops and both corners, the three clock
windows and the tracker's starting utilization.

Not run
-------

The release runs (``SIGNOFF_RECORD=--release``) of these layouts were not made. No
hold ECO and no metal-only ECO was run on them. ``make memory-clocks`` was not run on
the new tracker layout. The tracker's worst setup path was not traced, and the skew
was not worked on: meeting 100 ps with the derates needs a change of the clock plan.

