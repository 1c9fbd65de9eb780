Runs
====

Every run below was made with ``make`` with 8 threads, from a clean checkout of the
commit named or, where the commit is marked with a star, from the working tree on top
of it with only the flow changed (here: hold repaired at the fast corner too, and the
tracker's update strip). Timing is at the slow corner (SS, 0.63 V, 100 C) with
the flow constraints (5% derates, 30 ps setup uncertainty), on parasitics estimated
from placement up to the clock tree and extracted after routing. Hold is at the slow
corner only. Overflow is the global router's count of gcell edges over capacity, and
the DRC figure the detailed router's markers.

=========  =======  ===========  =======  =======  =======  =========  ============  ===========
Commit     Level    Stage        WNS ns   TNS ns   Hold ns  Overflow   DRC markers   Utilization
=========  =======  ===========  =======  =======  =======  =========  ============  ===========
b9ba06e    slice    placement    -0.025   -0.025   0.018    not run    not run       54%
b9ba06e    slice    clock tree   +0.031   0        0.023    not run    not run       54%
b9ba06e    tracker  placement    -0.002   -0.002   0.008    not run    not run       56%
b9ba06e    tracker  clock tree   +0.031   0        0.012    not run    not run       57%
b9ba06e    top      placement    -0.039   -0.182   0.011    not run    not run       channels
74505ad    slice    placement    -0.025   -0.025   0.018    not run    not run       54%
74505ad    slice    clock tree   +0.041   0        0.020    not run    not run       54%
74505ad    tracker  placement    +0.042   0        0.006    not run    not run       56%
74505ad    tracker  clock tree   +0.032   0        0.020    not run    not run       57%
74505ad    top      placement    +0.018   0        0.011    not run    not run       channels
d08a51d    slice    route        +0.036   0        0.004    0          0             54%
d08a51d    tracker  route        +0.028   0        0.009    0          0             57%
d08a51d*   slice    route        +0.044   0        0.014    0          0             56%
d08a51d*   tracker  route        +0.021   0        0.001    0          0             58%
=========  =======  ===========  =======  =======  =======  =========  ============  ===========

Records of the runs that decided something:

* ``r01_slice_sizing.rst``: the port queue depth chosen from first synthesis.
* ``r02_first_layouts.rst``: outlines, placement and scan of the three levels.
* ``r03_clock_tree_window.rst``: how the partition trees were brought into their
  insertion window.
* ``r04_partitions_routed.rst``: routing, fill and layout of both partitions.
