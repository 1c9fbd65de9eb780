foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# each partition's extraction onto its instances, then the top's own, then
# the nets across partition pins joined from both
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach sdc $::env(FLAT_EXTRA_SDC) {
  read_sdc $sdc
}

set out $::env(FLAT_OUT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $out.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out.electrical.rpt
report_parasitic_annotation -report_unannotated > $out.annotation.rpt

# Unannotated drivers whose pin has no net or a net without loads, such as
# the spare cells' open outputs, which no path can time
set report [open $out.annotation.rpt]
set opens [open $out.open_outputs w]
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    puts $opens $name
  }
}
close $report
close $opens

report_worst_slack -max -digits 1 > $out.summary
report_worst_slack -min -digits 1 >> $out.summary
report_tns -max -digits 1 >> $out.summary
report_tns -min -digits 1 >> $out.summary

# the clock tree to every register, with the derates and without them, which
# leaves the derates off for the endpoint slacks below
source [file join [file dirname [info script]] .. clock clock_tree.tcl]
write_clock_tree $out.arrivals.tsv

# hold and setup slack at every endpoint, for the derivation of the repair margins
source [file join [file dirname [info script]] .. hold endpoint_slacks.tcl]
write_endpoint_slacks $out.endpoints.tsv
