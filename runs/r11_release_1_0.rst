Release 1.0: make signoff of 708340b
====================================

The clock window of the base top
--------------------------------

On the layouts of f4839b9 the base top's own registers were clocked 485.6 to
560.7 ps at the slow corner (flat arrivals 486 to 561 ps), 1 ps past the plan's
window of 480 to 560 ps. The trim after routing then centred them only by flavour
swaps of the three delay cells at the root of the top's tree, and on the routed
extraction of f4839b9 the smallest of those swaps moved every register by about
7 ps (``BUFx2_ASAP7_75t_R`` to ``_L``: 479.1 to 553.5 ps), too far at the early
end. The spread itself was the problem: 75.1 ps of the window's 80, with the
earliest registers all behind two of the top's clock gates (the leaves of
``_03896_`` start at 485.6 ps) and the latest on a short branch of the free tree
(``clknet_leaf_41_clk``, 3 registers at 560.7 ps), whose buffers were already of the
fastest flavour.

708340b adds a step to the trim (``flow/top/trim.tcl``): where the top's registers
spread over more than the window less 5 ps a side (``window_margin`` in
``flow/top/setup.tcl``), the root buffers of the gated branches that start the
window early are slowed by flavour swaps, and the root is centred after that. On
the base top it made two swaps (spread 75.1 to 71.0 ps) and one at the root
(``trim.log``)::

    clock: top registers spread from 75.1 to 71.0 ps at the gated branches' roots, target 70.0, 2 flavour swaps
    clock: top registers centred from 525.1 to 518.3 ps (483.2 to 553.5), target 520.0, 1 flavour swaps

The narrowed top spreads over 60.9 ps, so the step leaves it alone, and its layout
is the same DEF as at f4839b9. The swaps keep every footprint and wire; the repair
on the routed design runs after them. The cost is setup margin at the base top:
sign-off slack went from +14.8 to +11.3 ps and flat setup from +18.6 to +5.3 ps (the
path from ``u_distribute.main_payload[21]`` to slice 3's row queue, which starts
behind a slowed branch). Hold is unchanged.

make signoff
------------

``make -j2 signoff`` was run from a clean clone of 708340b, beside the project so
that the lock was compared, with an empty build folder. It rebuilt every level from
its sources to GDS (``-j2`` lets two levels' layout stages run at a time, each at
the default 7 threads), ran the sign-off command whole on the two partitions side by
side and then on both tops side by side, at 6 cores each with ``--record``, and then
the project's own checks. The partitions' DEF is the same as at 0493421.

A first attempt was lost: the disk filled while the tops' runs were writing (the
narrowed top's crossings and bench steps could not write their files), and the
session's shell was restarted, which stopped the run. Old build folders were
removed, the build folder emptied, and ``make signoff`` started again from the
beginning; the figures below are all from that second run.

=================  ========================================================================
Step               Result
=================  ========================================================================
layouts            pass, every level to GDS and the hand-off views
ppe_slice          SIGNOFF PASS, 28 passed (lock compared)
ppe_tracker        SIGNOFF PASS, 28 passed
ppe_top, base      SIGNOFF PASS, 29 passed; setup +11.3 ps, hold +15.3 ps, IR 1.32%
ppe_top, narrowed  SIGNOFF PASS, 30 passed (frozen: ports and pin order); +11.1, +17.5 ps, 1.39%
flat-timing        pass; base +5.3 / +42.7 ps (SS), +226.7 / +16.3 ps (FF); narrowed +21.6 / +42.9, +224.9 / +17.3 ps
clock              fail, on the pending list only (below)
floorplan          pass
pins               pass; 327 west, 128 south unchanged, 276 east moved with the edge
channels           pass; smallest margin 346 tracks, across the east channel
views              pass
latency            pass; worst 10 edges on 61,344 beats without contention, 11 with a bank conflict, on RTL, synthesized and final netlists
scan               pass, a pattern through every chain of each level and of the chip
four-state         pass, no control output unknown after reset at any level
=================  ========================================================================

The clock step judged every register inside the window at both tops and still
failed, because ``signoff/pending`` held the base top's window row, and the check
fails a pending row under which nothing fails::

    FAIL  levels/top/slow: 39413 clk registers by level (ps): top 483 to 554, u_tracker 500 to 558, u_slice0 499 to 550, u_slice1 505 to 555, u_slice2 501 to 547, u_slice3 500 to 544; skew 75 ps; passes, so its row in the pending list must be removed
    PASS  levels/top/fast: ... top 287 to 333, u_tracker 282 to 318, u_slice0 285 to 319, u_slice1 301 to 335, u_slice2 319 to 352, u_slice3 335 to 368; skew 86 ps
    PASS  levels/narrow/slow: ... top 490 to 551, u_tracker 496 to 551, u_slice0 504 to 555, u_slice1 501 to 550, u_slice2 499 to 544, u_slice3 502 to 546; skew 65 ps
    PASS  levels/narrow/fast: ... skew 86 ps
    11 passed, 1 failed

The row is removed in the commit that records this run.

Release runs
------------

Release 1.0 is tagged ``v1.0`` on the commit that records its release run. Its
sources are those of 708340b; fe6f016 and v1.0 add only records and documents.

``make signoff SIGNOFF_RECORD=--release`` was run from a clean checkout of fe6f016 with
an empty build folder. It rebuilt every level from its sources to GDS (the same DEF
and GDS as ``make signoff`` of 708340b), ran ``signoff run --release`` on each level
against the record of 708340b (``signoff.csv``), and then the project's own
checks (all 14 steps passed, the clock check among them).

=================  =================================================  ===========================================
Level              Release run of fe6f016                             Open
=================  =================================================  ===========================================
ppe_tracker        SIGNOFF PASS, 29 passed                            nothing
ppe_slice          SIGNOFF PASS, 29 passed                            the row-interleave rate
ppe_top, base      SIGNOFF PASS, 30 passed                            the row-interleave rate, through its slices
ppe_top, narrowed  SIGNOFF PASS, 31 passed (frozen against the base)  the row-interleave rate, through its slices
=================  =================================================  ===========================================

The tracker has nothing open. The slice, and both tops that hold four of it, carry
one open item: five or more chunks of one row interleaved at distinct beats sustain
676 beats per 1,000 cycles, not one a cycle (``signoff/pending``). The sign-off
command does not judge that rate against the requirement, so their release runs pass
its release bars with the item still open; they are released with it listed. The
other open items are the weaknesses listed in the README.

The clock check of the release run gave the same arrivals as that of 708340b, and
passed, the window's row being gone from the pending list. Every step's log is in
the run's build folder, which is not committed.
