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
tree evened out after timing repair. On the latest tracker RTL that spread started
just below the window (198.0 ps). The clock stage now adds one delay cell at the root when the spread
fits the window but starts early, taking the first of BUFx2 in SLVT, LVT and RVT that
brings every register inside.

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
=====================================  ===================  ===================

The rows above the last were run on working copies while the RTL was being
committed, so only the last row can be rebuilt from a commit. Lines from the clock
stage of commit b9ba06e::

    clock: registers on clk clocked 205.8 to 235.9 ps after its pin, window 200 to 250 ps
    clock: BUFx2_ASAP7_75t_SL at the root of clk moves it to 210.7 to 249.8 ps
    clock: registers on clk clocked 210.6 to 249.7 ps after its pin, window 200 to 250 ps

After the tree and timing repair the slice meets setup with 31 ps and hold with 23 ps,
and the tracker with 31 ps and 12 ps, at the slow corner on placement estimates.

Open points
-----------

The tracker sits 0.3 ps inside the upper edge, so a small change of its RTL can push it
out again. Hold at the fast corner, routed clock wires and the macros' own clock delay
were not looked at. The ``reg_clk`` tree of the tracker (77 registers, about 110 ps) has
no window of its own and was not judged.
