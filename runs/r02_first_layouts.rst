First layouts of the three levels
=================================

The slice and the tracker were synthesized on their own and the top with both
partitions as black boxes. Each partition was then floorplanned from its scan netlist's
area, placed, proved equal to its RTL, and given an abstract (LEF and slow-corner
Liberty) from which the top was floorplanned and placed. The checkout was commit
b9ba06e.

Outlines
--------

The core height of both partitions is 230.04 um (852 rows) inside a 232.2 um die, with
1.08 um of margin on every side. The width follows from the cell area with each flop at
the size of its scan twin, plus the macros, at the starting utilization.

=======  ===========  ==========  ===========  ===================  ===================
Level    Cells (um2)  Macros      Utilization  Core (um)            Die (um)
=======  ===========  ==========  ===========  ===================  ===================
slice    4,623        12,449      53%          140.076 x 230.040    142.236 x 232.200
tracker  3,192        3,463       54%          53.622 x 230.040     55.782 x 232.200
top      n/a          5 blocks    n/a          n/a                  695.806 x 262.200
=======  ===========  ==========  ===========  ===================  ===================

The top's width is the tracker, four slices, four 15 um channels (three between
slices, one between the tracker and slice 0), a 10 um east channel and the 1.08 um west
margin. Its height is the partitions' 232.2 um between two 15 um bus channels. It comes
out 36 um wider than the planned 660 um, because the slices at 53% are 142 um wide.

Results
-------

=======  ===========  ============  ============  =====  =====================  =========
Level    Synthesis    Placed cells  Scan flops    SLVT   Chains                 Equal to
         cells                                                                  the RTL
=======  ===========  ============  ============  =====  =====================  =========
slice    24,055       29,174        7,963         4.1%   4 of 1,990 to 1,991    proved
tracker  18,745       20,710        5,111         13.9%  4 on clk, 77 on        proved
                                                         reg_clk
top      8,111        12,605        2,415         5.1%   4 of 603 to 604        not run
=======  ===========  ============  ============  =====  =====================  =========

Each placement passed the flow's own checks: no unconstrained endpoint, no constraint
that names nothing, macros inside the die and apart, every row with a tap cell, every
supply pin connected, and a buffer tree on ``scan_en`` (slice 436 buffers in 11 levels,
tracker 269 in 12, top 131 in 11, none driving more than 37 loads).

The placed slice misses by 25 ps on the path from a column queue entry to
``scan_out[3]``, which has only its functional budget before the clock tree and timing
repair. The top misses by 39 ps (TNS 0.18 ns) on the update data from stage F to
``u_slice3``, a route of about 600 um that was buffered but not yet repaired for timing.
Both are met or left to the clock stage and the top's timing repair, which has not been
written yet.

Not run
-------

Timing at the fast corner, routing, extraction and the top's clock tree were not run.
The top's netlist was not proved against its RTL, because its partitions are black
boxes there. The partition abstracts carry placement-stage timing without a clock
tree.
