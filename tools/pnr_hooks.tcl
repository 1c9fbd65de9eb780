# the router's tree builder spends skew on timing unless it is bounded
proc tree_options {skew} {
  return [list -max_skew $skew]
}

# evens out the tree once timing repair has resized around it
proc even_clock_tree {skew} {
  repair_clock_tree -max_skew $skew -judge_by skew
}

# keeps the clock trunk's nets on their layer through both routers
proc route_trunk {nets layer} {
  set_net_routing -layers $layer $nets
}

# Hold repair pads only the ends that miss the margin. By default it also pads
# ends that meet it narrowly, for coupling that the margins already cover.
proc repair_tree_timing {hold_margin} {
  repair_timing -setup -hold -hold_margin $hold_margin -hold_missed_only
}

# the router's own repair on extracted parasitics, which undoes rounds that lose
proc repair_routed {rules setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only}
  detailed_route -output_drc $drc_report
}

# estimates from the extraction rules, which the kit's set_wire_rc lines keep
proc estimate_from_extraction {rules} {
  set_extraction_rules_file -flow $rules
}
