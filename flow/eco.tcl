set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/checks.tcl
source $flow/lib/report.tcl
source $flow/lib/scan.tcl
source $flow/lib/clock.tcl

read_db $out/route.odb
source $flow/lib/kit.tcl
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $out/route.spef

# Paths that extraction moves past their margin are repaired on the routed
# design, with margins for the sign-off extraction and the levels timed together.
repair_routed $::env(KIT_RCX) $eco_setup_margin $eco_hold_margin $out/eco_drc.rpt
report_route_markers $out/eco_drc.rpt
check_placement -verbose
check_supplies

extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $out/eco.spef
read_spef $out/eco.spef
report_placed $out eco
report_clock_latency -corner slow

write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v
