set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/scan.tcl
source $flow/lib/clock.tcl
source $flow/lib/checks.tcl
source $flow/lib/report.tcl

read_db $out/place.odb
source $flow/lib/kit.tcl
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow/$::env(FLOW_LEVEL)/clock.tcl
global_connect

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
estimate_parasitics -placement
report_clock_latency > $out/cts_latency.rpt
report_clock_skew > $out/cts_skew.rpt

even_clock_tree $skew_limit
center_insertion clk $insertion_limits $root_delays
delay_early_leaves clk $insertion_limits [lindex $root_delays 0]

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_placed $out cts
report_clock_latency
report_clock_skew
check_insertion clk $insertion_limits
if {[info exists partition_taps]} {
  check_partition_arrivals $partition_taps $insertion_limits
}

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
