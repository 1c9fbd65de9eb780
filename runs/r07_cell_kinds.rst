Cells added by the flow, by kind
================================

The engine comes out of first synthesis with 24,047 cells in a slice, 19,043 in the
tracker and 8,106 in the top, 123,337 in all, near the requirements' estimate of
125,000. Routed, the same levels hold 36,127, 26,966 and 14,030 cells (the narrowed
top 13,876), 185,504 in the base engine. The added cells were counted by kind with
``make cell-kinds`` (``scripts/cells/cell_kinds.py``). The partition columns and the
hold analysis below were made on the layouts of commit 1580908, whose slice and
tracker are the ones signed off at 0493421 and again at b6fc39b (the same
``final.def``). The top and narrow columns were counted again on the layouts of
b6fc39b, with a port buffer at every top port and the clock trim after routing; the
analysis of the tops' hold buffers further down is of 1580908.

How the cells are counted
-------------------------

Every instance of the routed DEF that the synthesized netlist does not hold is an
added cell, and its kind comes from the name that its step gives it. A rebuffer cell
is the placer's electrical repair when it is already in the placed DEF, and a setup
repair when it first appears after the clock tree. Buffers and inverters that
``scan_en`` reaches through each other form the scan enable tree, whatever step made
them. Each level balances: synthesis cells, less those removed, plus those added,
equal the routed repair's own cell count, which leaves out taps, end caps, fill and
macros. A cell of no known name fails the rule.

=======================  ============================================================
Step                     Names of the cells it adds
=======================  ============================================================
floorplan                ``TAP_TAPCELL_ROW_*`` taps, ``PHY_EDGE_ROW_*`` end caps;
                         at the top ``strip_tap_*`` in the west strip and
                         ``port_buffer_*`` at the ports that meet a partition pin
placement                ``input*`` and ``output*`` port buffers (partitions),
                         ``rebuffer*`` from the timing-driven placer's
                         electrical repair, ``load_slew*`` from the repair after
                         it, tie cells named after their load with a number added
clock tree               ``clkbuf_*`` from the tree builder; the flow's own
                         ``<leaf net>_delay<pass>``, ``<clock>_root_delay``,
                         ``<cell>_pad<n>``, ``<memory>_clock``, ``clock_trunk*``
                         and ``clock_tap*``
repair after the tree    ``rebuffer*`` (setup), ``remap*`` (logic rebuilt), ``hold*``
routed repair            ``hold*``, ``load_slew*``, ``rebuffer*``
fill                     ``FILLER_*``
=======================  ============================================================

Results
-------

=====================================  ========  ========  ========  ========
Kind                                   slice     tracker   top       narrow
=====================================  ========  ========  ========  ========
first synthesis                        24,047    19,043    8,106     8,106
taps                                   1,029     441       3,047     3,047
end caps                               1,704     1,704     186       186
fill (not in the cell count)           420,208   148,676   557,296   540,890
decaps                                 0         0         0         0
port buffers                           592       779       453       453
clock tree: builder buffers            427       575       161       169
clock tree: delay and pad cells        634       485       17        17
clock tree: memory clock buffers       8         3         0         0
clock tree: trunk and partition taps   0         0         10        10
scan enable tree                       431       248       117       111
electrical repair                      3,949     1,214     3,824     3,946
setup repair: buffers                  92        1         225       261
setup repair: rebuilt logic            146       116       12        23
hold buffers                           6,150     4,703     1,121     805
tie cells                              0         12        0         0
removed from synthesis                 349       213       16        25
routed cells                           36,127    26,966    14,030    13,876
=====================================  ========  ========  ========  ========

Resizing changes no count: 1,473 slice cells, 3,037 tracker cells and 1,531 top cells
end on another master than synthesis gave them, besides the flops swapped to their
scan twins (7,963, 5,223 and 2,415). Hold buffers are the largest kind at both
partitions, half of the slice's added cells and 58% of the tracker's, and 30,202 of
the base engine's 63,763 added cells. At the top the electrical repair after placement
leads, on the long nets through the bus channels.

