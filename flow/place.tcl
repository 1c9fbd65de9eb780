set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/floorplan.tcl
source $flow/lib/scan.tcl
source $flow/lib/checks.tcl
source $flow/lib/report.tcl
source $flow/lib/spares.tcl

read_db $out/floorplan.odb
source $flow/lib/kit.tcl
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped to their scan twins"

# wire-length placement first, so that chains can follow the flops' places
global_placement -density $placement_density

# Spares go in once the logic has its places, and are held there through the
# timing-driven placement so that the clusters stay where they were spread.
source $flow/$::env(FLOW_LEVEL)/spares.tcl
set spares [create_spare_cells $spare_clusters $spare_mix clk scan_en]
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
stitch_scan_chains $scan_chains $scan_first_stages
check_constraints $out

global_placement -timing_driven -routability_driven -density $placement_density -skip_initial_place
write_verilog $out/global.v
foreach inst $spares {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
if {$port_buffers} {
  buffer_ports
}
repair_design
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_port_tree scan_en 64

estimate_parasitics -placement
report_placed $out

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
