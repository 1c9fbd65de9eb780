set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/checks.tcl

read_db $out/eco.odb
source $flow/$::env(FLOW_LEVEL)/setup.tcl

# fillers only, since decaps dropped in after routing can crowd the wires
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_supplies

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
