# Endpoint slacks of one saved stage, both corners loaded as the flow repairs
# them: placement estimates for the placed and clock tree stages, the stage's
# own extraction for the routed ones. HOLD_STAGE names the stage, HOLD_OUT the
# table.
set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
set stage $::env(HOLD_STAGE)
read_db $out/$stage.odb
source $flow/lib/kit.tcl
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage in {route eco}} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}
source $::env(FLOW_ROOT)/scripts/hold/endpoint_slacks.tcl
write_endpoint_slacks $::env(HOLD_OUT)
