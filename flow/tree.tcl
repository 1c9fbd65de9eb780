set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/scan.tcl
source $flow/lib/clock.tcl
source $flow/lib/checks.tcl
source $flow/lib/report.tcl

# The tree is built and its arrivals set at the slow corner alone, where the
# window is defined, since pin arrivals in a session mix its corners.
set ::env(FLOW_CORNERS) slow
set ::nominal_delays 1
read_db $out/place.odb
source $flow/lib/kit.tcl
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port budgets count from the built tree, and the tree's arrivals are read while
# it is tuned, so the constraints propagate the clocks from here on.
set ::clock_tree_built 1
source $flow/$::env(FLOW_LEVEL)/clock.tcl
global_connect
source $flow/lib/constraints.tcl
estimate_parasitics -placement
report_clock_latency > $out/tree_latency.rpt
report_clock_skew > $out/tree_skew.rpt

if {![info exists tree_limits]} {
  set tree_limits $insertion_limits
}
even_clock_tree $skew_limit
if {[info exists register_center]} {
  center_root $root $register_center $pad_cells $pad_tolerance
}
if {[llength $root_delays] > 0} {
  center_insertion clk $tree_limits $root_delays
  delay_early_leaves clk $tree_limits [lindex $root_delays 0]
}
detailed_placement
estimate_parasitics -placement
# Legalising the delay cells can move a leaf back below the window's early end
# (the tracker at its fixed outline: 210.8 ps against 211); such leaves get
# further passes, legalised again.
if {[llength $root_delays] > 0 && [lindex [insertion_range clk] 0] < [lindex $tree_limits 0]} {
  delay_early_leaves clk $tree_limits [lindex $root_delays 0] 4 5
  detailed_placement
  estimate_parasitics -placement
}
check_insertion clk $tree_limits
if {[info exists partition_taps]} {
  check_partition_arrivals $partition_taps $insertion_limits
}

restitch_by_leaf $scan_chains $scan_first_stages

write_db $out/tree.odb
