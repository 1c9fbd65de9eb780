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

# arrivals with the derates for insertion and skew, and without them for the window
source [file join [file dirname [info script]] clock clock_tree.tcl]
write_clock_tree $::env(ARRIVAL_OUT)
