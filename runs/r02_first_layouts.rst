First layouts of the three levels
=================================

The slice and the tracker were synthesized on their own and the top with both
partitions as black boxes. Each partition was then floorplanned from its scan netlist's
area, placed, proved equal to its RTL, and given an abstract (LEF and slow-corner
Liberty) from which the top was floorplanned and placed. The figures are those of
commit 74505ad. The first run (b9ba06e) differed in the tracker RTL and in the top's
partition origins, which since sit on the 48 nm track grid.

Outlines
--------

The core height of both partitions is 230.04 um (852 rows) inside a 232.2 um die, with
1.08 um of margin on every side. The width follows from the cell area with each flop at
the size of its scan twin, plus the macros, at the starting utilization.

=======  ===========  ==========  ===========  ===================  ===================
Level    Cells (um2)  Macros      Utilization  Core (um)            Die (um)
=======  ===========  ==========  ===========  ===================  ===================
slice    4,623        12,449      53%          140.076 x 230.040    142.236 x 232.200
tracker  3,220        3,463       54%          53.838 x 230.040     55.998 x 232.200
top      n/a          5 blocks    n/a          n/a                  695.932 x 262.152
=======  ===========  ==========  ===========  ===================  ===================

The top's width is the 1.08 um west margin, the tracker, four channels of at most
15 um (one between the tracker and slice 0, three between slices), four slices and the
10 um east channel. Its height is the partitions' 232.2 um between two bus channels of
14.976 um. Partition origins are rounded to the 48 nm track grid, so the channels come
out between 14.96 and 14.99 um. The die is 36 um wider than the planned 660 um,
because the slices at 53% are 142 um wide.

Results
-------

=======  ===========  ============  ============  =====  =====================  =========
Level    Synthesis    Placed cells  Scan flops    SLVT   Chains                 Equal to
         cells                                                                  the RTL
=======  ===========  ============  ============  =====  =====================  =========
slice    24,055       29,174        7,963         4.1%   4 of 1,990 to 1,991    proved
tracker  18,921       20,936        5,118         11.1%  4 on clk, 77 on        proved
                                                         reg_clk
top      8,111        12,091        2,415         5.3%   4 of 603 to 604        proved
=======  ===========  ============  ============  =====  =====================  =========

Each placement passed the flow's own checks: no unconstrained endpoint, no constraint
that names nothing, macros inside the die and apart, every row with a tap cell, every
supply pin connected, and a buffer tree on ``scan_en`` (slice 436 buffers in 11 levels,
tracker 252 in 7, top 170 in 12, none driving more than 64 loads).

The placed slice misses by 25 ps on the path from a column queue entry to
``scan_out[3]``, before the clock tree and timing repair, and meets with 41 ps after
them. The tracker and the top meet at placement (42 ps and 18 ps). In the first run the
top missed by 39 ps on the update data from stage F to ``u_slice3``, a route of about
600 um, and the tracker by 160 ps on a path from ``reg_rst_n`` straight to
``reg_ack``, which its RTL has since registered.

Not run
-------

Timing at the fast corner, routing, extraction and the top's clock tree were not run.
The top's netlist was proved with its partitions as black boxes, compared at their
pins, so the partitions' insides are covered by their own proofs only. The partition abstracts carry placement-stage timing without a clock
tree.
