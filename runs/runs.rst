Runs
====

Every run below was made with ``make`` from a clean checkout of the commit named, with
8 threads. Timing is at the slow corner (SS, 0.63 V, 100 C) with the flow constraints
(5% derates, 30 ps setup uncertainty) and parasitics estimated from placement, so
routing figures (overflow, DRC) do not exist yet. Hold is at the slow corner only.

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
=========  =======  ===========  =======  =======  =======  =========  ============  ===========

Records of the runs that decided something:

* ``r01_slice_sizing.rst``: the port queue depth chosen from first synthesis.
* ``r02_first_layouts.rst``: outlines, placement and scan of the three levels.
* ``r03_clock_tree_window.rst``: how the partition trees were brought into their
  insertion window.
