Runs
====

Every run below was made with ``make`` with 8 threads (7 from 1d81f4d on), from a clean checkout of the
commit named or, where the commit is marked with a star, from the working tree on top
of it with only the flow changed (here: hold repaired at the fast corner too, and the
tracker's update strip). Timing is at the slow corner (SS, 0.63 V, 100 C) with
the flow constraints (5% derates, 30 ps setup uncertainty), on parasitics estimated
from placement up to the clock tree and extracted after routing. Hold is at the slow
corner only, and from 0493421 the worst of the slow and fast corners. Overflow is the
global router's count of gcell edges over capacity, and the DRC figure the detailed
router's markers. From 0493421 the global router reports edges over its adjusted
capacity (6 in the slice, 195 in the tracker, 252 in the top, 241 in the narrowed
top; 345 and 745 in the two tops at 5d6f2e7, 599 and 797 at 708340b), all with free tracks, so no edge is
over its real capacity. "repair" is the
repair on the routed design, whose timing is on extracted parasitics.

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
0493421    slice    placement    -0.026   -0.026   0.004    not run    not run       54%
0493421    slice    clock tree   +0.051   0        0.020    not run    not run       54%
0493421    slice    route        +0.061   0        0.003    0          0             56%
0493421    slice    repair       +0.061   0        0.017    0          0             56%
0493421    tracker  placement    +0.020   0        -0.027   not run    not run       56%
0493421    tracker  clock tree   +0.004   0        0.018    not run    not run       59%
0493421    tracker  route        +0.000   0        0.011    0          0             60%
0493421    tracker  repair       +0.006   0        0.018    0          0             60%
0493421    top      placement    -0.181   -5.011   -0.007   not run    not run       channels
0493421    top      clock tree   +0.021   0        0.020    not run    not run       channels
0493421    top      route        -0.101   -0.472   0.018    0          0             channels
0493421    top      repair       +0.018   0        0.018    0          0             channels
0493421    narrow   placement    -0.126   -3.441   -0.005   not run    not run       channels
0493421    narrow   clock tree   +0.019   0        0.020    not run    not run       channels
0493421    narrow   route        +0.015   0        0.013    0          0             channels
0493421    narrow   repair       +0.015   0        0.013    0          0             channels
754d9f9    top      placement    -0.213   -2.341   -0.009   not run    not run       channels
754d9f9    top      clock tree   +0.011   0        0.020    not run    not run       channels
754d9f9    top      route        +0.005   0        0.002    0          0             channels
754d9f9    top      repair       +0.005   0        0.018    0          0             channels
754d9f9    narrow   placement    -0.211   -2.709   0.005    not run    not run       channels
754d9f9    narrow   clock tree   +0.016   0        0.020    not run    not run       channels
754d9f9    narrow   route        +0.006   0        0.012    0          0             channels
754d9f9    narrow   repair       +0.017   0        0.018    0          0             channels
5d6f2e7    top      placement    -0.343   -11.309  0.003    not run    not run       channels
5d6f2e7    top      clock tree   -0.018   -0.018   0.020    not run    not run       channels
5d6f2e7    top      route        -0.045   -0.089   0.007    0          0             channels
5d6f2e7    top      repair       +0.015   0        0.018    0          0             channels
5d6f2e7    narrow   placement    -0.264   -6.888   -0.008   not run    not run       channels
5d6f2e7    narrow   clock tree   +0.004   0        0.020    not run    not run       channels
5d6f2e7    narrow   route        +0.013   0        0.015    0          0             channels
5d6f2e7    narrow   repair       +0.013   0        0.018    0          0             channels
708340b    top      placement    -0.202   -1.002   -0.002   not run    not run       channels
708340b    top      clock tree   -0.006   -0.023   0.019    not run    not run       channels
708340b    top      route        -0.020   -0.021   -0.018   0          0             channels
708340b    top      repair       +0.000   0        0.016    0          0             channels
708340b    narrow   placement    -0.292   -6.637   -0.006   not run    not run       channels
708340b    narrow   clock tree   -0.007   -0.007   0.020    not run    not run       channels
708340b    narrow   route        +0.023   0        -0.004   0          0             channels
708340b    narrow   repair       +0.021   0        0.018    0          0             channels
2f424ec    slice    repair       +0.008   0        0.005    0          0             55%
2f424ec    tracker  repair       +0.024   0        0.013    0          0             not read
2f424ec    tracker  ECO          +0.016   0        0.013    0          0             60%
2f424ec    top      repair       +0.021   0        0.012    0          0             channels
2f424ec    narrow   repair       +0.028   0        0.012    0          0             channels
8600259    slice    repair       +0.008   0        0.005    0          0             55%
8600259    tracker  repair       +0.024   0        0.013    0          0             not read
8600259    tracker  ECO          +0.014   0        0.013    0          0             60%
8600259    top      repair       +0.021   0        0.012    0          0             channels
8600259    narrow   repair       +0.028   0        0.012    0          0             channels
21db460    slice    repair       +0.066   0        0.008    0          0             53% (floorplan)
21db460    tracker  repair       +0.031   0        0.017    0          0             59.9%
21db460    top      repair       +0.040   0        0.017    0          0             channels
21db460    narrow   repair       +0.044   0        0.020    0          0             channels
c349c8b    slice    repair       +0.066   0        0.008    not read   0             53% (floorplan)
c349c8b    tracker  repair       +0.007   0        0.017    not read   0             55.4% (floorplan)
c349c8b    top      repair       +0.028   0        0.017    not read   0             channels
c349c8b    narrow   repair       +0.034   0        0.020    not read   0             channels
=========  =======  ===========  =======  =======  =======  =========  ============  ===========

Records of the runs that decided something:

* ``r01_slice_sizing.rst``: the port queue depth chosen from first synthesis.
* ``r02_first_layouts.rst``: outlines, placement and scan of the three levels.
* ``r03_clock_tree_window.rst``: how the partition trees were brought into their
  insertion window.
* ``r04_partitions_routed.rst``: routing, fill and layout of both partitions.
* ``r05_tracker_signoff.rst``: the tracker's first whole sign-off run and what stopped it.
* ``r06_full_pass.rst``: every level to GDS, the top's clock tree and routing, and
  whole sign-off runs of 0493421.
* ``r07_cell_kinds.rst``: the cells that each flow step adds, by kind, and why hold
  buffers are most of them in the partitions.
* ``r08_channel_prediction.rst``: the channel check's prediction for the narrowed top
  beside its routed use per layer.
* ``r09_port_buffers_and_clock_trim.rst``: a buffer at every top port, and the clock
  window held on the routed, flat arrivals.
* ``r10_release_runs.rst``: ``make signoff`` of b6fc39b, what it found, and the whole
  runs of b505c2e and f4839b9 that followed.
* ``r11_release_1_0.rst``: the base top's clock window held by a trim of its gated
  branches, ``make signoff`` of 708340b from a clean checkout, and the release runs.
* ``r12_mutant_proofs.rst``: the proofs of the surviving slice and tracker mutants
  behind ``make mutant-proofs``.
* ``r13_shift_views.rst``: the shift-mode constraints that stopped ``clk`` at the
  kit's clock gates in the views' read-back, and the scan enable held at the flops.
* ``r14_hold_recovery.rst``: what the hold buffers of release 1.0 were for, and the
  margins, chain order and budgets that take most of them out.
* ``r15_release_1_1.rst``: ``make signoff`` of b58926a and the release runs of
  6d0903a, release 1.1 against release 1.0 level by level, and a second build of
  release 1.0.
* ``r16_endpoints_and_setup_repair.rst``: why release 1.1 timed more endpoints and
  repaired more setup than release 1.0, and the chain tails that the fix keeps short.
* ``r17_hold_buffers_delay_cells.rst``: the slice's hold buffers path by path, and the
  kit's delay cells tried in the hold repair of both partitions.
* ``r18_spares_and_stall_count_eco.rst``: the spare cells of every level, the
  STALL_COUNT change as an ECO on the tracker's base layers, the metal-only attempts,
  and ``make signoff`` of 2f424ec.
* ``r19_release_1_2.rst``: ``make signoff`` of 8600259 and the release runs of
  d5480c0, release 1.2 against release 1.1 level by level, the ECO's frozen figures,
  and the hold buffers at the slice's SRAM write pins.
* ``r20_release_1_3_base_layers.rst``: release 1.3's base layers with STALL_COUNT in
  the RTL: the outline kept from RTL freeze, the memory clocks (cause, fix and table
  against release 1.2), the top's segmented trunk, hold traced to the port budgets'
  reference register and to extraction, the hold buffers by need, the hold ECO from
  sign-off's timing, and ``make signoff`` of 21db460.
* ``r21_tag_order_erasures_clock.rst``: two row parities of one row in flight across
  write groups, ERASURES cleared by OPEN_WRITE and ABORT and its passes field wrapping
  after 255, the bench steps that show each, the clock check with the derates and
  common path pessimism removed, the new layouts of the tracker and both tops, and
  ``make signoff`` of c349c8b.
