set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set corner $::env(FLOW_VIEW_CORNER)

read_db $out/final.odb

set ::env(FLOW_CORNERS) $corner
source $flow/lib/kit.tcl

# the view must not carry the port driver into its arcs
set ::skip_port_drivers 1
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
read_spef $out/eco.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
write_timing_model -library_name ${top}_${corner} $out/${top}_${corner}.lib

# the top sets each partition's pin arrival from these
source $flow/lib/scan.tcl
source $flow/lib/report.tcl
source $flow/lib/checks.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
if {$corner eq "slow"} {
  check_insertion clk $insertion_limits
}
lassign [insertion_range clk] early late
set handle [open $out/${top}_${corner}.insertion w]
puts $handle [format "clk %.1f %.1f" $early $late]
close $handle
