# the router's tree builder spends skew on timing unless it is bounded
proc tree_options {skew} {
  return [list -max_skew $skew]
}
