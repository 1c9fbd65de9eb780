# Options and commands that only one place and route tool has come from its
# hook file, when the make include names one.
proc estimate_from_extraction {rules} {
}
proc tree_options {skew} {
  return {}
}
proc even_clock_tree {skew} {
}
proc route_trunk {nets layer} {
}

# timing repair once the tree is built, on placement estimates
proc repair_tree_timing {hold_margin} {
  repair_timing -setup -hold -hold_margin $hold_margin
}

# timing repair on a routed design, then the touched nets routed again
proc repair_routed {rules setup_margin hold_margin drc_report} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

