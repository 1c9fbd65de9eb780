set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/scan.tcl
source $flow/lib/clock.tcl
source $flow/lib/checks.tcl
source $flow/lib/report.tcl
source $flow/lib/spares.tcl

read_db $out/tree.odb
source $flow/lib/kit.tcl
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# the memories' clocks are set against setup as the repair leaves it
if {[info exists memory_buffers]} {
  repair_timing -setup
  balance_memory_clocks clk $hold_margin $memory_setup_floor $memory_buffers $memory_pads
  estimate_parasitics -placement
}
protect_spare_flops
repair_tree_timing $hold_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_placed $out cts
report_clock_skew
report_clock_latency -corner slow

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
