source $::env(FLOW_ROOT)/flow/lib/hooks.tcl
set_thread_count $::env(PNR_THREADS)

proc corner_libs {corner} {
  set libs $::env(KIT_[string toupper $corner]_LIBS)
  foreach view $::env(FLOW_BLOCK_VIEWS) {
    lappend libs ${view}_${corner}.lib
  }
  return $libs
}

# Repair runs at the slow and fast corners together. A timing view is written
# with one corner loaded, or it takes the other corner's delays.
set corners $::env(FLOW_CORNERS)
if {[llength $corners] == 1} {
  foreach lib [corner_libs $corners] {
    read_liberty $lib
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}