The stage logs give the same counts for taps, end caps, fill, port buffers, the tree
builder's buffers, the flow's delay and memory clock cells, and hold buffers at every
level. The setup buffers that the logs count and the layout lacks are in the scan
enable tree (the slice's 156 are 92 plus 64) or were removed later. The placer's
electrical repair has no count in the logs, only its area (3,824     3,946
its 3,949 slice cells rest on the placed DEF alone. The top's ``reg_clk`` port buffer
is the one added cell outside the clock kinds that drives a clock net.

Why the partitions carry so many hold buffers
---------------------------------------------

Hold is repaired twice at every level: after the tree on placement estimates, at the
slow and fast corners, with ``hold_margin`` 20 ps, and on the routed extraction with
``eco_hold_margin`` 10 ps (``flow/<level>/setup.tcl``). Both come on top of the 8 ps
hold uncertainty of the constraints. The flow constraints leave ``scan_en`` without
case analysis, so the shift paths are repaired too, and sign-off times the scan inputs
in both modes: the slice's worst hold pin at sign-off is a scan input.

=================  ======  ========  ================  ==============  =================
Level              tree    routed    routed repair,    sign-off worst  hold buffers on
                   margin  margin    start to end      (FF)            scan inputs alone
=================  ======  ========  ================  ==============  =================
slice              20 ps   10 ps     +2.8 to +16.6 ps  +16.4 ps        3,989 of 6,150
tracker            20 ps   10 ps     +11.0 to +17.9    +15.0 ps        2,051 of 4,703
top                20 ps   10 ps     -0.5 to +18.5     not timed       290 of 899
narrow             20 ps   10 ps     +10.7 to +18.4    not timed       271 of 1,319
=================  ======  ========  ================  ==============  =================

The sign-off figures are the slice's whole run and the tracker's sign-off timing of
the same layouts (the tracker's whole run was cut short before its report was
written). Neither top has been timed at sign-off on its present layout. The worst hold
is at the fast corner in every mode. Three things make the count.

* A scan input fed straight from its neighbour's output has about 15 to 30 ps of hold
  slack at the fast corner. The slice's 3,900 scan inputs without a hold buffer sign
  off at +16.4 ps worst and +26.5 ps median. The 20 ps margin asked after the tree
  lies in the middle of that spread. Taking a buffer's delay off the sign-off slack
  (13 ps for BUFx2, 17.5 ps for BUFx4, the kit's fast library at light load with the
  early derate), 2,862 of the 4,063 buffered scan inputs of the slice would have 10 ps
  or more without their buffers, and 163 would fall below zero.
* Clock skew inside the partitions is not the cause. The slice's registers arrive
  within 20.6 ps at the fast corner (135.6 to 156.2 ps), the tracker's within 19.3 ps,
  and at buffered scan inputs the capture clock is late on the launch by 0.8 ps at the
  median and 7.2 ps at the 90th percentile.
* A buffer adds about 13 ps where a few are missing, and the routed repair ends 6.6 to
  8.5 ps above its margin at every level. It added 540 buffers to the tracker and 910
  to the narrowed top while their worst pin already had more than 10 ps.

Port budgets add their own share. The sign-off configurations declare a minimum delay
of 0 at every port (``signoff/*.toml``), and sign-off times the constraints' own
budgets, which are the same for the slice (0 against the mean clock arrival) and
stricter for the tracker: its outputs hold 60 ps past its edge and its ingest and
survivor inputs 30 ps. 199 of the tracker's hold buffers stand before output ports,
and its worst hold pin at sign-off is an ingest input (+15.0 ps at
``ingest_data[252]``).

A smaller margin
----------------

No flow setting was changed. The estimate below removes a hold buffer from the routed
layout where every timing pin that it serves keeps the stated slack at sign-off after
the buffer's fast-corner delay is taken off, going through the buffers in the order
that the repair numbered them. Buffers that serve logic gates rather than timing pins
are kept (916 in the slice, 1,710 in the tracker).

==============================  =================  =================
Kept at sign-off (fast corner)  slice, of 6,150    tracker, of 4,703
==============================  =================  =================
10 ps                           4,164 (3,252 on    2,188 (1,562)
                                scan inputs)
5 ps                            4,820 (3,810)      2,646 (1,881)
==============================  =================  =================

At 10 ps this is 18,844 cells in the base engine, about a tenth of its routed count.
Repair margins of about 10 ps after the tree and 5 ps after routing would aim there.
The estimate is the most that such margins can take out: the tree stage works on
placement estimates, which the slice's extraction undercut by up to 17 ps (its worst
hold went from +20.0 ps after the tree to +2.8 ps after routing), so the routed repair
would put part of them back, and granularity and the routed repair's overshoot keep
the final slack above the margin. Six of the tracker's ingest inputs missed hold by
2 ps at the fast corner while its margin was 5 ps, before their budgets were set
(*First full pass to GDS at every level*), so those paths want a look of their own.
The top was not estimated, because no sign-off timing of its present layout exists.

The smaller margins were not tried for this release. They change both partitions'
layouts, which both top revisions read through the same signed-off views, so each
level would be built and signed off again; the release kept the partitions that had
passed. The estimate stands as the next step for the engine's size, and is listed in
the README with this reason.

What was read
-------------

For every level: ``synth.v``, the floorplan, placed, post-tree and final DEF, the
stage logs and the routed repair's summary in ``build/<level>``;
``flow/<level>/setup.tcl``; ``constraints/*.sdc``; ``signoff/*.toml``; the slice's
sign-off report and timing reports of both modes at SS, TT and FF, with their per-pin
slacks and register arrivals; the same timing results of the tracker; and the cell
Liberty of the kit at the fast and slow corners for the buffer delays. The hold
estimates were worked out from these files for this record and are not part of
``make cell-kinds``. Not counted: decaps (the fill stage places fillers alone), the
placer's electrical repair in the logs, and any hold estimate for either top.