set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)

read_db $out/place.odb

# one corner a view, or the view takes another corner's delays
set ::env(FLOW_CORNERS) slow
source $flow/lib/kit.tcl

# the view must not carry the port driver into its arcs
set ::skip_port_drivers 1
source $flow/lib/constraints.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/$top.lef
write_timing_model -library_name ${top}_slow $out/${top}_slow.lib
