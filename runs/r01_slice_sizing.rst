Slice sizing by port queue depth
================================

The slice was synthesized at the slow corner with the flow's synthesis script
(``make slice-synth``) at every allowed port queue depth, on commit b9c4ae4 with
only ``PORT_QUEUE_DEPTH`` changed.

=====  =======  =========  ==========  ================
depth  cells    registers  area (um2)  worst slack (ps)
=====  =======  =========  ==========  ================
2      24,055   7,963      16,182      -46
3      25,562   8,527      16,395      -72
4      26,462   9,089      not read    not read
5      26,935   9,653      not read    not read
=====  =======  =========  ==========  ================

Depth 2 comes nearest the 24,000-cell estimate, so ``ppe_pkg`` now sets it
(commit 17f2d98). The slice unit testbench (``tests/slice/run.sh``) passes all
eight runs at depth 2. Its interleave figures moved by at most one cycle: four
chunks of one row at a beat offset of 2 take 132 cycles for 128 beats, against
131 at depth 3.

The slack figures are synthesis estimates before placement and buffering. The
count after placement is recorded with the placement runs.
