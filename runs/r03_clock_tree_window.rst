Partition clock trees in their insertion window
===============================================

Every register of a partition must be clocked between 200 and 250 ps after the
partition's clock pin at the slow corner, so that the top can place all flops of the
engine in one window. The flow measures this without derates on every register clock
pin and fails the clock stage outside the window. The figures below are those of that
measurement unless marked as the tree builder's own estimate.

Cause and fix
-------------

The first slice tree, built from RVT buffers with the memories on the register tree,
came out at 317 to 327 ps by the builder's estimate and reached the memory clock pins
up to 394 ps with derates. Clock buffers from the SLVT library brought the registers to
217 to 228 ps. The memories were still late, because each memory clock pin (25 fF) had
been hung on a leaf net of about 24 registers and slowed that whole leaf. Each memory
now gets a buffer of its own beside its clock pin, driven from the same level as the
leaf buffer of the nearest ungated register. The latest memory pin moved from 289 to
250 ps with derates.

A tighter skew bound on the builder (20 ps instead of 30) made the slice tree later, not
narrower, so the slice keeps 30 ps. The tracker's gated branches (clock gates in the
staging buffer and the lookup) leave its registers about 40 ps apart even with the
tree evened out. On the latest tracker RTL that spread started just below the window
(198.0 ps), and later at 194.8 ps with 44 ps of spread, which no single delay cell at
the root could centre. The clock stage now first tries one delay cell at the root, and
then puts a BUFx2 (SLVT) ahead of the driver of every leaf whose registers come before
the window, in up to two passes, keeping each cell only where the leaf stays inside.
Timing repair runs after these cells, so hold sees the final tree.

=====================================  ===================  ===================
Tree                                   Slice (ps)           Tracker (ps)
=====================================  ===================  ===================
RVT buffers, memories on a leaf        317 to 327 (est.)    not built
SLVT buffers, memories on a leaf       217 to 228 (est.)    not built
memories on their own buffer, bound    202.5 to 234.0       204.1 to 238.2
30 ps slice and 20 ps tracker
bound 20 ps on both                    243.3 to 273.0       201.3 to 238.8
latest tracker RTL, bound 30 ps        not rebuilt          198.0 to 241.9
with the root delay cell (b9ba06e)     205.8 to 235.9       210.6 to 249.7
with delayed early leaves (74505ad)    205.1 to 235.8       201.4 to 243.3
=====================================  ===================  ===================

The rows above the last two were run on working copies while the RTL was being
committed, so only the last two can be rebuilt from a commit. Lines from the tracker's
clock stage at commit 74505ad::

    clock: pass 1 delayed 168 early leaves of clk by BUFx2_ASAP7_75t_SL, now 200.8 to 243.3 ps
    clock: pass 2 delayed 9 early leaves of clk by BUFx2_ASAP7_75t_SL, now 201.4 to 243.3 ps
    clock: registers on clk clocked 201.4 to 243.3 ps after its pin, window 200 to 250 ps

After the tree and timing repair the slice meets setup with 41 ps and hold with 20 ps,
and the tracker with 32 ps and 20 ps, at the slow corner on placement estimates. Both
netlists after the clock stage were proved equal to their RTL.

Open points
-----------

The tracker's earliest register sits 1.4 ps inside the window, and 177 of its leaves
carry a delay cell, so a builder that could aim at a latency would serve it better. Hold at the fast corner, routed clock wires and the macros' own clock delay
were not looked at. The ``reg_clk`` tree of the tracker (77 registers, about 110 ps) has
no window of its own and was not judged.
