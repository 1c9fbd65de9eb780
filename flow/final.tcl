set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/checks.tcl

# the routed design, or the hold ECO's once it has run (FLOW_FINAL_FROM=hold_eco)
set from [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "eco"}]
read_db $out/$from.odb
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
