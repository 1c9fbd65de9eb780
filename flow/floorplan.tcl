set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/kit.tcl
source $flow/lib/floorplan.tcl
source $flow/lib/scan.tcl
source $flow/lib/checks.tcl

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS) $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl

source $flow/$::env(FLOW_LEVEL)/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

check_macros
check_row_taps
check_supplies
report_design_area

write_db $out/floorplan.odb
write_def $out/floorplan.def
