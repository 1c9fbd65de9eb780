First full pass to GDS at every level
=====================================

Every level was built from a clean build folder with ``make top-final narrow-final``
(7 threads, two levels side by side) and signed off whole with ``signoff run``, one
run at a time, on commit 0493421 (layout) with the bench of d8d1aae. The slice and the
tracker give SIGNOFF PASS. The top's runs are in the table of ``runs.rst`` and in
``signoff_excerpts.rst``.

What stopped the earlier layouts
--------------------------------

The tracker's whole run of 5e6346f could not read its own routed netlist: the clock
script named each new SRAM clock buffer and its net alike. New nets now take the
cell's name with ``_net`` added. The mutant runs stopped on the RTL as Yosys reads it:
a variable part-select in the status merge queue was read differently. It is now a
mask. With both mended, the tracker's run passed except hold at FF (-2 ps at six ingest
inputs) and the mutant draw (22 of 30).

The top, routed for the first time
----------------------------------

The first routed top failed global routing at its west edge (176 nets through a
1.1 um gap with 100 tracks). The ingest and survivor ports had been placed by region
and hold buffers had been put on them. The ports are now placed at the height and on
the layer of the tracker pin that each meets, and their nets are kept from buffering.
Detailed routing then found 366 tracker pins off the top's tracks: the tracker's
north and south pins are on M3 (36 nm pitch), and its origin was on a 48 nm grid. The
partition origins are now on the 144 nm grid that holds both pitches. The M8 and M9
straps broke the wide-metal spacing (1.0 um for 1.6 um straps); their spacing is now
1.2 um.

The hold and setup misses at the tracker's west edge came from the two levels' trees
at the fast corner and from derates between the levels. The tracker's inputs there
take 80 ps over the top's budget and its outputs and inputs hold 60 and 30 ps beyond
its own edge (``constraints/ppe_tracker.sdc``).

Clock arrivals
--------------

``make check-clock`` on the first routed top read the top's registers at 460 ps and
the partitions' at 188 ps, below both windows, while the flow had measured them
inside. Three causes were found. Placement estimates ran about 47 ps above extraction
at the top; they are now made from the extraction rules. The flow read the early end
of the window as the latest arrival of each register; it now reads the earliest.
Pin properties in a session with two corners give the fast corner's earliest arrival;
the tree is now built and tuned in a stage of its own at the slow corner on nominal
delays (``flow/tree.tcl``), and the repair after it runs at both corners.

The partitions' trees are built 10 and 12 ps above the window's early end, which
extraction takes back. The top pads its own root and each partition's tap by nearest
fit against the partitions' measured insertion.

===============================  =============================  ============================
Arrival (slow corner)            Before (first routed top)      After (0493421)
===============================  =============================  ============================
slice, own registers             188 to 221 ps                  211 to 247 ps
tracker, own registers           188 to 236 ps                  208 to 248 ps
all levels from ``clk``          460 to 548 ps, skew 87 ps      501 to 568 ps, skew 67 ps
all levels, fast corner          skew 93 ps                     283 to 365 ps, skew 82 ps
===============================  =============================  ============================

The requirements' bounds hold (at most 600 ps, skew at most 100 ps). The plan's window
of 480 to 560 ps is missed by 8 ps at slice 3, because the flow places the window with
the router's extraction and this check reads the partitions about 10 ps later; listed
in ``signoff/pending``.

Results
-------

==========================  ===========  ============  ===========
Figure                      ppe_slice    ppe_tracker   source
==========================  ===========  ============  ===========
sign-off verdict            PASS         PASS          signoff run
setup, worst of all modes   +63 ps       +14 ps        signoff slack
hold, worst of all modes    +16 ps       +15 ps        signoff slack
cells at first synthesis    24,047       19,043        signoff size
cells placed and routed     36,127       26,966        signoff placement
utilization, routed         56.1%        59.8%         signoff placement
static IR drop              0.65%        0.50%         signoff ir
power, workload run         66.8 mW      29.0 mW       signoff power
mutants caught, all         90%          93%           signoff mutants
mutants caught, control     95%          95%           signoff mutants
DRC markers                 0            0             signoff drc
==========================  ===========  ============  ===========

Flat timing (``make flat-timing``, every level's final netlist and parasitics linked)
on 0493421: top setup +31.6 ps and hold +22.0 ps at the slow corner, +240.5 and
+17.3 ps at the fast; the narrowed top +23.0, +33.9, +228.4 and +13.0 ps. The scan
shift simulation passes through every chain of the three levels and of the chip
(``make scan SCAN_STAGE=final``), and the four-state check finds no unknown control
output after reset at any level (``make four-state``).

The top after its first whole run
---------------------------------

The base top's whole run of 0493421 failed DRC on V6 spacing in the grid's via arrays
(66,844 markers, ``signoff_excerpts.rst``); commit 754d9f9 gives the M2 to M7 and M6 to
M7 connections an 80 nm cut pitch. In the same commit the update bus register, which
drives all four slices, is held in the middle of the north channel: the placer had put
all 299 of its flops beside the tracker, 450 um from slice 3, and a rebuild of the
narrowed top then missed setup by 120 ps on those paths after routing. Held in the
middle, both tops route with positive slack (``runs.rst``, rows of 754d9f9).

``make check-clock`` on the base top of 754d9f9 reads every register between 479 and
578 ps (skew 99 ps) at the slow corner and 284 to 375 ps (skew 91 ps) at the fast one.
The requirements' bounds hold, with 1 ps of skew to spare; the plan's window is missed
at both ends, as listed.

Not run or not met
------------------

The top's own sign-off electrical check counts the 367 ports that run straight to the
tracker as ports without a buffer, since it reads the tracker through Liberty alone;
``make check-port-buffers`` follows them into the tracker's netlist instead (listed as a
fault of the command in ``signoff/pending``). The tracker grew from 19,043 cells to
26,966 with hold repair at a 20 ps margin, mostly at its many short register to
register paths; its routed utilization is 59.8% from 54% at the floorplan.
