# the router's tree builder spends skew on timing unless it is bounded
proc tree_options {skew} {
  return [list -max_skew $skew]
}

# evens out the tree once timing repair has resized around it
proc even_clock_tree {skew} {
  repair_clock_tree -max_skew $skew -judge_by skew
}
