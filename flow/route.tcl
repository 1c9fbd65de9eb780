set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/checks.tcl
source $flow/lib/report.tcl

read_db $out/cts.odb
source $flow/lib/kit.tcl
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns

detailed_route -output_drc $out/route_drc.rpt

# Where markers are left, the nets they name lose their wires and are routed
# again around the rest, which in a crowded channel often closes the route.
set markers [report_route_markers $out/route_drc.rpt]
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
  foreach name [marked_nets $out/route_drc.rpt] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $out/route_drc.rpt
  set markers [report_route_markers $out/route_drc.rpt]
}
check_placement -verbose
check_supplies
report_route_markers $out/route_drc.rpt

extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $out/route.spef
read_spef $out/route.spef
report_placed $out route

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v
