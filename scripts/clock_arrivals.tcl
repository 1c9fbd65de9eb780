foreach lef [concat $::env(ARRIVAL_TECH_LEF) $::env(ARRIVAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_def $::env(ARRIVAL_DEF)

# the constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
source $::env(ARRIVAL_RC)
if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} {
  read_spef $::env(ARRIVAL_SPEF)
} else {
  estimate_parasitics -placement
}

# nominal arrivals: the window and skew targets are set without derates
unset_timing_derate

set out [open $::env(ARRIVAL_OUT) w]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    puts $out [join [list [get_full_name $pin] [get_property $cell ref_name] [get_full_name $clock] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
  }
}
close $out
