read_sdc $::env(FLOW_SDC)

# the clock tree is tuned on nominal delays, as its window is defined
if {[info exists ::nominal_delays] && $::nominal_delays} {
  unset_timing_derate
}
source $::env(KIT_RC)

# placement estimates are made from the extraction rules where the tool can
estimate_from_extraction $::env(KIT_RCX)
set_dont_use $::env(KIT_DONT_USE)
