set_thread_count $::env(PNR_THREADS)

foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(FLOW_BLOCK_LIBS)] {
  read_liberty $lib
}
