set_thread_count $::env(PNR_THREADS)

# Hold is repaired at the fast corner as well. The top reads its partitions
# through slow views only, so it stays at one corner.
if {$::env(FLOW_CORNERS) eq "slow"} {
  foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(FLOW_BLOCK_LIBS)] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib $::env(KIT_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(KIT_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}
