Row parities of two groups under one tag
========================================

The interface lets beats of different results interleave, so the buffer manager sorts
them by tag, which holds only while no two results with one tag are in flight. A write
group ends when its last chunk completes, and its parities still draining leave
afterwards, for as long as ``result_ready`` stays low. The next group could then fill
a row whose previous parity had not yet left, and the result stream carried both
parities of that row interleaved.

Cause
-----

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
---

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
-------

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

Not run
-------

No layout, flat timing, latency run or sign-off run has been made on the changed RTL,
so the base layers and sign-off figures of ``runs/r20_release_1_3_base_layers.rst``
are those of the RTL without it. The tracker's area grows by 0.7% at synthesis, at an
outline whose starting utilization is already 0.6 points over its goal. The wait
holds only host chunks of a write group; results of one tag in a rebuild were not
changed.
